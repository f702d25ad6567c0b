Release 3.3
===========

Release 3.3 closes the two items that left release 3.2 open, with no change of the RTL or of either layout: the
mutants check, which caught 25 of 30 on the draw of the RTL of 3.2, and make compare-views of the wide outline,
whose six func and func_150 timing views carried a hold arc from scan_in[12] against pclk that flat timing cut. The
plan's chapter Release 3.3 gives both changes.

Constraints
-----------

The wide layout's chain 12 starts at u_apb_bridge.address[4], a register on pclk. constraints/bfn_func.sdc held
the scan ports to clk alone, so the hold of the path from scan_in[12] fell under the clk-to-pclk hold exception,
while the views give an input one hold arc for each clock that captures it. The functional constraints now hold the
scan ports' minimum against pclk too (inputs and outputs, ``-add_delay``); the setup side of such a path stays
under the crossing's maximum delay.

Before the sign-off runs, the new constraints were tried on the 3.2 wide layout (the clean-checkout build of
299f017, its sign-off parasitics and views): every arc of the six func and func_150 views came within 0.003 ns of
flat timing, and the new check at u_apb_bridge.address[4]/SCD read +0.36 ns at the fast corner. A variant that
also held the scan ports' maximum against pclk passed the comparison too, but put the scan inputs that start a
chain at a clk register under the pclk-to-clk maximum delay with the 3.75 ns budget and the reference register's
latency, +0.06 ns at 6.667 ns, for no path that the views lack; it was not taken.

The flow's constraints were not changed. The same two lines added there gave both outlines a new placement from
the floorplan on and worse layouts (runs/README.rst, R34a and R34b): wide, 1.3% more cell area and 74.24 mW against
73.65; tall, 74.42 mW and buffer1_bank2's A_MEN at 0.390 ns of slew at the fast corner, over the 0.38 ns limit, in
``signoff run --only timing,power``. The flow already holds each scan input's minimum against its chain's group
clock, which reaches the first register through the same tree below the clock multiplexer.

Tests
-----

The interface chapter (Test) now gives APB accesses in capture cycles: with the core out of reset, 16 scan cycles
for a register and 20 for a weight from the setup cycle to the apb_pready cycle, one more when presetn fell and
rose in the scan cycle before the setup cycle. The lengths were counted on the RTL with a probe run (not committed)
before the chapter was written. The capture run checks register reads and writes and a weight read, plain and after
presetn pulses of one and two scan_clk periods with the setup cycle one and two cycles later, and that the APB
outputs are 0 1 ns after presetn falls; its group-edge monitor accepts the outputs' change at that fall.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - capture run, four-state simulator
   * - release 3.3 (the RTL of 3.2)
     - no new failure; the run's listed miss (design review, H10) stays
   * - the bridge's acknowledge synchronizer not reset by presetn in the scan modes (mutant 16 of the draw)
     - six failures: the register read, register write and weight read after each pulse length with the setup
       cycle at once take 16, 16 and 20 scan cycles for 17, 17 and 21

make test-capture-presetn requires both outcomes and runs in CI.

The same probe found that in capture cycles a presetn pulse during an access can let the bridge start the next
access while the core still finishes the cut one: a read of ID cut at its sixth scan cycle was followed by a read
of SCALING answered after 5 scan cycles with the ID. In functional mode the acknowledge synchronizer's two pclk
edges after presetn cover the core's answer to the fall of the request; in capture cycles both clocks tick once a
scan cycle. The interface chapter states it, the design is not changed, and the README lists it as open.

Sign-off
--------

A clean checkout of commit 99da69a in the project's workspace, with empty build/ and build_tall/, ran ``make
signoff SIGNOFF_OPTIONS=--record`` (from 22:02) and then ``make OUTLINE=tall signoff SIGNOFF_OPTIONS=--record`` (from
23:19), each alone on the machine after its start, at NUM_CORES 8 and five threads for each configuration. Each built
its layout from synthesis to GDS; the final DEFs are those of release 3.2 byte for byte (SHA-256 e97eb8d8... wide,
6515077a... tall), the synthesized netlist being unchanged (c6eb4b3a...). make signoff of the wide outline ended
``SIGNED OFF: every configuration passes and every script passes`` at 23:19, and that of the tall outline the same
at 00:37.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Configuration
     - Verdict
     - Checks
   * - signoff/bfn.toml
     - SIGNOFF PASS
     - 29 passed; mutants 26 of 30, control 20 of 20; goals 7 of 7, power_mw 73.65 (at most 75.6)
   * - signoff/bfn_shift.toml
     - SIGNOFF PASS
     - 29 passed; mutants as above; goals 6 of 6; shift power 26.61 mW
   * - signoff/bfn_150.toml
     - SIGNOFF PASS
     - 29 passed; mutants as above; goals 7 of 7, period 6.667 ns; 82.99 mW at 150 MHz
   * - signoff/bfn_tall.toml
     - SIGNOFF PASS
     - 29 passed; mutants 26 of 30, control 20 of 20; goals 7 of 7, power_mw 73.59 (at most 75.6)
   * - signoff/bfn_tall_shift.toml
     - SIGNOFF PASS
     - 29 passed; mutants as above; goals 6 of 6; shift power 27.24 mW
   * - signoff/bfn_tall_150.toml
     - SIGNOFF PASS
     - 29 passed; mutants as above; goals 7 of 7, period 6.667 ns; 82.92 mW at 150 MHz

