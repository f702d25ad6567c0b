Integration notes
=================

bfn is the receive beamformer and beam-to-port switch of one polarization. The chip carries two instances, one
for each polarization, and places both flat in its core as hard blocks. Each instance is a single power domain
with 14 SRAM macros, fed from supply taps on TopMetal1, and uses no layer above it. TopMetal2 belongs to the
chip, which routes over the block and brings the supply to it on that layer. The ports and registers are
specified in the interface chapter (doc/interface.rst), and the floorplan and power grid are derived in the
specification (doc/plan.rst).

Outline and placement
---------------------

The block has two outlines of one netlist. This chapter describes the wide one (4:3), the default of the
repository, and section `Release 3.1: the tall outline`_ gives what differs in the tall one (3:4). Each is a
rectangle drawn and signed off in R0. The coordinates in this chapter are taken
from the final layout and counts from the lower left corner of the die in R0. The abstract view gives the same
outline and pins. When an instance is mirrored, its pin edges and taps are mirrored with it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 2,110 x 1,582 um (3.338 mm2)
   * - Core
     - 10.08 to 2,100.00 um by 11.34 to 1,568.70 um, 2,089.92 x 1,557.36 um (3.255 mm2)
   * - Margin between die and core
     - 10.08 um west, 11.34 um south, 10.00 um east, 13.30 um north
   * - Orientation of the views
     - R0, element stream on the west edge and supply taps on the north and south edges
   * - Starting utilization
     - 56.0% (synthesized cells and macros over the core)

No cell lies outside the core. The margin carries the wires to the signal pins and the ends of the six pinned
TopMetal1 straps, which run out to the die edge.

Pins
^^^^

Each signal pin is a 0.20 x 0.72 um shape at the die edge, 0.72 um deep. The pins of each edge lie within the
ranges below, read from the final DEF of release 3.0. The abstract view gives the place of each pin.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 18 36

   * - Ports
     - Pins
     - Edge
     - Layers
     - Range along the edge (um)
   * - elem_tdata, elem_tvalid, elem_tuser, elem_tlast
     - 27
     - west
     - Metal3, Metal5
     - y 1,180.62 to 1,341.06 (channel 1)
   * - beam_tdata, beam_tuser, beam_tvalid, beam_tlast, beam_tready
     - 328
     - east
     - Metal3, Metal5
     - y 612.78 to 885.78 (channel 2)
   * - apb_*, clk, pclk, rst_n, presetn, scan_clk, test_mode, scan_en, scan_in, scan_out
     - 120
     - south
     - Metal2, Metal4
     - x 713.76 to 1,236.00 (the spine)

The clock, reset and test pins sit on the south edge at the following centres.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Pin
     - Layer
     - Centre x (um)
   * - scan_clk
     - Metal2
     - 1,137.12
   * - clk
     - Metal2
     - 1,141.92
   * - scan_en
     - Metal2
     - 1,134.24
   * - pclk
     - Metal2
     - 1,147.68
   * - presetn
     - Metal2
     - 1,078.56
   * - test_mode
     - Metal2
     - 1,236.00
   * - rst_n
     - Metal4
     - 1,155.36

Layers and keep-out
^^^^^^^^^^^^^^^^^^^

Signal nets are routed on Metal2 to TopMetal1. Metal1 carries the cell pins and the supply followpins, Metal5 the
supply straps over the macros, and TopMetal1 the supply straps and taps. The macros block Metal1 to Metal4 over
their own area. Nothing in the layout lies above TopMetal1.

The abstract view blocks each layer that the block occupies over the whole die. The chip can therefore route
across the block on TopMetal2 alone and reaches the block only at its pins and supply taps. The project defines
no keep-out outside the die. The block's DRC was run on the block alone.

Neighbours and port budgets
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The port budgets assume the neighbours below. They are the external delays of the functional constraints
(constraints/bfn_func.sdc) at the core clock of 7.518 ns, and count from the mean arrival of the clock at the
block's registers. The Liberty views give the same ports against the clock pins, with the block's own clock tree
included.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 50

   * - Ports
     - Edge
     - Budget outside
     - Neighbour assumed
   * - elem_*
     - west
     - 3.0 ns input
     - The channelizer is adjacent to the west edge, and its output registers reach the element pins over a
       short wire.
   * - beam_* outputs, beam_tready
     - east
     - 3.75 ns output and input
     - The eight demodulators are reached by a route across the chip from the east edge.
   * - apb_*
     - south
     - 9.0 ns each way of 20 ns
     - Registers at both ends. No placement is given.

