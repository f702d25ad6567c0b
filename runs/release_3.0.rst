Release 3.0
===========

Release 3.0 is a new layout of the function of release 2.1 that draws 72.42 mW in the workload at 133 MHz, 13.9%
below the 84.07 mW of 2.1 and under the goal of 75.6 mW. The RTL adds clock gates where registers loaded every
cycle to no purpose, writes back in the transform's last stage only the beams that the map sends, and ties the data
inputs of the buffer macros' read ports. The floorplan, pins, taps, layers and macros are those of 2.0 and 2.1,
and every cell and wire is new. The plan's chapter Release 3.0 gives the changes, and the design review's section
Release 3.0 the cases worked through them.

.. image:: ../doc/images/bfn_routed.png
   :width: 480

The routed layout of release 3.0 (``make picture-routed``).

Sign-off
--------

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean checkout of commit 518661e with an empty build/, from
17:30 to 19:01 (90.5 minutes), at NUM_CORES 8, and ended ``SIGNED OFF: every configuration passes and every script
passes``. It built the layout from synthesis to GDS with the power-recovery stage (final DEF SHA-256 6377a11e...,
the same as the working build of the same files), ran signoff/bfn.toml, signoff/bfn_shift.toml and
signoff/bfn_150.toml side by side with five threads each, and then every script of the project on the final
layout. The option wrote the runs' figures into runs/signoff.csv, which commit eca1e6f holds, and against which the
release runs compared theirs.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Configuration
     - Verdict
     - Checks
   * - signoff/bfn.toml
     - SIGNOFF PASS
     - 28 passed; goals 7 of 7, power_mw 72.415 (at most 75.6); mutants 26 of 30, control 20 of 20
   * - signoff/bfn_shift.toml
     - SIGNOFF PASS
     - 28 passed; goals 6 of 6; shift power 26.43 mW
   * - signoff/bfn_150.toml
     - SIGNOFF PASS
     - 28 passed; goals 7 of 7, period 6.667 ns; 81.61 mW at 150 MHz

In that checkout the lock check had nothing to compare, since no locked copy lies beside it, and it reads N/A with
record, frozen, rebuilt, levels and faults. The release runs below ran in the project's own checkout, where the
lock is compared. Every script passed: skew, hold-buffers, utilization, decap-report, check (floorplan and the scan
enable tree), check-flow, handoff with its read-back, compare-views (every arc of the 12 timing views within
0.003 ns of flat timing), check-chains, sim-scan (16 chains, 824 shifts), sim-mbist (good macros, and
buffer1_bank2 faulty named alone), sim-xcheck, shift-activity, check-eco-null, compare-release and
power-breakdown. The check lines stand in runs/signoff_3.0_bfn.txt, runs/signoff_3.0_bfn_shift.txt and
runs/signoff_3.0_bfn_150.txt, and the runs took 4,270 s, 4,396 s and 4,512 s.

The ``--release`` run of each configuration ran to its end in the project's own checkout at commit eca1e6f, on
the same layout (its build/ holds the same synthesized netlist and final DEF, by SHA-256), each with its own
``--out`` and five threads, the three side by side from 18:52. Each ended SIGNOFF PASS with 30 checks passed, the
lock check and the record check against the rows that make signoff wrote among them:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Configuration
     - Verdict with --release
     - Figures
   * - signoff/bfn.toml
     - SIGNOFF PASS
     - 30 passed; lock 3 of 3, goals 7 of 7, record 27 of 27, mutants 2 of 2; 1:12:30
   * - signoff/bfn_shift.toml
     - SIGNOFF PASS
     - 30 passed; lock 2 of 2, goals 6 of 6, record 27 of 27, mutants 2 of 2; 1:12:16
   * - signoff/bfn_150.toml
     - SIGNOFF PASS
     - 30 passed; lock 2 of 2, goals 7 of 7, record 27 of 27, mutants 2 of 2; 1:14:22

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 4344 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS bfn: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules ran on the release GDS in the same checkout once the release runs of bfn and bfn_shift
had ended, with a copy of signoff/bfn.toml in which ``extra_rules = true`` and the name is bfn-extra. The check passed with no marker in 862 rules, in
1,870 s on four cores (runs/drc_extra_rules.rst, Release 3.0).

Power
-----