::

   PASS  mutants      2 of 2 items passed, 3639 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF PASS bfn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The check lines stand in runs/signoff_3.3_*.txt. Mutant 16 is caught by the capture run, and 0, 4, 20 and 22
survive as in 3.2 (runs/mutants.rst, Release 3.3). Every other figure of every configuration equals that of 3.2 on
the same layout (runs/release_3.2.rst, Both outlines), but for the count of excepted endpoints (270 for 208 wide, 264 for 200 tall),
which the new lines raise. That record and the README of 3.2 gave the wide layout's capture hold as +0.113 ns; its
report read +0.0777 ns, as this release's does, and runs/release_3.2.rst is corrected.

Scripts, wide outline, all in make signoff: skew (clk 0.299 ns, worst group 0.299 ns, at slow), hold-buffers (2.88%), utilization, decap-report,
check, check-flow, handoff with its read-back, compare-views (every arc of the 12 views within 0.003 ns of flat
timing), check-chains (16 chains, 409 to 413 registers, 1.0% apart), sim-scan (826 shifts), sim-mbist (good macros,
and buffer1_bank2 faulty named alone), sim-xcheck, shift-activity, check-eco-null (148,252 cells, 477 ports and
46,112 nets equal), compare-release (16 runs alike, rstn left out) and power-breakdown.

Scripts, tall outline, all in make OUTLINE=tall signoff: skew (clk 0.285 ns, worst group 0.202 ns, at slow),
hold-buffers (2.41%), utilization, decap-report, check, check-flow, handoff with its read-back, compare-views (every
arc of the 12 views within 0.004 ns), check-chains (409 to 413 registers, 1.0% apart), sim-scan (826 shifts),
sim-mbist, sim-xcheck, shift-activity, check-eco-null (138,043 cells, 477 ports and 45,436 nets equal),
compare-release (16 runs alike, rstn left out) and power-breakdown.

Figures of both outlines (slow corner for setup, fast for hold), the same as those of release 3.2 on the same
layouts:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Wide
     - Tall
   * - Setup func 133 MHz, func 150 MHz (ns)
     - +1.187, +0.336
     - +1.268, +0.417
   * - Setup shift, capture (ns)
     - +4.326, +5.107
     - +4.196, +4.534
   * - Hold func, shift, capture (ns)
     - +0.122, +0.113, +0.078
     - +0.088, +0.123, +0.123
   * - Power 133 MHz, 150 MHz, shift (mW)
     - 73.65, 82.99, 26.61
     - 73.59, 82.92, 27.24
   * - Static drop func 133, 150, shift
     - 0.50%, 0.57%, 0.17%
     - 0.59%, 0.67%, 0.21%

Release runs
------------

The ``--release`` run of each configuration ran to its end in the same checkout, brought to commit 57798ec (the rows
of runs/signoff.csv that make signoff wrote), each with its own ``--out`` and five threads, the three of an outline
side by side: the wide ones from 00:38 to 01:31 on the layout that make signoff had built. The tall ones ran later, from
03:23 to 04:24, after the machine had been restarted and the work area emptied. For them, ``make OUTLINE=tall
NUM_CORES=8`` built the tall layout again in the same checkout from synthesis to GDS. Its synthesized netlist
(c6eb4b3a...) and final DEF (6515077a...) are the same files, byte for byte, as those that make signoff had signed
off.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Configuration
     - Verdict with --release
     - Figures
   * - signoff/bfn.toml
     - SIGNOFF PASS
     - 30 passed; lock 3 of 3, goals 7 of 7, record 27 of 27, mutants 2 of 2; 53 minutes
   * - signoff/bfn_shift.toml
     - SIGNOFF PASS
     - 30 passed; lock 2 of 2, goals 6 of 6, record 27 of 27, mutants 2 of 2; 49 minutes
   * - signoff/bfn_150.toml
     - SIGNOFF PASS
     - 30 passed; lock 2 of 2, goals 7 of 7, record 27 of 27, mutants 2 of 2; 50 minutes
   * - signoff/bfn_tall.toml
     - SIGNOFF PASS
     - 30 passed; lock 2 of 2, goals 7 of 7, record 27 of 27, mutants 2 of 2; 60 minutes
   * - signoff/bfn_tall_shift.toml
     - SIGNOFF PASS
     - 30 passed; lock 2 of 2, goals 6 of 6, record 27 of 27, mutants 2 of 2; 61 minutes
   * - signoff/bfn_tall_150.toml
     - SIGNOFF PASS
     - 30 passed; lock 2 of 2, goals 7 of 7, record 27 of 27, mutants 2 of 2; 56 minutes