Each port was timed with an sg13g2_buf_4 driving each input and a load of 20 fF on each output. The Liberty
views were written without the driving cell, and the chip times its drivers and loads against them.

Power
-----

The block has one supply, VDD at 1.2 V, and one ground, VSS. The macros' VDD! and VDDARRAY! join VDD. Metal1
followpins run along the cell rows. TopMetal1 straps of 5 um, one VDD and one VSS every 75.6 um, cross the core
from north to south and drop via stacks to each followpin. Metal5 straps of 2 um at a 36 um pitch cross each
macro and join its Metal4 supply pins to the TopMetal1 straps above. Three pairs of 10 um TopMetal1 straps, one
over each column of banks and one over the spine, run the full height of the die. They carry the block's only
supply pins, one at each end.

Supply taps
^^^^^^^^^^^

Each rail has six taps, three on the north edge and three on the south. Each tap is a 10 x 10 um shape on
TopMetal1, at y 0 to 10 um on the south edge and y 1,572 to 1,582 um on the north edge. The taps of one rail
are 680.4 um apart, and the VSS tap of each pair stands east of its VDD tap with a gap of 3 um.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - West pair, x (um)
     - Spine pair, x (um)
     - East pair, x (um)
   * - VDD
     - 363.14 to 373.14
     - 1,043.54 to 1,053.54
     - 1,723.94 to 1,733.94
   * - VSS
     - 376.14 to 386.14
     - 1,056.54 to 1,066.54
     - 1,736.94 to 1,746.94

The chip's TopMetal2 grid must connect to all twelve tap shapes of each instance, with vias on each shape. The
abstract view offers no other point of the block's grid, and the rest of TopMetal1 is blocked. Sign-off fed each
rail at its six taps alone, all at the ideal supply voltage. A tap left unconnected raises the drop inside the
block above the figure quoted.

Drop budget
^^^^^^^^^^^

The specification allows a static drop of 2% of the supply on each rail at 1.25 times the sustained workload's
power. A static drop is linear in the current, so this is 1.6% (19.2 mV) at the workload's own power. The same
limit holds in shift, at the power of shifting random scan data. The limit covers the whole path from the chip's
supply to the block's cells, and the drop of the chip's grid up to the taps adds to the drop inside the block.
The chip's grid therefore has 19.2 mV less the block's drop, on each rail and at each tap, at the block's power
in that mode. An analysis at 1.25 times the power scales both by 1.25. The block's drop and power, the current of
one rail and the share left for the chip are given under `Sign-off figures`_. The func share binds. The chip's
grid carries the current of both instances.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - Clock
     - Period
     - Modes
     - Use
   * - clk
     - 7.518 ns (133 MHz)
     - func
     - Datapath, macros and memory test.
   * - pclk
     - 20 ns (50 MHz)
     - func
     - APB bridge. Asynchronous to clk.
   * - scan_clk
     - 10 ns (100 MHz)
     - shift, capture
     - Scan clock generator. Test only.

clk and pclk need no phase relation. Each signal between the two domains crosses through two-stage
synchronizers or is held stable under a four-phase handshake inside the block, and the mode constraints bound
each crossing by one period of the receiving clock. scan_clk is defined in the func constraints only because the
generator's registers need a clock. While test_mode is low the generator is held cleared and no group clock runs,
so scan_clk can be held low in functional operation.

Each clock domain reaches its registers through a clock multiplexer (sg13g2_mux2_2) that test_mode switches to
a group clock. There are four multiplexers in the clk domain and one in the pclk domain, which joins group 3.
Clock gates are sg13g2_slgcp_1, with their test enable on the registered scan enable. The clock tree was built
with a skew bound of 0.45 ns against the specification's limit of 0.6 ns in the core domain and in each shift
group.

Resets
^^^^^^

rst_n resets the clk domain and presetn the pclk domain, both active low. Each is released through a two-stage
synchronizer on its own clock (u_core_reset_sync, u_apb_reset_sync), so neither pin needs to be synchronous to
its clock. presetn is asserted asynchronously, and its reset ends at the second rising pclk edge after the pin
rises. rst_n clears the beam port registers from its fall and the rest of the core at the second rising clk edge
after it, so clk must run while rst_n is low. The beam port registers leave reset at the second rising clk edge
after rst_n rises and the rest of the core at the third, and the first cycle after reset starts at that edge. In
the scan modes test_mode bypasses both synchronizers, and the pins act directly.