The breakdown of step 1 (runs/power_2.1.rst) and that of release 3.0 (runs/power_3.0.txt, written by make
power-breakdown in make signoff) come from the same script (flow/power_breakdown.py) on the sign-off run of each
release's 133 MHz configuration, with the same bench window of 7,169 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Group
     - 2.1 (mW)
     - 3.0 (mW)
     - Change
   * - clock network
     - 12.386
     - 9.786
     - -2.600
   * - register clock pins
     - 20.765
     - 15.145
     - -5.620
   * - registers, the rest
     - 16.263
     - 16.160
     - -0.103
   * - combinational logic
     - 13.793
     - 13.207
     - -0.586
   * - macros
     - 20.858
     - 18.117
     - -2.741
   * - total
     - 84.065
     - 72.415
     - -11.650

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - Unit
     - 2.1 (mW)
     - 3.0 (mW)
     - Change
     - Change that saved it
   * - bank ports
     - 10.509
     - 7.540
     - -2.969
     - P1 to P3: read data and address gated; clock pins 5.682 to 2.097 mW
   * - buffer macros
     - 18.509
     - 15.447
     - -3.062
     - P6: writes 5,106 to 4,601 a frame, port B 9.274 to 7.529 mW; tied port A data inputs, the rest 2.411 to
       1.416 mW
   * - clock tree
     - 12.248
     - 9.496
     - -2.752
     - P8: leaves below the new gates, and the tree of the new layout
   * - drain
     - 3.388
     - 2.391
     - -0.997
     - P4: datapath gated (enabled 43% of cycles)
   * - configuration
     - 1.269
     - 0.449
     - -0.820
     - P5: access, answer and counters gated
   * - memory test
     - 0.573
     - 0.049
     - -0.524
     - controller and test bus copies gated
   * - weight unit
     - 8.643
     - 8.202
     - -0.441
     - the idle macro's read data gated
   * - butterflies
     - 16.619
     - 16.400
     - -0.219
     - none; the new layout and the recovery
   * - engine control
     - 7.517
     - 7.646
     - +0.129
     - the stage-3 masks (32 registers)
   * - weight macros
     - 3.505
     - 3.501
     - -0.004
     - none
   * - receiver, buffer control, scan clocks, resets, spares, ports, fill
     - 1.287
     - 1.293
     - +0.006
     -

The power-recovery stage (P10) is measured by sign-off's power run of the layout before it, the base variant of the
same build (``signoff run signoff/bfn.toml -D variant=base --only power``): 72.955 mW against 72.415 mW after it,
a saving of 0.540 mW, most of it in combinational cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (typical corner)
     - 2.1
     - 3.0
     - Limit
   * - Power, func at 133 MHz
     - 84.06 mW
     - 72.42 mW
     - goal 75.6 mW
   * - Power, func at 150 MHz
     - 94.73 mW
     - 81.61 mW
     -
   * - Power, shift
     - 27.13 mW
     - 26.43 mW
     -
   * - Static drop, func at 133 MHz
     - 6.60 mV (0.55%)
     - 6.50 mV (0.54%)
     - 1.6%
   * - Static drop, func at 150 MHz
     - 7.44 mV (0.62%)
     - 7.33 mV (0.61%)
     - 1.6%
   * - Static drop, shift
     - 2.14 mV (0.18%)
     - 2.49 mV (0.21%)
     - 1.6%

Timing
------

Slack in ns from the sign-off runs, setup at the slow, typical and fast corners with recovery, hold at the fast,
typical and slow corners with removal. The 2.1 figures are those of its release record.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Mode
     - 2.1 setup / hold
     - 3.0 setup / hold
   * - func, 133 MHz
     - +1.197/+2.384/+2.832 / +0.118/+0.212/+0.299
     - +1.185/+2.211/+2.736 / +0.077/+0.188/+0.321
   * - func, 150 MHz
     - +0.346/+1.533/+1.981 / +0.118/+0.212/+0.299
     - +0.334/+1.360/+1.885 / +0.077/+0.188/+0.321
   * - shift
     - +3.907/+6.277/+7.619 / +0.134/+0.235/+0.403
     - +4.071/+6.405/+7.734 / +0.131/+0.234/+0.382
   * - capture
     - +4.065/+6.349/+7.620 / +0.042/+0.089/+0.172
     - +5.145/+6.917/+7.908 / +0.107/+0.169/+0.293

