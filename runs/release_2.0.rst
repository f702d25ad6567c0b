Release 2.0
===========

Release 2.0 is the 150 MHz grade of the block, built from commit 9819076. Its function at the ports, its
register map and its ID (0x4246_4E12) are those of release 1.2, and one new layout is signed off at the
specification's 133 MHz (signoff/bfn.toml and signoff/bfn_shift.toml) and at 150 MHz (signoff/bfn_150.toml). The
memory test moved onto the macros' BIST pins, synthesis reads the functional constraints, the scan enable has a
buffer tree of its own, and slew and load are repaired again after routing (doc/plan.rst, Release 2.0 at
150 MHz).

How it was run
--------------

A clean clone of main, beside the locked limits, with build/ linked to an empty folder, ran ``make signoff`` on
commit 85d7e16, with eight cores for the layout and the three sign-off runs side by side at five threads each. The
layout took about four minutes, and it is the layout of the release: the later runs of ``make signoff`` in the
same checkout rebuilt nothing, because no input of any stage changed. Its sign-off runs did not finish. The
machine ran out of memory with three ``--release`` runs, the extra DRC rules and a CI run beside them, and the
bfn_shift run was killed (exit 137). The ``--release`` runs were stopped as well, because their record check
would have compared the new layout with the figures of 1.2.

The record of figures (runs/signoff.csv) was then written by ``--record`` runs of each configuration on the same
layout, with the checks that give the figures, in checkouts of their own. The first of bfn_150 failed its
constrained check: with functional mode alone, the scan enable and test mode were held at one value in every
mode. The configuration gained the shift and capture modes (commit d1b2874), and its record was written again.
The record was committed as 3a10eaa.

``make signoff`` then ran again on 3a10eaa, and its runs of bfn and bfn_shift timed functional mode at 6.667 ns:
the Makefile had left CORE_PERIOD, the layout's period, in the environment of its recipes, so the functional SDC
read it. The power check of bfn failed on it, since its bench runs at 7.518 ns. The Makefile was mended (commit
9819076), and ``make signoff`` ran a third time on that commit, with the three sign-off runs and then the
project's scripts. The ``--release`` runs of bfn and bfn_shift ran beside it on the same checkout, and that of
bfn_150, started from the shell on 3a10eaa, which differs from 9819076 only in the Makefile.

Verdicts
--------