A reset of one domain alone has the following effects at the ports.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Ports
     - Effect
   * - rst_n alone
     - beam_*
     - Frames in flight are lost and beam_tvalid falls without a handshake. A demodulator must accept this or be
       reset with the block.
   * - rst_n alone
     - elem_*
     - A frame in progress is lost. After the release every frame is refused and counted (REFUSED_COUNT) until
       the first commit, because no committed configuration exists.
   * - rst_n alone
     - apb_*
     - Every access ends with PSLVERR until the bridge has seen the core leave reset, at most 6 pclk cycles
       after rst_n rises. An access in flight when the core entered reset also ends with PSLVERR. All registers but WEIGHT
       read their reset values, and weight_mem0 is active.
   * - presetn alone
     - apb_*
     - apb_pready stays low and no transfer is accepted until the release. A transfer already in its access phase
       at the release is then taken. An access in flight when presetn fell takes effect exactly as issued or not
       at all.
   * - presetn alone
     - elem_*, beam_*
     - No effect. The core runs on with its committed configuration.

Test
----

The block has full scan with clock gating, in 16 chains of four groups, and a memory BIST controller for the 14
macros. Scan covers the registers of both domains, apart from the three of the scan clock generator. The macros
are held disabled in the scan modes and are tested by the memory test in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk, pclk, and scan_clk at the held generator. The memory test runs in this mode.
   * - shift
     - 1
     - 1
     - scan_clk, four group clocks, staggered by 10 ns
   * - capture
     - 1
     - 0
     - scan_clk, four group clocks, all in slot 2

Scan cycle
^^^^^^^^^^

The generator divides scan_clk into a scan cycle of 40 ns, four slots of one scan_clk period each. Each group
clock is a 5 ns pulse on the high phase of scan_clk. scan_en is sampled once a cycle, at the slot 3 edge, and
the sample sets shift or capture for the next cycle at all scan flip-flops and clock gates.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Slot
     - Rising edge
     - Shift cycle
     - Capture cycle
   * - 0
     - 0 ns
     - group_clk0
     -
   * - 1
     - 10 ns
     - group_clk1
     -
   * - 2
     - 20 ns
     - group_clk2
     - group_clk0 to group_clk3, together
   * - 3
     - 30 ns
     - group_clk3, scan_en sampled
     - scan_en sampled

A scan test runs in the following sequence.

1. Hold rst_n and presetn high and scan_clk low, and raise test_mode at least 10 ns before the first scan_clk
   rising edge.
2. The first rising edge is counted as a slot 3 edge. It samples scan_en and clocks no group. group_clk0 first
   rises on the second edge, and groups 1, 2 and 3 on the third, fourth and fifth.
3. Shift with scan_en high. Group G shifts once a cycle, in slot G. A load takes one cycle for each register
   of the longest chain.
4. For a capture, change scan_en to low within 16 ns after a slot 3 edge. The next slot 3 edge samples it, and
   in the cycle after that all four groups clock once, together, in slot 2. Raise scan_en again in the same way
   to unload.

Chains
^^^^^^

Chain c runs from scan_in[c] to scan_out[c] and belongs to group c/4. The scan description in the hand-off
views (scan_chains.txt, also kept as doc/scan_chains.txt) gives each chain's group, length and register order,
scan_in first. A chain never ends on the first stage of a synchronizer. The lengths below are those of that
description. There are 6,480 scan flip-flops in all.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 38 20

   * - Group
     - Chains
     - Shift slot
     - Lengths
     - Registers
   * - 0
     - 0 to 3
     - 0
     - 409, 409, 409, 410
     - 1,637
   * - 1
     - 4 to 7
     - 1
     - 405, 406, 405, 406
     - 1,622
   * - 2
     - 8 to 11
     - 2
     - 402, 402, 402, 403
     - 1,609
   * - 3
     - 12 to 15
     - 3
     - 403, 403, 403, 403
     - 1,612

Tester timing
^^^^^^^^^^^^^

