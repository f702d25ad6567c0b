Runs
====

Every run below was made from the commit named in its row, with the flow's slow-corner timing after global and
detailed placement (ideal clocks, wires estimated from placement, 5% derates, 0.2 ns setup uncertainty, scan flops
in). Hold is not repaired before the clock tree and is left out at placement. Runs named "before" a commit ran on the working
state that the commit then recorded with its next fix. Records of the runs that decided something are in
placement_timing.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 9 9 10 10 9 23

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Overflow
     - DRC
     - Cells
     - Change
   * - S1
     - 24b6ce7
     - synthesis
     -
     -
     -
     -
     - 32,459
     - first full RTL, two butterfly units (one unit: 27,122)
   * - P1
     - before 24b6ce7
     - placement
     - -4.66
     - -136
     - not run
     - not run
     - not recorded
     - drain level select on the control path
   * - P2
     - before b19c94b
     - placement
     - -1.53
     - -53.6
     - not run
     - not run
     - not recorded
     - drain fixed; butterfly partial products worst
   * - P3
     - before 4c6d156
     - placement
     - -1.00
     - -7.1
     - not run
     - not run
     - not recorded
     - synthesis margin 1.2 ns at high effort
   * - P4
     - before 4c6d156
     - placement
     - -0.89
     - -7.1
     - not run
     - not run
     - not recorded
     - memory test data one bit wide, compare registered in each bank port
   * - P5
     - 4c6d156
     - placement
     - -0.29
     - -3.3
     - not run
     - not run
     - 40,471
     - register select decoded from the held address, tag loads registered

The run S1 count decided BUTTERFLY_UNITS = 2, which is nearer the planned 31,000 cells than one unit.

Routed runs
-----------