The worst setup at 150 MHz is a macro read (buffer1_bank0 A_DOUT into its bank port's read data), and sign-off's
timing includes the clock gates' enables. The worst functional hold is +0.077 ns. Placed timing, before the clock
tree, at 6.667 ns at the slow corner with scan, clock gates, 5% derates and 0.2 ns of uncertainty, reads +0.355 ns
for clk and 0 failing endpoints (``make timing``), where release 2.0 read -0.625 ns (9.4% of the period). A trial
layout of the 3.0 RTL without the placement repair and before the answer select and map copy read -1.414 ns.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.1
     - 3.0
   * - Synthesized cells (sign-off's count)
     - 32,122
     - 32,407
   * - Synthesized area at 6.667 ns (synthesis report)
     - 1,816,144 um2
     - 1,823,879 um2
   * - Starting utilization (make utilization)
     - 55.8% (that of 2.0)
     - 55.9% (569,890 um2 of cells, 1,254,176 um2 of macros)
   * - Placed cells, routed utilization
     - 44,819, 62.7%
     - 44,347, 62.4%
   * - Registers at synthesis
     - 6,496
     - 6,575
   * - Clock gates
     - 46
     - 95
   * - Hold buffers
     - 2.77% of cell area
     - 2.61%
   * - Skew at slow (make skew)
     - clk 0.188, groups 0.148 to 0.217 ns
     - clk 0.293, groups 0.148 to 0.265 ns
   * - Chains
     - 403 to 410 (1.7%)
     - 409 to 412 (0.7%), groups 1,639/1,640/1,645/1,648
   * - Decoupling
     - 2.84 nF
     - 2.86 nF

The scan enable reaches all 6,663 test enables (91 clock gates and 6,572 scan flops) through the designed tree
alone, and the RTL ties the test enables of the scan clock generator's 4 gates: 833, 105, 14, 2 and 1 buffers from the leaves up, with no
synthesis cell on it. Its worst slew is 0.926 ns at the slow corner, on a net of the third level, against a limit
of 2.5 ns, and 0.743 ns at a leaf (make scan-enable-report).

The power-recovery stage (``make recover``, runs/power_recovery.rst) sized down 2,853 cells of the routed layout
with the timer's power recovery, put back the 5 that it had made wider, sized back 15 more after routing for
setup, and routed their nets again, which leaves 2,833 cells smaller. Its own report, with a fixed activity of 0.1 at the inputs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Setup at 6.667 ns, slow
     - +0.439 ns
     - +0.324 ns
   * - Setup at 7.518 ns, slow
     - +1.290 ns
     - +1.175 ns
   * - Hold at fast, func / shift / capture
     - +0.089 / +0.110 / +0.102 ns
     - +0.089 / +0.109 / +0.104 ns
   * - Cell area
     - 784,926 um2
     - 775,404 um2
   * - Power at typical, 0.1 activity
     - 98.4 mW
     - 96.2 mW
   * - Router violations
     - 0
     - 0

The route repair after routing left one BIST address pin (buffer1_bank2 B_BIST_ADDR[3]) 0.01 ns over its limit
at the fast corner after two rounds, which sign-off read as 0.4959 ns against 0.476 at the typical corner. A
buffer beside the pin now mends such a pin in a third round, and the final layout has no slew or load violation.

Review and mutants
------------------

The review of the chapter (design review, rows J1 to J19) found every functional case to hold. Its one medium row,
J13, asked for the utilization budget, which the plan now gives. The low rows were answered in the plan (figures,
stage tags, the gates' clocks, the map copy's load, the recovery's scope) and by make compare-release, which runs
every bench run on the RTL of 2.1 and of 3.0 and finds the outputs alike in all 17 (J17). J15 rests on sign-off's
timing of the gates' enables at 150 MHz, which passed.

The mutants check of the 3.0 RTL catches 26 of 30 (bar 26) and 20 of 20 in control logic (bar 14), so no item is
pending. Of the four survivors, the longer proof shows 21 equivalent after 288 s, which the check's CPU limit of
20 s cannot reach, and leaves 0, 3 and 19 undecided with no counterexample (runs/mutants.rst, Release 3.0 RTL). The
draw meets its bar without 21, so no 'tool:' row is needed.

Not run or not checked
----------------------

- The clean checkout of make signoff lay outside the folder that holds the lock, so its lock check read N/A; the
  release runs compared the lock.
- Shift and capture power were not broken down by unit.
- Density, dynamic drop and ATPG, as for the earlier releases.
- The capture run's four-state miss (design review, H10) stays under the project's simulator.