``make signoff`` on commit 9819076, in 96 minutes with the layout step rebuilding nothing::

   layout           pass                                build/signoff_steps/layout.log
   bfn              pass             SIGNOFF OPEN       build/signoff_steps/bfn.log
   bfn_150          pass             SIGNOFF OPEN       build/signoff_steps/bfn_150.log
   bfn_shift        pass             SIGNOFF OPEN       build/signoff_steps/bfn_shift.log
   skew             pass                                build/signoff_steps/skew.log
   hold-buffers     pass                                build/signoff_steps/hold-buffers.log
   utilization      pass                                build/signoff_steps/utilization.log
   decap-report     pass                                build/signoff_steps/decap-report.log
   check            pass                                build/signoff_steps/check.log
   check-flow       pass                                build/signoff_steps/check-flow.log
   handoff          pass                                build/signoff_steps/handoff.log
   compare-views    pass                                build/signoff_steps/compare-views.log
   check-chains     pass                                build/signoff_steps/check-chains.log
   sim-scan         pass                                build/signoff_steps/sim-scan.log
   sim-mbist        pass                                build/signoff_steps/sim-mbist.log
   sim-xcheck       pass                                build/signoff_steps/sim-xcheck.log
   shift-activity   pass                                build/signoff_steps/shift-activity.log
   NOT SIGNED OFF: sign-off is open, see signoff/pending

   SIGNOFF OPEN bfn (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN bfn-shift (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN bfn-150 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Each configuration passes every check that passed for release 1.2, the record of figures and the goals among them
(bfn_150 with five goals, the period of at most 6.667 ns included), and is open on the mutants check alone, with
24 of 30 caught (runs/mutants.rst, Release 2.0 RTL). The frozen check has nothing to judge, since the frozen tables
of 1.2 are gone.

The ``--release`` runs. That of bfn_150 ran from the shell on the release checkout (commit 3a10eaa, the same
layout and configuration). Those of bfn and bfn_shift did not finish: they were stopped once when the machine ran
out of memory and once more so that ``make signoff`` could finish within the session. A release run allows nothing
open, so with mutants open each would end SIGNOFF FAIL, as for 1.2.

The release run of bfn_150 ended SIGNOFF FAIL on the mutants check alone, with the lock, the goals and the
record of figures among its 29 passed checks::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 6989 s
   FAIL  mutants      1 of 2 items passed, 7587 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL bfn-150 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Paths at 150 MHz and what became of them
----------------------------------------

runs/paths_150.rst sorts the setup paths of the 1.2 layout at 6.667 ns into classes. On the 2.0 layout every
class meets 6.667 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Class
     - 1.2 layout at 6.667 ns
     - Release 2.0
   * - ports
     - 16 failing, -0.450 ns, TNS -6.19 ns
     - the flow counts the scan ports from the group clocks' mean arrival; met
   * - memory test
     - 2 within 0.3 ns
     - moved onto the BIST pins, out of the bank selects; met
   * - complex multipliers
     - 25 within 0.3 ns
     - synthesis builds them for 6.667 ns with the functional constraints; met
   * - bank and operand select
     - none within 0.3 ns
     - failed at placement (-0.625 ns, the drain's target bank), mended by repair after the clock tree; met
   * - configuration, drain level, reset recovery, macro read and write, other
     - 7 within 0.3 ns
     - met

Setup and hold
--------------

Setup at the slow, typical and fast corners, hold at the fast, typical and slow corners, in ns, from the record
runs on the release layout.

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Mode
     - Release 1.2 at 133 MHz
     - Release 2.0 at 133 MHz
     - Release 2.0 at 150 MHz
   * - func setup
     - +0.374 / +1.591 / +2.253
     - +1.418 / +2.345 / +2.826
     - +0.567 / +1.494 / +1.975
   * - func hold
     - +0.132 / +0.234 / +0.333
     - +0.118 / +0.212 / +0.299
     - +0.118 / +0.212 / +0.299
   * - shift setup
     - +1.960 / +5.136 / +6.894
     - +4.141 / +6.361 / +7.604
     - the same, shift is unchanged
   * - shift hold
     - +0.066 / +0.185 / +0.357
     - +0.135 / +0.235 / +0.404
     - the same
   * - capture setup
     - +1.960 / +5.136 / +6.894
     - +4.141 / +6.361 / +7.604
     - the same
   * - capture hold
     - +0.066 / +0.185 / +0.357
     - +0.041 / +0.088 / +0.170
     - the same

The worst func setup path at 150 MHz, and the worst shift and capture paths, are given below. The worst capture
hold, +0.041 ns, is rst_n into the core reset synchronizer, which the tester drives in capture.

::

   150 MHz, func, slow   +0.567  weight_mem1.u_macro -> u_weight_unit.read_data[54]
   133 MHz, func, slow   +1.418  weight_mem1.u_macro -> u_weight_unit.read_data[54]
   shift and capture     +4.141  u_scan_clock_gen.scan_enable_sample -> u_weight_unit.u_write_gate (SCE)
   capture hold, fast    +0.041  rst_n -> u_core_reset_sync.stage_1

The worst functional path is now a weight macro's read into its register, a class that had 0.3 to 0.6 ns of
margin on the 1.2 layout at 6.667 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2 at 133 MHz
     - Release 2.0 at 133 MHz
     - Release 2.0 at 150 MHz
   * - Period (ns)
     - 7.518
     - 7.518
     - 6.667
   * - Latency, slow-sink latency (cycles)
     - 1,568, 2,073
     - 1,568, 2,073
     - 1,568, 2,079
   * - Vector cycles
     - 16
     - 16
     - 16
   * - Synthesized cells (sign-off's count)
     - 32,789
     - 32,516
     - 32,516
   * - Starting utilization (make utilization)
     - 55.9%
     - 55.8%
     - 55.8%
   * - Cell area in the layout (um2), placed cells
     - 787,903, 46,578
     - 780,381, 44,368
     - 780,381, 44,368
   * - Wire length (um)
     - 3,313,763
     - 3,394,051
     - 3,394,051
   * - Power (mW), func workload
     - 106.0 (macros 41.7)
     - 83.9 (macros 20.9)
     - 94.5 (macros 23.5)
   * - Power (mW), shift
     - 27.2
     - 27.0
     - shift unchanged
   * - Static drop, larger rail
     - 8.37 mV (0.70%) func, 2.29 mV (0.19%) shift
     - 6.59 mV (0.55%) func, 2.13 mV (0.18%) shift
     - 7.42 mV (0.62%) func at 94.5 mW

Power fell by 22 mW at 133 MHz, of which 20.8 mW in the macros: until 1.2 each address, data and enable toggle
of the function reached the BIST pins too, and the macros' Liberty counts their internal power, whereas from 2.0
the BIST pins stand still outside the test.

Area
----

Synthesis at 6.667 ns gave 1,827,328 um2 of cells and macros with the RTL of 1.2 and the flow's constraints,
1,823,323 um2 with the memory test on the BIST pins (-4,004 um2), and 1,820,611 um2 with the functional
constraints (-2,713 um2 more), against the limit of 1,828,165 um2 (56% of the core). No pipeline stage was
added. The project's script gives a starting utilization of 55.8% and 62.5% routed.

Scan enable and slew
--------------------

The scan enable had no designed distribution up to 1.2: repair buffered the net from the generator's gate to its
6,490 loads afresh in every run, with chains of single-drive inverters and buffers whose depth followed placement.
In the release 1.2 run the capture path from the scan enable register to a configuration register passed 21 cells
and reached its pin at about 6 ns, so the slack of shift and capture, set by that net, moved between 1.96 and
4.46 ns from layout to layout. From 2.0 the tree is built after stitching (flow/scan_enable_tree.tcl): 812, 102,
13 and 2 buffers in four levels, each driving at most eight loads, held through repair. The worst capture path is
still the scan enable, at +4.141 ns, through the tree and two buffers that synthesis put in front of a clock gate's
test enable, which the tree took as one leaf. A trial layout of the same tree read +5.162 ns on the same kind of
path, so the buffers below the tree's leaves still move the figure by about 1 ns.

Slew was repaired before routing alone up to 1.2. The trial of the 2.0 flow on the RTL of 1.2, with a repair after
routing but ahead of the hold buffers, ended 0.146 ns over a macro BIST address pin's limit; the routed net's
driver was a buffer of placement's repair, and the flow's own extraction of the final layout saw the same
violation (0.72 ns against 0.60 ns). The repair after routing now runs after the hold repair, and a second round
mends slew and load alone if rerouting leaves a pin over. In the release layout the first round left none
(flow message FLW 72: 0 slew and load violations), and sign-off's electrical check passes in every mode and
corner of all three configurations.

Not run or not checked
----------------------

- The ``--release`` runs of bfn and bfn_shift were stopped twice: first with the memory of the machine exhausted,
  then to let ``make signoff`` finish within the session. Their plain runs in ``make signoff`` ran every check;
  a release run allows nothing open, so with mutants open it would end SIGNOFF FAIL, as for 1.2.
- Placed timing at 6.667 ns stayed at -0.625 ns (9.4% of the period), above the aim of about 5%: the drain's
  target bank and row (7 endpoints), the core reset's recovery before its tree (6), a configuration read and two
  memory test paths. Repair after the clock tree closed them.
- No pipeline stage was added, so none had its first cycles checked.
- The timing views are written at 7.518 ns alone, and compare-views compares them at that period.
- Density, dynamic drop and test patterns, as for 1.2.