The shift and capture constraints (constraints/bfn_shift.sdc, constraints/bfn_capture.sdc) time each port
against one group clock, or against scan_clk for scan_en. An input is applied 0 to 16 ns after an edge of its
reference clock and is taken at the next edge, 40 ns later. An output is valid from 24 ns after an edge of its
reference clock until that clock's next edge. In shift the reference edge lies in the group's slot, and in
capture all four group clocks rise in slot 2. These windows count from the mean arrival of the clock at the
registers. The shift and capture Liberty views give the timing at the pins, with the block's clock tree.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Ports
     - Reference
     - Shift / capture
   * - scan_clk
     -
     - 10 ns period, high for the first 5 ns of each period
   * - test_mode
     -
     - held at 1
   * - scan_en
     - scan_clk, slot 3
     - held at 1 in shift. Changed 0 to 16 ns after a slot 3 edge, sampled at the next one.
   * - rst_n, presetn
     - group_clk0
     - held at 1 in shift. In capture applied 0 to 16 ns after the capture edge.
   * - scan_in[c], scan_out[c]
     - group_clk(c/4)
     - input and output windows above
   * - beam_tready, beam_tdata, beam_tuser, beam_tvalid, beam_tlast
     - group_clk1
     - input and output windows above
   * - elem_* (group_clk1 before release 3.0), apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata,
       apb_prdata, apb_pready, apb_pslverr
     - group_clk3
     - input and output windows above
   * - clk, pclk
     -
     - not used in the scan modes (held low in the shift simulation)

The ports are timed with the same driver and load as in func. The shift mode was also judged for power and drop
by a sign-off configuration of its own (signoff/bfn_shift.toml).

Memory test
^^^^^^^^^^^

The memory test runs in func mode at clk, with both resets released, and is started and read over APB. The
registers are specified in the interface chapter.

1. Write 1 to MBIST (offset 0x00C). The write ends with PSLVERR and has no effect while a commit is pending
   (STATUS bit 0) or a test runs.
2. The core clears DONE, FAIL, MBIST_FAIL and CONFIG_VALID, sets RUNNING, abandons the frames in flight and
   runs a March C- test on all 14 macros in parallel through their BIST pins, the two-port banks through port A
   and then port B. The test
   takes about 5,200 core cycles.
3. Read MBIST until DONE (bit 1) is set. RUNNING (bit 0) is then clear, and FAIL (bit 2) is set if any macro
   failed.
4. Read MBIST_FAIL (offset 0x010). Bit 0 is weight_mem0, bit 1 weight_mem1 and bit 2 + 4b + n buffer b bank n.

While the test runs, incoming frames are refused and counted, the beam ports send nothing new, and weight
accesses, shadow writes, commits and a second start end with PSLVERR. The test destroys the weights and the
frame buffers, so frames are refused after it until software has written the weights again and committed.

Hand-off views
--------------

``make handoff`` writes the views to build/handoff from the final layout and reads each one back
(``make check-handoff``).

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 18 26

   * - View
     - Files
     - Modes
     - Corners
     - Made by
   * - Layout
     - bfn.gds
     -
     -
     - The flow's GDS merge of the final database, with the kit's SRAM layouts. It holds decoupling and filler
       cells, the spare cells and the revision cells, no metal density fill and nothing above TopMetal1.
   * - Abstract
     - bfn.lef
     -
     -
     - write_abstract_lef on the final database. Each occupied layer is blocked over the whole die.
   * - Netlist
     - bfn.v
     -
     -
     - The flow's final netlist, without fill and tap cells.
   * - Timing models
     - bfn_MODE_CORNER.lib, one for each mode and corner (bfn_func_slow.lib, for example)
     - func, func_150 (from release 2.1), shift, capture
     - slow, typical, fast
     - write_timing_model on the final database with sign-off's parasitics of the corner, one session a mode
       and corner, from the mode's constraints without set_driving_cell
   * - Parasitics
     - bfn_slow.spef, bfn_typ.spef, bfn_fast.spef
     - all
     - slow, typical, fast
     - Sign-off's own extraction of the final layout at the corner, copied from the sign-off run of
       signoff/bfn.toml
   * - Constraints
     - bfn_func.sdc, bfn_shift.sdc, bfn_capture.sdc
     - one each
     - all
     - Copies of constraints/.
   * - Scan description
     - scan_chains.txt
     - shift, capture
     -
     - The stitching script (flow/scan_stitch.tcl) after the first global placement, copied from the final
       layout.
   * - Spare list
     - spare_cells.txt
     -
     -
     - flow/write_spares.tcl on the final database: each spare cell's name, kind, place, orientation, for a
       flip-flop its clock net, and whether it is used or free.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Standard cells
     - SRAM macros
     - Wire capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 times nominal
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 times nominal