The routed runs below were made with ``make final`` and read by the whole sign-off run (setup at the slow
corner, hold at the fast corner, all three modes). Their decisions are recorded in layout_closure.rst. Runs R20a
to R21c were read by the flow's own final report and the project's checks alone, with sign-off's electrical check
on R20b.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 10 10 10 10 28

   * - Run
     - Commit
     - Stage
     - Setup (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Result
   * - R1
     - 428b41f
     - sign-off
     - +0.186
     - +0.028
     - 0 short
     - 0
     - SIGNOFF OPEN, mutants open; cell area 764,369 um2, 43,902 placed cells, utilization 62.0%

   * - R2
     - 6f0c446
     - sign-off
     - +0.464
     - +0.018
     - 0 short
     - 0
     - SIGNOFF OPEN, mutants open; weight macros in channel 1, input port buffers; cell area 759,446 um2,
       43,895 placed cells, utilization 61.9%

   * - R3
     - 6c1bdef
     - sign-off
     - +0.393
     - +0.089
     - 0 short
     - 0
     - every check of bfn.toml but the function checks passes (the bench was being extended); hold repaired
       after routing, func hold +0.108 ns; cell area 770,906 um2, 45,471 placed cells, utilization 62.2%;
       runs/hold_closure.rst. The extra DRC rules on this GDS: 0 markers (runs/drc_extra_rules.rst)

   * - R4
     - 008c941
     - release 1.0
     - +0.393
     - +0.089
     - 0 short
     - 0
     - make signoff from a clean checkout: both configurations SIGNOFF OPEN, mutants alone open (24 of 30);
       with --release both SIGNOFF FAIL on mutants; every project script passes; layout identical to R3;
       runs/release_1.0.rst

   * - R5 to R11
     - 1554e7e to 0642d17
     - timing only
     - +0.209 to +0.421
     - +0.014 to +0.139
     - not read
     - not run
     - 1.0 repeated and routed with another seed, and the first 1.1 layouts: spares, revision cells, decap fill,
       reset removal repaired in the flow, and three layouts that were not adopted (a slew miss at a weight macro
       address pin); runs/layout_1.1.rst

   * - R12
     - 4fe9b42
     - release 1.1
     - +0.374
     - +0.066
     - 0 short
     - 0
     - make signoff from a clean checkout: both configurations SIGNOFF OPEN, 29 passed, mutants alone open (24 of
       30); with --release both SIGNOFF FAIL on mutants alone; every project script passes; runs/release_1.1.rst

   * - R13
     - cfc9244 to 1a24fea
     - metal patch
     - +0.374
     - +0.066
     - not read
     - 0
     - the 1.2 patch on the base rebuilt from 4fe9b42 (DEF checksum equal to 1.1's), routed seven ways: plain;
       Metal5 and TopMetal1 capacity cut; global route held to Metal2-Metal3 or Metal2-Metal4; patch nets first
       without timing; top layer lowered (stopped, no pin access); blockages over the patch (thousands of
       violations); every other net held, adopted. All that routed used Metal4 and Metal5; doc/plan.rst, Layers

   * - R14
     - 1a24fea
     - release 1.2
     - +0.374
     - +0.066
     - not read
     - 0
     - make signoff from a clean checkout: both configurations SIGNOFF OPEN, mutants alone open (24 of 30); with
       --release both SIGNOFF FAIL on mutants alone; every project script passes; runs/release_1.2.rst

   * - R15
     - before f14753e to 85d7e16
     - trial layouts at 6.667 ns
     - +0.567 (150 MHz)
     - +0.041
     - 0 short
     - not run
     - trials of the 2.0 flow, routed ones timed by ``--only slack,electrical,clocks``: the RTL of 1.2 with the
       flow's synthesis constraints (placed -1.512 ns; routed, slack passed at 150 MHz and electrical failed on two
       BIST address pins at 0.741 ns against 0.595); the memory test on the BIST pins with functional synthesis
       constraints (placed -0.625 ns, not routed); and that routed with slew repaired after hold, which passed
       slack, electrical and clocks at 150 MHz (setup +0.567 ns) and at 133 MHz (func +1.418 ns, shift +4.441 ns,
       capture +5.162 ns) and was adopted; runs/paths_150.rst

   * - R16
     - 9819076
     - release 2.0
     - +1.418 (133 MHz), +0.567 (150 MHz)
     - +0.041
     - 0 short
     - 0
     - make signoff from a clean checkout: bfn, bfn_shift and bfn_150 SIGNOFF OPEN, 29 passed each, mutants alone
       open (24 of 30); every project script passes; extra DRC rules 0 markers; bfn_150 --release SIGNOFF FAIL on
       mutants alone, those of bfn and bfn_shift not finished; cell area 780,381 um2, 44,368 placed cells, utilization 62.5%;
       runs/release_2.0.rst
   * - R17
     - before d4f2a4c to 84eb584
     - layout patches of 2.1
     - +0.318 (150 MHz)
     - +0.041
     - no new overflow
     - 0
     - trial patches on the routed layout of 2.0, each in about 30 s: cones by structure alone (24,134 cells, not
       used); uniform patterns (missed two registers); the first RTL (setup -4.6 ns at 6.667 ns, a port choice 24
       gates deep, rewritten as a balanced priority and choices made side by side, then +0.19 ns); two cells of 2.0
       moved by repair's legalization (locked since); the receiver's order fixed (84eb584, 716 cells added, recorded
       in runs/signoff.csv); runs/release_2.1.rst
   * - R18
     - e3a5af8
     - layout patch of 2.1
     - +0.346 (150 MHz)
     - +0.042
     - no new overflow
     - 0
     - the clock leaf buffer beside the nearest leaves: make skew 0.674 ns (failed) to 0.188 ns; 694 cells added,
       243 removed, none of 2.0 moved or resized; every project script but the hand-off passes on it
   * - R19
     - 41e183e
     - release 2.1
     - +1.197 (133 MHz), +0.346 (150 MHz)
     - +0.042
     - no new overflow
     - 0
     - make signoff from a clean checkout (2.0 rebuilt to its signed-off DEF, then the patch): bfn_eco,
       bfn_eco_shift and bfn_eco_150 SIGNOFF OPEN, 30 passed each, mutants alone open (25 of 30), frozen and the
       ECO's goals passed; every project script passes; --release of all three SIGNOFF FAIL on mutants alone, 30 passed; extra DRC rules 0 markers in 862 rules; runs/release_2.1.rst
   * - R20a
     - 4820d0c
     - final (flow report)
     - +0.584 (150 MHz)
     - +0.133
     - not read
     - 0
     - RTL of 2.1 in the sources, the tree as in 2.0: 38 clock gates' test enables behind synthesis and repair
       cells, a repair buf_8 above the tree, worst slew on the enable 0.892 ns; not signed off;
       runs/scan_enable_tree.rst
   * - R20b
     - 859da3b
     - final (flow report)
     - +0.536 (150 MHz)
     - +0.127
     - not read
     - 0
     - every test enable on a leaf of the designed tree, 817, 103, 13, 2 and 1 buffers, worst slew 0.845 ns, clock
       gates' capture setup +5.535 ns; sign-off electrical alone, 28 of 28 passed; runs/scan_enable_tree.rst
   * - R21a
     - before b85dab7
     - ECO with no patch on R20b
     - not read
     - not read
     - not read
     - not read
     - repair put 29 buffers on the base, fill and 57 nets redone: check-eco-null FAIL, 255 cells and 98 nets;
       runs/eco_null.rst
   * - R21b
     - 151ce41
     - ECO with no patch on R20b
     - as R20b
     - as R20b
     - as R20b
     - as R20b
     - check-eco-null PASS, the final DEF byte for byte that of the base; runs/eco_null.rst
   * - R21c
     - before b85dab7, with a trial patch
     - ECO on R20b
     - +0.519 (150 MHz)
     - +0.110
     - not read
     - 0
     - trial patch, not committed: 27 cells copied, 1 repair buffer, no cell of the base moved or resized, 53 nets
       routed again; runs/eco_null.rst
   * - R22
     - 01a4962
     - power recovery on the layout of 4820d0c
     - +1.154
     - +0.063
     - not read
     - 0
     - 3,044 cells sized down; sign-off electrical FAIL, 190 slew misses at macro pins; runs/power_recovery.rst
   * - R23a
     - 4890cde
     - sign-off slack, electrical and power
     - +1.327
     - +0.048
     - not read
     - 0
     - base of R23b, release 3.0 RTL: PASS; 73.73 mW; cell area 787,698 um2; runs/power_recovery.rst
   * - R23b
     - 4aba87b
     - power recovery on R23a, sign-off slack, electrical and power
     - +1.188
     - +0.048
     - not read
     - 0
     - 1,803 cells resized, hold at fast unchanged in every mode: PASS; 73.52 mW; cell area 782,485 um2;
       runs/power_recovery.rst

   * - R24
     - before 395bd2a
     - sign-off power on the first layout of the 3.0 RTL
     - not read
     - not read
     - not read
     - 0
     - clock gates, stage-3 write-back and tied port A data in; placed -1.414 ns at 6.667 ns before the answer select
       and the drain's map copy; 75.29 mW (goal 75.6); runs/power_2.1.rst, doc/plan.rst (Release 3.0)
   * - R25
     - 2cc1846
     - placement and sign-off power, slack, electrical, clocks
     - +1.327 (133 MHz)
     - +0.048
     - not read
     - 0
     - setup repair at placement: +0.381 ns at 6.667 ns before the tree; 73.73 mW; full sign-off of the same layout
       28 passed, mutants (pending row left) and record (2.1's figures) failed
   * - R26
     - 180e8ca
     - rebalanced scan groups, power recovery
     - +1.185 (133 MHz)
     - +0.077
     - not read
     - 0
     - chains 409 to 412 (0.7%) where R25 read 404 to 423 (4.5%); the recovery's swap moved four rotated cells onto
       their neighbours until each resized cell was put back at its own corner; 72.42 mW; electrical FAIL, one BIST
       address pin 0.4957 ns at typical (0.476), the same on the base layout
   * - R27
     - 7703c6d
     - route repair with a buffer beside a macro pin left over its limit
     - +1.185 (133 MHz)
     - +0.077
     - not read
     - 0
     - slack and electrical PASS; final DEF SHA-256 6377a11e..., the one that make signoff of 518661e rebuilt in a
       clean checkout

   * - R28
     - 518661e
     - release 3.0
     - +1.185 (133 MHz), +0.334 (150 MHz)
     - +0.077
     - not read
     - 0
     - make signoff SIGNOFF_OPTIONS=--record from a clean checkout: bfn, bfn_shift and bfn_150 SIGNOFF PASS, 28
       passed each; 72.42 mW at 133 MHz (goal 75.6), 81.61 mW at 150 MHz, 26.43 mW in shift; every project script
       passes; runs/release_3.0.rst

   * - R29a
     - before a830daa
     - tall outline, first layout
     - +0.298 (150 MHz)
     - -0.007 (capture)
     - 0 (7,501 over the adjusted capacity)
     - 0
     - soft blockages in the gap between the bank columns, pins placed freely; 2.1% of the die over 100% at global
       route, at the crossing between channels 2 and 3; removal of rst_n at the core reset synchronizer in capture
   * - R29b
     - before a830daa
     - tall outline, rows removed from the gap
     - +0.302 (150 MHz)
     - +0.024 (capture)
     - 0 (3,040)
     - 0
     - no rails or via stacks in the gap; 0.2% of the die over 100%
   * - R29c
     - before a830daa
     - tall outline, pins in the order of 3.0
     - +0.041 (150 MHz)
     - -0.137 (capture)
     - 0 (6,846)
     - 0
     - the wide outline's pin order and layers on every edge; worst setup in the configuration's level table; the
       capture removal at the core reset synchronizer, clocked by group 3, which the flow timed against group 0 alone
   * - R29d
     - a830daa
     - tall outline, removal against every group, recovery puts back moved cells
     - +0.061 (150 MHz), +0.912 (133 MHz)
     - +0.029 (capture)
     - 0 (6,988)
     - 0
     - the recovery had moved 16 cells that it did not resize, two onto resized cells put back (a placement check
       stopped the stage); worst setup on a bank read whose register stood 0.7 mm from the pin
   * - R29e
     - 4c9450e
     - tall outline, read-data registers at the pin edges
     - +0.326 (150 MHz), +1.177 (133 MHz)
     - +0.050 (capture), +0.087 (func)
     - 0 (4,506)
     - 0
     - 832 registers put at their macros' pins after global placement; placed +0.558 ns at 6.667 ns before the tree;
       0.3% of the die over 100%; final DEF SHA-256 cfd83b66..., the same in the project's build and in the clean
       checkout of make signoff

   * - R30
     - 4c9450e
     - release 3.1, tall outline
     - +1.283 (133 MHz), +0.432 (150 MHz)
     - +0.097 (func), +0.052 (capture)
     - 0 (4,506)
     - 0
     - make signoff OUTLINE=tall SIGNOFF_OPTIONS=--record from a clean checkout: bfn_tall, bfn_tall_shift and
       bfn_tall_150 SIGNOFF PASS, 29 passed each; 73.27 mW at 133 MHz (goal 75.6), 82.56 mW at 150 MHz, 27.53 mW in
       shift; every project script passes; the --release runs at dde8d01 SIGNOFF PASS, 30 passed each;
       runs/release_3.1.rst

   * - R31a
     - before a21e7f7
     - RTL of 97a3274, both outlines, one hold round after routing
     - +0.166 wide, +0.171 tall (150 MHz)
     - wide +0.082 (func), +0.011 (shift, capture); tall -0.141 (func)
     - not read
     - 0
     - the flow's own figures after the power recovery; the tall layout left buffer2_bank2's B_DIN[22] at -0.142 ns
       after routing, where the hold repair's estimate had read +0.124 ns
   * - R31b
     - before a21e7f7
     - tall, one more hold round
     - not read
     - -0.101 (func)
     -
     - 0
     - the round mended B_DIN[22], and B_DIN[20] read -0.101 ns after its rerouting
   * - R31c
     - a21e7f7
     - both outlines, up to three more hold rounds
     - +0.524 tall (150 MHz)
     - tall +0.129 (func), +0.045 (shift, capture)
     - not read
     - 0
     - tall rounds from -0.142, -0.101 and -0.076 ns to +0.124 ns; the wide layout took none; sign-off's crossing
       check on the wide layout failed twice (stage_0 fed two registers besides stage_1, and rst_n reached 43 test bus
       copies' D pins in func)
   * - R31d
     - aacde44
     - core reset assertion stage on stage_1, both outlines
     - +0.294 wide, +0.265 tall (150 MHz)
     - wide +0.106 (func), +0.005 (shift), -0.007 (capture); tall +0.011 (func)
     - not read
     - 0
     - capture from the APB bridge's write_data[9] on group 3 to access_data[9] on group 0, which the flow's
       constraints did not time
   * - R31e
     - before 799d12d
     - capture clocks in the flow's constraints
     - +0.313 wide, +0.225 tall (150 MHz)
     - wide -0.013 (shift, capture); tall +0.010 (func)
     - not read
     - 0
     - the capture paths between groups mended; apb_paddr[6] to the bridge's address[4] now worst, which sign-off's
       slack check read at -0.0079 ns in shift and capture
   * - R31f
     - before 799d12d
     - the scan modes' port delays in the flow's constraints
     - +0.310 wide, -0.039 tall (150 MHz)
     - wide +0.132 (func), +0.110 (shift), +0.078 (capture); tall +0.096 (func)
     - not read
     - 0
     - the tall layout's worst setup at 6.667 ns on a butterfly path with two nets of 0.17 and 0.19 pF that cross a
       row of banks from placement (-0.051 ns before the power recovery)
   * - R31g
     - before 799d12d
     - tall, one setup round after routing aimed at 0
     - +0.015 tall (150 MHz)
     - +0.095 (func)
     - not read
     - 0
     - the round resized two cells on the one endpoint below zero
   * - R31h
     - 799d12d
     - tall, the setup round aimed at the routed setup margin
     - +0.325 tall (150 MHz)
     - +0.096 (func), +0.105 (shift, capture)
     - not read
     - 0
     - 120 buffers and 40 cells resized on 10 endpoints

   * - R32
     - 299f017
     - release 3.2, wide outline
     - +1.187 (133 MHz), +0.336 (150 MHz)
     - +0.122 (func), +0.113 (shift), +0.078 (capture)
     - not read
     - 0
     - make signoff SIGNOFF_OPTIONS=--record in a clean checkout: bfn, bfn_shift and bfn_150 SIGNOFF OPEN, 28 passed
       each, mutants open (25 of 30); 73.65 mW at 133 MHz, 82.99 mW at 150 MHz, 26.61 mW in shift; compare-views
       fails on a hold arc from scan_in[12] against pclk; final DEF SHA-256 e97eb8d8...; runs/release_3.2.rst
   * - R33
     - 299f017
     - release 3.2, tall outline
     - +1.268 (133 MHz), +0.417 (150 MHz)
     - +0.088 (func), +0.123 (shift, capture)
     - not read
     - 0
     - make OUTLINE=tall signoff SIGNOFF_OPTIONS=--record in the same checkout: bfn_tall, bfn_tall_shift and
       bfn_tall_150 SIGNOFF OPEN, 28 passed each, mutants open; 73.59 mW at 133 MHz, 82.92 mW at 150 MHz, 27.24 mW
       in shift; every project script passes; final DEF SHA-256 6515077a...
   * - R34a
     - before 9d1a668
     - wide, the scan ports' minimum against pclk in the flow's constraints too
     - +1.245 (133 MHz, sign-off), +0.316 (150 MHz, flow)
     - +0.097 (sign-off, 133 MHz)
     - not read
     - 0
     - a new placement from the floorplan on (synthesis netlist unchanged); cell area 792,935 um2 (3.2: 782,926),
       flow power estimate 107 mW (102); signoff run bfn.toml --only timing,power: 74.24 mW; not taken
   * - R34b
     - before 9d1a668
     - tall, the same constraints
     - +1.270 (133 MHz, sign-off), +0.162 (150 MHz, flow)
     - +0.071 (sign-off, 133 MHz)
     - not read
     - 0
     - cell area 790,844 um2 (3.2: 781,041), 74.42 mW; signoff run bfn_tall.toml --only timing,power fails
       electrical: buffer1_bank2 A_MEN 0.390 ns of slew at the fast corner (at most 0.38); not taken
   * - R35
     - 99da69a
     - release 3.3, wide outline (the layout of R32)
     - +1.187 (133 MHz), +0.336 (150 MHz)
     - +0.122 (func), +0.113 (shift), +0.078 (capture)
     - not read
     - 0
     - make signoff SIGNOFF_OPTIONS=--record in a clean checkout: bfn, bfn_shift and bfn_150 SIGNOFF PASS, 29 passed
       each, mutants 26 of 30; every project script passes, compare-views among them; final DEF SHA-256
       e97eb8d8..., that of R32; runs/release_3.3.rst
   * - R36
     - 99da69a
     - release 3.3, tall outline (the layout of R33)
     - +1.268 (133 MHz), +0.417 (150 MHz)
     - +0.088 (func), +0.123 (shift, capture)
     - not read
     - 0
     - make OUTLINE=tall signoff SIGNOFF_OPTIONS=--record in the same checkout: bfn_tall, bfn_tall_shift and
       bfn_tall_150 SIGNOFF PASS, 29 passed each; every project script passes; final DEF SHA-256 6515077a..., that
       of R33

Overflow counts global-route edges short of real tracks; against the kit's adjusted capacity the global route
ends about 1,700 tracks over in R1, beside weight_mem1, and 77 in R2, and detailed routing ends clean.


Function runs
-------------

The mutant runs below were made with ``signoff run signoff/bfn.toml --only mutants``, on the RTL frozen since
commit 9283b1f and the testbench of commit 008c941. Their survivors and the checks added for them are recorded in
mutants.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Verdict
   * - M1
     - default
     - 24 of 30
     - 19 of 20
     - OPEN, in signoff/pending
   * - M2
     - ``--seed 1``
     - 26 of 30
     - 18 of 20
     - PASS
   * - M3
     - ``--seed 2``
     - 26 of 30
     - 18 of 20
     - PASS
   * - M4
     - default, patience 20
     - 24 of 30
     - 19 of 20
     - OPEN; the proofs' CPU limit stays at 20 s (mutants.rst)
   * - M5
     - default, RTL of release 1.1
     - 24 of 30
     - 19 of 20
     - OPEN, the same draw and survivors as M1
   * - M6
     - default, seed 1 and seed 2, RTL and testbench of release 1.2
     - 24, 26 and 26 of 30
     - 19, 18 and 18 of 20
     - OPEN, PASS, PASS, the same draws and survivors as M1 to M3 (mutants.rst, Release 1.2 RTL)
   * - M7
     - default, RTL of release 2.0, in the three sign-off runs of the release
     - 24 of 30
     - 19 of 20
     - OPEN, a new draw with one new survivor in sram_2p (mutants.rst, Release 2.0 RTL)
   * - M8
     - default, patched RTL and bench of release 2.1, in the three sign-off runs of the release
     - 25 of 30
     - 19 of 20
     - OPEN, the survivors of M7 less the sram_2p one, which the capture run now catches (mutants.rst, Release 2.1
       RTL)
   * - M9
     - default, RTL of release 3.0 (08a02ef, and 180e8ca after the scan groups moved), in ``--only mutants`` runs of
       bfn and bfn_150 and in the three sign-off runs of the release
     - 26 of 30
     - 20 of 20
     - PASS; survivors 0, 3, 19 and 21, of which 21 proves equivalent after 288 s (mutants.rst, Release 3.0 RTL)
