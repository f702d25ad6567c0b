Release 2.1
===========

Release 2.1 is a functional ECO on the routed layout of release 2.0. The drain serves the ports of a sub-channel
in the order in which they free up, a frame cut short by the memory test counts as refused, and the ID reads
0x4246_4E13 (doc/plan.rst, Release 2.1). The RTL and bench changes are the patches eco/rtl.patch and eco/tb.patch,
and flow/eco_layout.tcl puts the changed logic into the final database of 2.0, which make rebuilds from the
unchanged RTL and scripts of 2.0.

Sign-off
--------

``make signoff`` ran on a clean checkout of commit 41e183e with an empty build/ (SIGNOFF_THREADS=4, the layout on
eight threads), from 11:17 to 12:40, 83 minutes. Its layout step rebuilt the final layout of 2.0, whose DEF equals
the one that 2.0 signed off (make check-base, SHA-256 705717c4...), and applied the patch, whose DEF has the
SHA-256 45fa5e28... of every earlier build of the patch. Then the three configurations ran side by side, and every
script of the project ran on the patched layout. The commits after 41e183e add records, documents and a part of the
bench (a sink that stops, at the end of this record), and change neither the design nor its layout.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Step
     - Result
     - Figures
   * - signoff/bfn_eco.toml
     - SIGNOFF OPEN
     - 30 passed, mutants open; frozen 7 of 7, goals 7 of 7, record 27 of 27
   * - signoff/bfn_eco_shift.toml
     - SIGNOFF OPEN
     - 30 passed, mutants open; shift power 27.13 mW
   * - signoff/bfn_eco_150.toml
     - SIGNOFF OPEN
     - 30 passed, mutants open; period 6.667 ns, setup +0.346 ns
   * - skew, hold-buffers, utilization, decap-report
     - pass
     - 0.188 ns (clk), 2.77%, 55.8% starting, 2.84 nF
   * - check, check-flow
     - pass
     - floorplan and flow checks on the patched database
   * - handoff, compare-views
     - pass
     - every view read back; the 1,864 to 1,872 port arcs of each of the 12 timing views within 0.003 ns of flat
       timing of the layout (0.025 ns allowed)
   * - check-chains, sim-scan
     - pass
     - 16 chains, 403 to 410 registers, 1.7% apart; 820 shifts through all 16 chains on the final netlist
   * - sim-mbist, sim-xcheck, shift-activity
     - pass
     - the memory test on the final netlist with ID 0x4246_4E13, a planted faulty macro (buffer1_bank2) named alone;
       no control output unknown after reset
   * - check-frozen-table, compare-masks, check-base
     - pass
     - the frozen table matches the patch's report; 19 layers changed; the base is 2.0's DEF

Each configuration passes every check that passed for 2.0, with the frozen check and the goals among them, and the
mutants check alone is open, as for 2.0 (runs/mutants.rst, Release 2.1 RTL)::

   PASS  frozen       7 of 7 items passed, 1448 s
           note: placement: frozen.except allows 243 changes
           note: clock_tree: frozen.except allows 9 changes
   OPEN  mutants      1 of 2 items passed, 4188 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN bfn-eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

The earlier releases' layouts were rebuilt from their own commits in fresh clones the same day: ``make final``
on 9819076 gave 2.0's signed-off DEF (SHA-256 705717c4...), and ``make synth layout-1.2`` on 1a24fea gave 1.1's
base (2aba2c9e..., its base check passed) and 1.2's DEF (6393c572...), each in under ten minutes.

The check lines and verdicts of the three runs, and those of their ``--release`` runs, stand in
runs/signoff_bfn_eco.txt, runs/signoff_bfn_eco_shift.txt and runs/signoff_bfn_eco_150.txt.