The constraint files source the sign-off command's SDC procedures (/opt/signoff/sdc.tcl) for ``at_mean_arrival``,
which refers each port delay to the register nearest the mean clock arrival. A chip flow without that file must
replace those references before it reads the constraints.

Checks and their limits
^^^^^^^^^^^^^^^^^^^^^^^

``make check-handoff`` finds each view present and not empty. It compares the abstract with the final DEF
(outline, each pin with its use, shape count and layers) and finds the supplies on TopMetal1 alone and nothing
blocked on TopMetal2. It reads each of the nine Liberty views back at its corner's voltage, with the die's area
and exactly the layout's signal pins and directions, and requires every clock-to-output delay and minimum period
to fall from the slow to the typical to the fast corner. The shift and capture views must carry setup and hold
checks on every chain's scan_in and a clock-to-output arc on its scan_out, against the rising edge of scan_clk.
It reads each SPEF file with its corner's capacitance unit and every driver annotated, the netlist's top module,
and each chain of the scan description, whose registers must all be instances of the final layout, and every
row of the spare list against the layout, with its state. ``make test-handoff-views`` breaks seven views and passes
only if each fault is reported alone.

``make compare-views`` times the final layout flat in each view's mode and at its corner alone, with sign-off's
parasitics, and compares every port arc of the view with it: setup and hold of each input against each clock, and
each clock-to-output delay. The tolerance is 25 ps, 5 ps for the interpolation of the views' tables and 20 ps for
a second extraction of the same layout. ``make test-compare-views`` shifts one setup table by 0.1 ns and passes
only if that arc alone fails.

The following was not checked or rests on an estimate.

- The views are compared at the zero input slew and the 20 fF output load of the constraints, the first points
  of their tables. Pulse-width and minimum-period checks on the clock pins and the output slew tables are not
  compared.
- The typical and fast parasitics differ from the slow ones in wire capacitance alone. Resistance is the same
  extraction at all three corners.
- Power rests on the activity of two testbench runs: the sustained workload with every beam port ready (func)
  and a run that shifts random scan data (shift). The drop is a static analysis with ideal supplies at the
  taps. Current density was not judged.
- Sign-off runs the kit's main DRC deck. The extra rules were run on the layouts of release 1.0 and release 1.2
  and found nothing (runs/drc_extra_rules.rst). They were not run on the layout of 1.1, whose base layers 1.2
  keeps. Density was not checked, and the GDS holds no metal density fill.
- Release 1.2 is not signed off. Its sign-off is open on the mutant bar alone (24 of 30 caught against 26), as
  signoff/pending records. The layout checks all pass.
- The scan shift through all 16 chains, the memory test and the four-state simulation ran on the hand-off
  netlist in the release run of ``make signoff`` and passed (runs/release_1.2.rst). No test pattern generator
  was run, so the coverage of manufacturing faults, and the loss from the new register of 1.2, is not known.

Metal changes
-------------

A fix to a released layout can be made in the metal layers alone. The 308 spare cells of spare_cells.txt stand in
28 groups, each with two INV_1, two NAND2_1, two NOR2_1, an A21OI_1, an O21AI_1, a MUX2_1, a BUF_1 and a DFRBP_1,
their inputs tied low through the group's TIELO cells (spare_G_tie_N) and their outputs open. A fix disconnects
a spare input from its tie net and wires it to the logic. Each spare flip-flop already hangs on the core clock of
its neighbourhood, given in the list, and stays in reset until its RESET_B is rewired. No spare flip-flop is on a
scan chain. The list marks each spare used or free.

The ID register's release byte comes from eight revision cells, u_config_regs.gen_revision[B].u_revision_bit,
each a TIEHI (u_high) and a TIELO (u_low) side by side. Bit B is joined to one of them and the other's output is
open, so moving that one connection sets the bit. Release 1.2 joins bits 1 and 4 to u_high and the others to
u_low (0x12). Release 1.1 joined bits 0 and 4 (0x11).

Release 1.2
^^^^^^^^^^^

