Layout of release 1.1
=====================

Release 1.1 adds spare cells, revision cells and decoupling fill to the layout of 1.0, with the outline, pins,
macro placement, grid and clock structure unchanged. The first layouts with these changes read sign-off timing
a little apart from 1.0, and one of them had a reset removal check of 14 ps. This record gives the runs that
decided the flow of 1.1 and the spread that sign-off timing shows between runs.

Every run below was timed with ``signoff run signoff/bfn.toml --only timing`` (five runs with ``-D build=...``
on a second build folder), and the figures are the worst slack of every check at each mode's slow corner (setup
and recovery) and fast corner (hold and removal).

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 10 10 10 10 10

   * - Run
     - Layout
     - func setup
     - func hold
     - shift setup
     - shift hold
     - capture setup
     - capture hold
   * - R4
     - release 1.0 (commit 008c941)
     - +0.393
     - +0.108
     - +3.599
     - +0.089
     - +4.203
     - +0.089
   * - R5
     - 1.0 again, six threads in place of eight
     - +0.393
     - +0.108
     - +3.599
     - +0.089
     - +4.203
     - +0.089
   * - R6
     - 1.0 placement, router seed 2
     - +0.421
     - +0.095
     - +3.599
     - +0.089
     - +4.202
     - +0.089
   * - R7
     - spares, revision cells and decap fill (commit 1554e7e)
     - +0.335
     - +0.092
     - +3.840
     - +0.134
     - +3.867
     - +0.014
   * - R8
     - R7 with reset removal repaired (commit 0642d17)
     - +0.374
     - +0.132
     - +1.960
     - +0.066
     - +1.960
     - +0.066
   * - R9
     - R8 with the functional ports timed in the scan modes in the flow
     - +0.209
     - +0.097
     - +3.933
     - +0.139
     - +4.462
     - +0.130
   * - R10
     - R9 with a setup round after the hold repair, at 0.3 ns
     - +0.247
     - +0.097
     - +3.933
     - +0.139
     - +4.462
     - +0.130
   * - R11
     - R10 with that round at 0.45 ns
     - +0.308
     - +0.097
     - +3.933
     - +0.139
     - +4.462
     - +0.130

The flow repeats exactly: R5 gives R4's figures to the picosecond, and R8 built with six threads gives the
figures that the release build of the same commit gives with eight. R6 keeps 1.0's placement and routes it with
another seed, which moved func setup by 28 ps and func hold by 13 ps and left the scan modes as they were.

Reset removal
-------------

R7's capture hold was the removal of presetn at the APB reset synchronizer::

   slack  min  removal  0.014419  u_apb_reset_sync.stage_0$_DFF_PN0_/RESET_B  presetn
   slack  min  removal  0.067136  u_core_reset_sync.stage_0$_DFF_PN0_/RESET_B  rst_n

In the scan modes the tester drives both resets past the synchronizers, and capture times them like scan inputs
against group 0. The flow's constraints held the resets to a maximum delay and took them out of hold analysis,
so repair never saw that check. It read 199 ps on 1.0 by placement alone. R8 gives the resets capture's minimum
input delay in the flow, and the same check reads 156 ps there.

Ports in the scan modes and setup after routing
-----------------------------------------------

R8's shift and capture hold is the APB inputs into the bridge's registers, which the scan modes time against
group 3::

   slack  min  hold  0.066052  u_apb_bridge.address[0]$_DFFE_PP_/D  apb_paddr[2]

1.0 read 89 ps on the same paths, since the flow does not time the functional ports in the scan modes either.
Its shift and capture setup of 1.96 ns is the scan enable's path from the generator's register through a chain
of 15 rebuffer and slew buffers to the SCE pins of one bank port. That path has a 10 ns slot and no repair aims
at it.

R9 adds capture's port timing to the flow's constraints. Every scan-mode figure then passed 1.0's, but func setup
fell to 0.209 ns, on a scan input into its chain's first flip-flop, which func times against the core clock.
The hold buffers after routing take that slack, and the flow does not repair setup after routing. R10 and R11
add a setup round after the hold repair and its routing, with the touched nets routed again. It took func setup
to 0.247 and 0.308 ns, while the flow's own extraction read 0.303 and 0.371 ns.

R9 to R11 failed the electrical check of sign-off on one net::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst weight_mem0.u_macro/A_ADDR[2] 0.6854 ns (at most 0.5952)

A slew buffer of placement's repair drives the two address pins of the weight macro from 250 um away. R6, 1.0's
placement routed with another seed, failed the same pins at 0.616 ns, so the net is marginal in 1.0's placement
too and passes or fails with the routing. R9 to R11 were not adopted, and release 1.1 is built from R8's flow (commit 4fe9b42 adds only the record of figures),
whose worst slew lies 0.319 ns inside its limit, at another pin. The flow repairs slew before routing only, which
is left open as a weakness.

Spread
------

The flow repeats exactly at fixed inputs. A change of the netlist or of the flow's constraints moves every
cell, and across R4 and R7 to R11 sign-off then read func setup between 0.209 and 0.393 ns, func hold between
0.092 and 0.132 ns, and scan-mode hold between 0.066 and 0.139 ns, where the reset removal of R7 is left out as
a check that the flow did not repair. The scan enable's paths, which no repair aims at, read 1.96 to 4.46 ns.
Taken from these runs, the run-to-run spread is 0.18 ns in func setup, 0.04 ns in func hold and 0.07 ns in
scan-mode hold. Against 1.0, release 1.1 reads 19 ps less func setup and 23 ps less hold in shift and capture,
within that spread, and 24 ps more func hold. Its shift and capture setup is 1.64 and 2.24 ns less, on the scan
enable's paths, within their own spread.