The ``--release`` run of each configuration ran to its end in the same checkout, each with its own ``--out``. That
of bfn_eco_150 ran beside the three sign-off runs of ``make signoff`` (11:22 to 12:54, three threads), the one run
that may go beside them. Those of bfn_eco and bfn_eco_shift ran once the sign-off runs of ``make signoff`` had
ended (12:41 to 13:50 and 12:55 to 14:00, four threads each), with the extra DRC run as the third. Each ended
SIGNOFF FAIL on the mutants check alone, which the release bars do not allow open, with every other check passed,
lock, frozen, goals and record among them:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Configuration
     - Verdict with --release
     - Figures
   * - signoff/bfn_eco.toml
     - SIGNOFF FAIL
     - 30 passed, failed: mutants (25 of 30); goals 7 of 7, record 27 of 27; 4,137 s
   * - signoff/bfn_eco_shift.toml
     - SIGNOFF FAIL
     - 30 passed, failed: mutants (25 of 30); goals 7 of 7, record 27 of 27; 3,892 s
   * - signoff/bfn_eco_150.toml
     - SIGNOFF FAIL
     - 30 passed, failed: mutants (25 of 30); goals 8 of 8, record 27 of 27; 5,575 s

::

   FAIL  mutants      1 of 2 items passed, 4137 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL bfn-eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The kit's extra DRC rules ran on the release GDS in the same checkout, with a copy of signoff/bfn_eco.toml in which
``extra_rules = true``: 0 markers in 862 rules, 2,040 s on four cores (runs/drc_extra_rules.rst, Release 2.1).

Layout patch
------------

The patched RTL was synthesized with the settings of 2.0, and flow/eco_cones.py compared its netlist with that of
2.0. Of 20,256 endpoints (register inputs, macro inputs and output ports), 4,040 have cones that differ in
structure, since synthesis restructured logic far from the change, and 28 differ on random patterns. All 28 are
register inputs of the drain sequence (port, subchannel, active, advanced, target_bank, target_row, target_beam)
and of the receiver (frame_refused, frame_malformed, malformed_owed). With the eight new issued registers, their
cones come to 359 cells. Revision bit 0 moved from its TIELO to its TIEHI cell.

A first trial of the cone comparison on structure alone named 3,255 endpoints and 24,134 cells to copy. A second,
on 4,096 uniform random patterns, missed subchannel[5] and active, whose change shows only when the lower
sub-channel bits are all ones, and the patterns then took a bias of their own each.

The counts of the release layout, from the patch's report and the sign-off check frozen:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count
     - Source
   * - Cells added (cones 359, registers 8, leaf buffers 2, repair 325)
     - 694
     - patch report, frozen
   * - Cells removed (gates of the old cones and their buffers)
     - 243
     - patch report, frozen
   * - Cells of 2.0 resized or moved
     - 0 and 0
     - patch report, frozen
   * - Nets whose pins changed, routed again
     - 975
     - patch report
   * - Nets with new wires (the router also moved neighbours)
     - 1,416
     - frozen (nets_rerouted)
   * - Placed cells
     - 44,819 (44,368 in 2.0)
     - make utilization
   * - Routed utilization
     - 62.7% (62.5% in 2.0)
     - make utilization
   * - Hold buffers
     - 2.77% of cell area (2.79% in 2.0)
     - make hold-buffers

make compare-masks compared the GDS of 2.1 with that of 2.0. Every cell below the top is drawn alike. The logic
placements differ by 693 added and 242 removed, one of each in the same place with the same master, against the
report's 694 and 243, and the fill by 991 added and 1,341 removed. The layers that the added and removed cells
draw changed (Activ, GatPoly, Cont, pSD, NWell, and Metal1 with its pins and text), and the wires and
vias of the top changed on Metal1 to Metal5, Via1 to Via4, TopVia1 (1 gone, 9 new) and TopMetal1 (8 gone, 20 new).
TopMetal2 and every pin shape are unchanged.

The first layout of the patch hung the new clock leaf buffer on the nearest net of the core clock's tree with room,
a level-5 net, and its four registers were clocked 0.5 ns before the others. make skew failed on it:

::

    MISS  clk         slow   6432 registers  arrival 1.600 to 2.275 ns  skew 0.674 ns (limit 0.600)
          earliest u_drain_unit.issued[4]$_DFFE_PP0P_/CLK
    MISS  group_clk1  slow   1638 registers  arrival 1.775 to 2.436 ns  skew 0.661 ns (limit 0.600)