Release 1.2 is such a fix. It adds STATUS bit 12 (DRAIN_DROPPED) on the layout of release 1.1, whose cells,
places, orientations and filler and decoupling cells it keeps. The sign-off's frozen check holds the base layers,
pins and outline against the 1.1 layout, and ``make compare-masks`` compares the two GDS files mask by mask.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Release 1.2 against 1.1
   * - Layers changed
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   * - Layers unchanged
     - every base layer up to Cont, TopVia1, TopMetal1, TopVia2, TopMetal2, and the power grid
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Nets routed again
     - 29: the 27 whose pins changed and two neighbours (_02917_, net4612) that the router moved although held
   * - Spare cells used
     - 10 of 308: 7 in group 0 (beside the configuration registers), 3 in group 13
   * - Ports, pins, outline, abstract
     - unchanged

The patch report of ``make layout-1.2`` (patch.txt beside the patch log) lists each spare with its pins and each
net with its pin count before and after. In short:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Spare cell
     - Kind
     - Joined to
   * - spare_0_10_dfrbp_1
     - DFRBP_1
     - the new register u_config_regs.drain_dropped: D from spare_0_0_inv_1, RESET_B on net6762 of the core reset,
       clock unchanged on clknet_leaf_28__00839_
   * - spare_0_3_nand2_1
     - NAND2_1
     - net8379 (DECODE and a write) and _02773_ (hit_status and not hit_id)
   * - spare_0_2_nand2_1
     - NAND2_1
     - _01149_ (neither hit_counter nor hit_mbist_fail) and access_data[12]
   * - spare_0_5_nor2_1
     - NOR2_1
     - the two NAND2 above, giving the clear of bit 12
   * - spare_0_1_inv_1
     - INV_1
     - the clear, inverted
   * - spare_0_6_a21oi_1
     - A21OI_1
     - drain_dropped and the inverted clear, with subchannel_dropped
   * - spare_0_0_inv_1
     - INV_1
     - the next state, to D
   * - spare_13_3_nand2_1
     - NAND2_1
     - _02773_ and drain_dropped
   * - spare_13_7_o21ai_1
     - O21AI_1
     - _02630_ (not DECODE and a read), the NAND2 above, and _03590_ (the inverted read value of bit 12)
   * - spare_13_1_inv_1
     - INV_1
     - the new read value, inverted, to _29748_/A2

The nets cut are _29748_/A2 from _03590_, the loads of revision bits 0 and 1 from their old tie cells, and the
used spares' inputs from their tie nets. The nets joined are net8379, _02773_, _01149_, _02630_, access_data[12],
subchannel_dropped and net6762, which gain loads, the revision tie nets _26920_ and _26915_, and ten new nets.

The new register is a plain flip-flop on no scan chain, and the scan description says so in a comment. The chains,
their lengths and their order are those of 1.1. In capture its state can reach read_data[12] through the read
path while the access registers hold a STATUS read, so test patterns must treat the register as an unknown source.

Release 2.0
-----------

Release 2.0 is a new layout of the same block for a 150 MHz grade, and it is signed off at both 133 and 150 MHz.
The outline, pins, supply taps, layers, ports, registers and ID (0x4246_4E12) are those of release 1.2, so the
block drops into the same place in the chip. The base layers are new: every cell has a new place, the spare cells
are all free again, and the revision cells are joined for 0x12 by synthesis.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Release 2.0 against 1.2
   * - Core clock
     - 150 MHz (6.667 ns) in the faster grade, 133 MHz (7.518 ns) in the specification's; pclk, scan_clk and the
       group clocks unchanged
   * - Port budgets
     - unchanged in ns at both grades: element input 3.0 ns, demodulator ports 3.75 ns, APB 9 ns
   * - Memory test
     - through the macros' BIST pins, from a registered copy of the test bus for each column of macros
   * - Scan
     - 16 chains in 4 groups, 403 to 410 registers, staggered group clocks; the scan enable has a buffer tree of
       its own
   * - Spare cells
     - 308 in 28 groups, all free
   * - Hand-off constraints
     - bfn_func.sdc (133 MHz), bfn_func_150.sdc (150 MHz), bfn_shift.sdc, bfn_capture.sdc

bfn_func_150.sdc is bfn_func.sdc with ``set ::CORE_PERIOD 6.667`` ahead of it, and the chip reads one or the
other for its grade. In release 2.0 the timing views were written from the specification's constraints alone, with
the core clock at 7.518 ns. Release 2.1 adds the functional views at 6.667 ns (func_150).

Release 2.1
-----------