The release checks of signoff/bfn.toml read::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 3168 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS bfn: 30 passed; not applicable: frozen, rebuilt, levels, faults

and of signoff/bfn_tall.toml::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 3583 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS bfn-tall: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each tall run's mutants check read 86.667 % (26 of 30 caught) and control 100 % (20 of 20), as in make signoff.

Not done
--------

The kit's extra DRC rules and a design review of the change were not run for release 3.3.

CI
--

.ci/run ran in a fresh clone of commit c2c4981 (the release's records, no change to what CI runs from 57798ec) with
an empty HOME and passed in 14 minutes 25 seconds, make test-capture-presetn among its steps::

   test-capture-presetn PASS: the access lengths after presetn in capture cycles fail on the copy alone

Correction after release 3.3
----------------------------

The lengths of the Tests section above are one scan cycle short. capture_timed_access set its count to 1 for the
setup cycle, raised penable, and then added one for each scan cycle before reading apb_pready, so the first access
cycle was never counted: it read 16 and 20 where the interface chapter's count (from the setup cycle to the
apb_pready cycle, both counted, as in APB timing) gives 17 and 21, and on the mutant's six accesses after presetn it
read 16 and 20 for accesses of 17 and 21 where 18 and 22 are due. Commit 953bd7b makes the count the number of the scan cycle under way, reads apb_pready in every access cycle,
expects 17 and 21 (18 and 22 after presetn), and gives 17 and 21 in the interface chapter. RTL, constraints and
layouts are unchanged. The runs below used Poppy with four threads on the RTL of 953bd7b.

An edge-level probe (not committed) added this monitor to a copy of the bench and ran ``+test=capture``::

   always @(posedge scan_clk) begin
     probe_sampled = {apb_psel, apb_penable, apb_pready};
     #0.5;
     if (test_mode && scan_slot == 2 && !scan_edge_shift)
       $display("PROBE %0t edge %0d psel %b penable %b pready %b", ...);
   end

At the capture run's first access the slot 2 edges sampled psel 1 and penable 0 at edge 45 (the setup cycle),
psel, penable 1 and pready 0 at edges 46 to 60 (15 wait states) and pready 1 at edge 61: 17 scan cycles, both
counted. At edge 61 psel and penable were already 0: the bench lowers them after the slot 3 edge of the apb_pready
cycle, before the edge that samples apb_pready, in all 431 accesses of the run. The bridge's RESPOND state ignores
them. A second copy that holds them to that edge in capture_timed_access had psel and penable at 1 at the
apb_pready edge of its 20 timed accesses, and its run ended as the bench's does (only the listed miss, H10), so
the lengths and data are the same. The README lists the weakness.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run on the RTL of 953bd7b
     - result
   * - the capture run (``+test=capture``)
     - ``run capture: 22613 clk cycles, 1536 transfers checked, 1 errors``, the listed miss alone
   * - a copy of the bench expecting 16 and 20
     - fails: "register read: APB read of 000 in capture cycles took 17 scan cycles, expected 16", 20 failures
       (the bench stops there)
   * - a copy of the bench expecting 18 and 22
     - fails: "took 17 scan cycles, expected 18", 20 failures
   * - make test-capture-presetn
     - PASS: the copy of the bridge takes 17 scan cycles for 18 four times and 21 for 22 twice (7 errors with
       the listed miss); the RTL gives no length failure (1 error, the listed miss)

A third probe (not committed) cut a read of ID with a presetn pulse of one scan_clk period falling at the start
of its k-th scan cycle, with psel and penable lowered after the pulse, and then timed a read of SCALING (which held
5) set up in the next scan cycle. Counted as in the interface chapter:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cut in scan cycle
     - next read of SCALING
   * - 4
     - answered in its 9th scan cycle with the ID (42464e13)
   * - 5
     - answered in its 18th scan cycle with 5
   * - 6
     - answered in its 8th scan cycle with the ID
   * - 7
     - answered in its 7th scan cycle with the ID

The Tests section's figure (a read of ID cut at its sixth scan cycle, the next read answered after 5 scan cycles)
came from the probe of release 3.3, whose source was not kept; none of the four cuts above gives it, and the plan
and the README now give the figure of cut 6.

.ci/run ran in a fresh clone of commit 953bd7b with an empty HOME and passed in 20 minutes 29 seconds. Its function
sign-off ran the bench on the new count; its mutants check read::

   PASS  mutants      2 of 2 items passed, 876 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

with mutant 16 caught by test=capture and survivors 0, 4, 20 and 22, as in release 3.3. Its make
test-capture-presetn read ``run capture: 22618 clk cycles, 1536 transfers checked, 7 errors`` on the copy,
``... 22613 clk cycles, 1536 transfers checked, 1 errors`` on the RTL, and passed. No layout and no full sign-off
ran for the correction, since neither the RTL nor the layouts changed.