The sign-off clocks check passed on that layout, since it judges the ports' registers. The leaf now hangs on the net
that drives the nearest leaf buffers, and the release layout reads 0.188 ns in clk and 0.148 ns in group_clk1. A
first run also moved two cells of 2.0 by a site through the repair's own legalization, until the cells of 2.0 were
locked through repair as well.

Scan
----

The eight registers became sg13g2_sdfrbpq_1 scan flops, two in each chain of group 1 (chains 4 to 7), which grew
from 404 to 406. The chains run from 403 to 410 registers, 1.7% apart, and the group totals are 1,638, 1,624,
1,612 and 1,619. The shift simulation through all 16 chains passes on the final netlist (make sim-scan). The new
scan enable leaf buffer (eco_branch_1) hangs beside the leaves of the scan enable tree, whose leaves were full.

Timing
------

Slack in ns from the sign-off runs of ``make signoff`` on the release layout, worst of each mode and corner: setup
(recovery included) at slow, typical and fast, hold (removal included) at fast, typical and slow. The 2.0 figures
are those of release_2.0.rst, from the record runs on the 2.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Mode
     - Release 2.0
     - Release 2.1
   * - func setup, 133 MHz
     - +1.418 / +2.345 / +2.826
     - +1.197 / +2.384 / +2.832
   * - func setup, 150 MHz
     - +0.567 / +1.494 / +1.975
     - +0.346 / +1.533 / +1.981
   * - func hold, both grades
     - +0.118 / +0.212 / +0.299
     - +0.118 / +0.212 / +0.299
   * - shift setup
     - +4.141 / +6.361 / +7.604
     - +3.907 / +6.277 / +7.619
   * - shift hold
     - +0.135 / +0.235 / +0.404
     - +0.134 / +0.235 / +0.403
   * - capture setup
     - +4.141 / +6.361 / +7.604
     - +4.065 / +6.349 / +7.620
   * - capture hold
     - +0.041 / +0.088 / +0.170
     - +0.042 / +0.089 / +0.172

The worst paths of the release layout, from the same runs::

   func setup, slow, 150 MHz   +0.346  u_drain_unit.port[0] -> u_drain_unit.target_bank[0]
   func setup, slow, 133 MHz   +1.197  u_drain_unit.port[0] -> u_drain_unit.target_bank[0]
   func hold, fast             +0.118  u_weight_unit.macro_address[6] -> weight_mem0 A_ADDR[6]
   shift setup, slow           +3.907  u_drain_unit.port[1] -> gen_bank_port[2].u_bank_port.macro_a_address[1]
   shift hold, fast            +0.134  u_drain_unit.real_low[9] -> u_drain_unit.pipe_subchannel[7] (SCD)
   capture setup, slow         +4.065  u_scan_clock_gen.scan_enable_sample -> u_weight_unit.u_write_gate (SCE)
   capture removal, fast       +0.042  rst_n -> u_core_reset_sync.stage_1 (RESET_B)
   capture hold, fast          +0.120  u_apb_bridge.core_reset_flag_ack -> u_config_regs.u_flag_ack_sync.stage_0

The worst functional path at both grades now runs from the drain's port register through the new port choice
into target_bank, 0.221 ns less than 2.0's worst path, a weight macro's read. In shift mode the worst setup path
is the same port register into a bank port's address, timed between the group clocks. Hold moved by at most
1 ps. The recording runs on the first layout of the patch (commit 84eb584), whose rows stand in runs/signoff.csv,
read setup +0.318 ns at 150 MHz and +1.169 ns at 133 MHz, and shift and capture setup +3.702 ns on the recovery of
rst_n into the bank ports' read data registers. The patch's slew repair then added three buffers (load_slew12094,
12095 and 12098) on that reset tree ahead of reset pins, and on the release layout that recovery has 18.8 ns in
capture. The record check passes on the release layout against those rows (27 of 27 in bfn_eco).

Power and drop
--------------

Power at the typical corner on the workload of each configuration, and static drop with ideal supplies over the
six pin shapes of each rail on TopMetal1, the worse of VDD and VSS, from the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Workload
     - Release 2.0
     - Release 2.1
   * - func at 133 MHz
     - 83.9 mW, 6.59 mV (0.55%)
     - 84.06 mW, 6.60 mV (0.55%)
   * - func at 150 MHz
     - 94.5 mW, 7.42 mV (0.62%)
     - 94.73 mW, 7.44 mV (0.62%)
   * - shift
     - 27.0 mW, 2.13 mV (0.18%)
     - 27.13 mW, 2.14 mV (0.18%)