Release 2.1 is a functional ECO on the routed layout of release 2.0. Outline, pins and their order, supply taps,
layers, macros, the clock tree and every placed cell of 2.0 stay where they are, so the block drops into the place
of 2.0 unchanged. The new cells stand in free sites, and the wires of the nets that they join were routed again.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Release 2.1 against 2.0
   * - Beam ports
     - the eight transfers of a sub-channel come in the order in which the ports free up, each port in sub-channel
       order as before; sinks that take one transfer in 16 cycles at any phases lose nothing
   * - Frame counters and ID
     - a frame cut short by the memory test counts in REFUSED_COUNT; the ID reads 0x4246_4E13
   * - Scan
     - 16 chains in 4 groups, 403 to 410 registers; the eight new registers are in chains 4 to 7, which hold 406
       each. The scan description of the hand-off lists them.
   * - Timing views
     - every mode at both grades: bfn_func_CORNER.lib at 7.518 ns and bfn_func_150_CORNER.lib at 6.667 ns, from
       bfn_func.sdc and bfn_func_150.sdc, beside the shift and capture views

Release 3.0
-----------

Release 3.0 is a new layout of the function of release 2.1, with 14% less power in the workload. Outline, pins and
their order, supply taps, layers and the places of the macros are those of 2.0 and 2.1, so the block drops into the
same place. Every cell and wire is new, so the chip takes the new views of every kind.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Release 3.0 against 2.1
   * - Function, registers, ID
     - unchanged; the bench's runs give the same outputs at the same times on both RTLs (make compare-release)
   * - Power and drop
     - see the figures below; the current of each rail falls with the power
   * - Scan
     - 16 chains in 4 groups, 409 to 412 registers, in a new order (scan description). The element stream's ports
       are applied and strobed against group_clk3 in shift and capture, where release 2.1 took group_clk1, since
       the receiver's registers joined group 3.
   * - Timing views
     - every mode at both grades, as for 2.1

Sign-off figures
----------------

The figures below come from the release run of release 3.0 (runs/release_3.0.rst): ``make signoff`` on a clean
checkout of commit 518661e, with the whole sign-off runs of signoff/bfn.toml, signoff/bfn_shift.toml and
signoff/bfn_150.toml and the project's scripts on that layout. Figures marked derived are computed from the
figures of the same run, at the 1.2 V supply.

.. list-table::
   :header-rows: 1
   :widths: 38 40 22

   * - Figure
     - Value
     - Run
   * - Setup slack, slow corner
     - +1.185 ns func (+0.334 ns at 150 MHz), +4.071 ns shift, +5.145 ns capture
     - release 3.0
   * - Hold slack, fast corner
     - +0.077 ns func, +0.131 ns shift, +0.107 ns capture
     - release 3.0
   * - Clock skew (``make skew``)
     - 0.29 ns clk, at most 0.27 ns in each group
     - release 3.0
   * - Hold buffers (``make hold-buffers``)
     - 2.61% of cell area
     - release 3.0
   * - Power, func (workload)
     - 72.4 mW at 133 MHz, 81.6 mW at 150 MHz
     - release 3.0
   * - Power, shift (random scan data)
     - 26.4 mW
     - release 3.0
   * - Current of one rail (derived)
     - 60.3 mA func at 133 MHz, 68.0 mA at 150 MHz, 22.0 mA shift
     - release 3.0
   * - Static drop inside the block, larger rail
     - 6.50 mV (0.54%) func at 133 MHz, 7.33 mV (0.61%) at 150 MHz, 2.49 mV (0.21%) shift
     - release 3.0
   * - Share left for the chip's grid at each tap (derived)
     - 12.7 mV (1.06%) func at 133 MHz, 11.9 mV (0.99%) at 150 MHz, 16.7 mV (1.39%) shift, at the powers above
     - release 3.0
   * - Timing views against flat timing (``make compare-views``)
     - every arc within 3 ps, tolerance 25 ps
     - release 3.0
   * - Decoupling (``make decap-report``)
     - 2.86 nF, 95.1% of the filled area
     - release 3.0

Release 3.1: the tall outline
-----------------------------

