Clock tree, routing and sign-off correlation
============================================

These runs took the placed design through the clock tree, global and detailed routing, fill and GDS, in a work
area of their own (``make final BUILD=...``), with the RTL of the time. Setup is the worst slack of the flow's
constraints at the slow corner, hold at the fast corner. The runs decided four settings of flow/config.mk and one
hook.

Skew bound of the tree
----------------------

Without a skew bound the tree builder spent skew on slack. Latency at the registers ran from 1.29 to 2.07 ns, and
the 14 macros were clocked about 0.6 ns before the registers. On one netlist the unbounded tree came out 0.45 ns
later at the registers, and routed setup fell from +0.208 to +0.064 ns. The tree is now built with
``-max_skew 0.45``, which leaves room under the 0.6 ns limit for routing.

Global routing overflow
-----------------------

With the kit's layer adjustments (Metal2 0.65, Metal3 0.5, 0.15 above) the global route ends 1,700 to 2,700
tracks over the adjusted capacity, and no edge is short of real tracks. The congestion map puts nearly all of it
on vertical edges in the two 118 um gaps beside weight_mem1, through which the traffic between channel 1 and the
engine passes. There the TopMetal1 straps' via stacks leave 6 to 8 tracks a cell. Lower vertical adjustments and a
30% placement blockage in the gaps both still left 12 to 45 tracks. Detailed routing ends with 0 violations in
every run, so the kit's adjustments stay. A route with no overflow against the adjusted capacity needs more room
in the spine beside weight_mem1.

Weight macros out of the spine's mouth
--------------------------------------

Three attempts at the floorplan followed, each judged at global route. Raising weight_mem1 one bank row put it
right on the spine's mouth and moved the overflow there (1,206 tracks). Both weight macros in channel 1, with
weight_mem1 40 um below weight_mem0 and a band of about 100 um of channel 1 left open above the mouth, brought the
global route from 1,662 to 77 tracks over the adjusted capacity at its end, with 0 edges short of real tracks. The same
band with channel 2 at its planned height and channel 3 lower instead gave 86 tracks and worse timing at global
route, so the second attempt stands. What is left is 1 to 3 tracks an edge, under TopMetal1 straps at the mouth's
east corner and under weight_mem1's east corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - weight_mem1 in the mouth
     - both weight macros in channel 1
   * - global route overflow at its end, and after the last incremental route (tracks)
     - 1,662 and 821
     - 77 and 15
   * - routed wire (m)
     - 3.53
     - 3.31
   * - clk skew, slow corner (ns)
     - 0.422
     - 0.208
   * - hold buffers (share of cell area)
     - 1.35%
     - 1.11%

Correlation with sign-off
-------------------------

A run that met setup at +0.356 ns in the flow read -0.139 ns at sign-off::

   u_mbist_ctrl.bist_address[1] -> gen_bank_port[1].u_bank_port.macro_b_address[1]   slack -0.139 (sign-off)

It also had six pins over the 2.507 ns slew limit and eight scan outputs without a port buffer. Sign-off scales
wire capacitance by 1.12 at the slow corner and 0.88 at the fast one, and takes the technology LEF's 20 ohm for a
cut where the platform estimates 2 ohm. flow/layer_rc.tcl now gives the flow's estimates the same factors,
flow/extract_corners.tcl extracts routed designs the same way, and the post-tree hook buffers every output port.

Routed setup came out up to 0.8 ns below the global route's estimate on the register read-back of config_regs,
so every setup repair keeps 0.3 ns in hand (SETUP_SLACK_MARGIN). Repair keeps 30% of every slew and load limit in
hand: at 20% the first whole sign-off run still found four pins at 2.61 ns and one load at 304 fF.

.. list-table::
   :header-rows: 1

   * - Change
     - Routed setup (ns)
     - Routed hold (ns)
     - Sign-off
   * - none (flow estimates at nominal RC)
     - +0.356
     - +0.055
     - setup -0.139, six slew misses
   * - sign-off RC factors, port buffers, slew margin 20%
     - +0.478
     - +0.048
     - func passes, shift fails (APB group mismatch, since mended)
   * - setup margin 0.3 ns
     - +0.402
     - +0.037
     - slack, clocks, electrical, routing, antenna and placement pass
   * - frozen outline, slew and load margins 30%
     - +0.39
     - not read
     - slack +0.186 (func, slow) and hold +0.028 ns (func, fast), electrical passes

Not run in these runs: the DRC and LVS decks and the function checks, which the whole sign-off run covers.