The limit is 1.6%. The worst point of VDD is at rebuffer2186 in both functional runs.
The starting utilization is that of 2.0, 55.8% (synthesized cells and macros over the core, make utilization),
and the routed layout comes to 62.7% with 44,819 placed cells.

Bench
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (backpressure run)
     - Release 2.0 RTL
     - Release 2.1 RTL
   * - staggered_sink_latency_cycles
     - 5,143
     - 2,087
   * - staggered_sink_drops
     - 225
     - 0
   * - random_sink_latency_cycles
     - 2,066
     - 2,069 (2,068 in the four-state simulator)
   * - random_sink_drops
     - 0
     - 0
   * - slow_sink_latency_cycles (sinks in phase)
     - 2,073
     - 2,073

The 2.0 column is the patched bench run on the RTL of 2.0 in the four-state simulator, where the new checks fail:
latency grew from 2,272 to 3,634 cycles over ten frames with port p at slot 14 - 2p, and from 2,311 to 3,761 with
port p at slot 6p + 3. The mbist run fails on 2.0 too, with REFUSED_COUNT one short after the test cut a frame, and
on a copy of the 2.1 receiver with the old branch order at the point where a frame start meets the test's start.
Random credit-driven sinks do not tell the two releases apart, since credits that wait absorb the strict order of
2.0.

After the release's sign-off runs, the bench's run backpressure gained two parts, in eco/tb.patch, and the
scoreboard grew from 128 to 192 frames to hold them. ``signoff run signoff/bfn_eco.toml --only lock,design,bench``
on the later commit passed with them (bench 17 of 17, every figure as in the release runs, 465 s).

Sinks in random phases, as independent demodulators are: each port takes one transfer in 16 cycles and is ready
only in its own slot, drawn at random for each of six mixes of eight back-to-back frames. A sink that finds no
transfer in its slot loses it, unlike the credit-driven random sinks, so the drain must keep one sub-channel in 16
cycles in any mix; the run fails above 2,100 cycles, on latency that creeps from frame to frame, and on any drop.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run (``+test=random_phases`` alone unless named)
     - RTL of 2.1
     - RTL of 2.0
   * - four-state simulator, seeds 1 to 30 (180 mixes)
     - at most 2,087 cycles (2,082 to 2,087 a seed), no drop, every seed passes
     - seeds 1 to 6: 3,455 to 3,700 cycles, 0 to 27 drops, every seed fails
   * - sign-off bench, run backpressure
     - at most 2,086 cycles, no drop
     - not run

A sink that stops and resumes (design review, H1): sinks at one transfer in 16 cycles, port 3 held not ready for
16 cycles and later for 640, so that it misses one slot and then 40 more, once with the sinks in phase and once
with port p at slot 14 - 2p. Frame latency in cycles, in the four-state simulator with ``+test=sink_stop`` (the
sink stop alone), and in the sign-off bench, where it follows the other parts of run backpressure:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sinks, run
     - Before the stops
     - After 1 slot
     - After 41 slots
   * - in phase, sink stop alone
     - 2,073
     - 2,089
     - 2,729
   * - port p at slot 14 - 2p, sink stop alone
     - 2,084
     - 2,086
     - 2,726
   * - in phase, sign-off bench
     - 2,081
     - 2,097
     - 2,737
   * - port p at slot 14 - 2p, sign-off bench
     - 2,084
     - 2,086
     - 2,726

No sub-channel was dropped. The run's rule is that a frame's latency grows by 16k - 15 to 16k cycles after k
missed slots, and by exactly 16k with the sinks in phase. The interface chapter had said that every later transfer
of every port is delayed by 16 cycles a slot, which the staggered case disproved, and now gives that rule. On the
RTL of 2.0 the staggered case fails, since its drain falls behind: the frames' latency rose from 2,272 cycles to
3,362 by the seventh frame.