Release 3.1 adds a second layout of release 3.0's netlist for the chip's second floorplan, whose slot is taller
than wide. Function, registers, ID, port budgets, scan chains and groups, supply, layers and the hand-off's kinds of
view are those of the wide layout, and the pins keep the wide layout's order and layers on every edge. A chip
floorplan takes one outline or the other. Both abstract views name the macro bfn, so the two sets of views are not
read into one chip library.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Tall outline
   * - Build
     - ``make OUTLINE=tall handoff`` writes the views to build_tall/handoff (the wide ones go to build/handoff),
       with the same file names; ``make OUTLINE=tall signoff`` signs them off with signoff/bfn_tall.toml,
       bfn_tall_shift.toml and bfn_tall_150.toml
   * - Die
     - 1,582 x 2,110 um (3.338 mm2)
   * - Core
     - 10.08 to 1,572.00 um by 11.34 to 2,097.90 um, 1,561.92 x 2,086.56 um (3.259 mm2)
   * - Margin between die and core
     - 10.08 um west, 11.34 um south, 10.00 um east, 12.10 um north
   * - Starting utilization
     - 55.9%, as for the wide outline
   * - Rows of banks
     - y = 11.34, 396.90, 536.76, 1,489.32, 1,629.18 and 1,958.04 um; west column at x = 10.08 um, east column at
       x = 868.80 um; weight macros at x = 10.08 um, y = 941.22 (weight_mem1) and 1,103.76 um (weight_mem0)

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 18 36

   * - Ports
     - Pins
     - Edge
     - Layers
     - Range along the edge (um)
   * - elem_tdata, elem_tvalid, elem_tuser, elem_tlast
     - 27
     - west
     - Metal3, Metal5
     - y 1,060.92 to 1,102.92 (between the weight macros)
   * - beam_tdata, beam_tuser, beam_tvalid, beam_tlast, beam_tready
     - 328
     - east
     - Metal3, Metal5
     - y 674.94 to 1,488.06 (channel 2)
   * - apb_*, clk, pclk, rst_n, presetn, scan_clk, test_mode, scan_en, scan_in, scan_out
     - 120
     - south
     - Metal2, Metal4
     - x 713.76 to 868.32 (the gap between the lowest banks)

The clock, reset and test pins stand on the south edge at x = 835.68 (scan_en), 839.52 (scan_clk), 846.24 (clk),
851.04 (pclk), 790.08 (presetn), 859.20 (rst_n, Metal4) and 868.32 um (test_mode), all on Metal2 but rst_n.

Each rail keeps six 10 x 10 um taps on TopMetal1, at y 0 to 10 um and 2,100 to 2,110 um. The VDD taps are centred
at x = 104.14, 784.54 and 1,464.94 um, and each VSS tap 13 um east of its VDD tap. The middle pair lies over the gap
between the bank columns, the others over the columns. The chip's grid must join all twelve tap shapes, as for the
wide outline.

The gap between the bank columns (x 712.9 to 868.8 um) has no cell rows. Nothing in it is a keep-out for the chip,
since the abstract blocks every occupied layer over the whole die in both outlines.

The tall layout's figures come from ``make signoff OUTLINE=tall`` on a clean checkout of commit 4c9450e
(the record of release 3.1), derived figures as above.

.. list-table::
   :header-rows: 1
   :widths: 38 40 22

   * - Figure
     - Value
     - Run
   * - Setup slack, slow corner
     - +1.283 ns func (+0.432 ns at 150 MHz), +4.425 ns shift, +4.685 ns capture
     - release 3.1
   * - Hold slack, fast corner
     - +0.097 ns func, +0.097 ns shift, +0.052 ns capture
     - release 3.1
   * - Clock skew (``make skew``)
     - 0.39 ns clk, at most 0.30 ns in each group
     - release 3.1
   * - Hold buffers (``make hold-buffers``)
     - 2.94% of cell area
     - release 3.1
   * - Power, func (workload)
     - 73.3 mW at 133 MHz, 82.6 mW at 150 MHz
     - release 3.1
   * - Power, shift (random scan data)
     - 27.5 mW
     - release 3.1
   * - Current of one rail (derived)
     - 61.1 mA func at 133 MHz, 68.8 mA at 150 MHz, 22.9 mA shift
     - release 3.1
   * - Static drop inside the block, larger rail
     - 7.53 mV (0.63%) func at 133 MHz, 8.49 mV (0.71%) at 150 MHz, 2.51 mV (0.21%) shift
     - release 3.1
   * - Share left for the chip's grid at each tap (derived)
     - 11.7 mV (0.97%) func at 133 MHz, 10.7 mV (0.89%) at 150 MHz, 16.7 mV (1.39%) shift, at the powers above
     - release 3.1
   * - Timing views against flat timing (``make compare-views``)
     - every arc within 3 ps, tolerance 25 ps
     - release 3.1
   * - Decoupling (``make decap-report``)
     - 2.55 nF, 95.1% of the filled area
     - release 3.1
