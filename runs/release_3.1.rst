Release 3.1
===========

Release 3.1 adds a second layout of the block, in a tall outline of 1,582 by 2,110 um (3:4), for the chip's second
floorplan. It is built from the RTL and synthesis of release 3.0, so both layouts carry one function, one register
map and the ID 0x4246_4E13. ``make OUTLINE=tall`` selects it and builds it in build_tall/. The wide layout of 3.0
stays the default and rebuilds unchanged. The plan's chapter Release 3.1 gives the floorplan and the figures that
chose it, and the design review's section Release 3.1 the cases worked through it.

.. list-table::
   :widths: 50 50

   * - .. image:: ../doc/images/bfn_routed.png
          :width: 340
     - .. image:: ../doc/images/bfn_tall_routed.png
          :width: 255
   * - Wide outline (release 3.0), 2,110 x 1,582 um
     - Tall outline (release 3.1), 1,582 x 2,110 um

Both pictures come from ``make picture-routed`` and ``make OUTLINE=tall picture-routed``.

Sign-off
--------

``make signoff OUTLINE=tall SIGNOFF_OPTIONS=--record`` ran on a clean checkout of commit 4c9450e inside the project's
workspace, with an empty build_tall/, at NUM_CORES 8, from 22:29 to 23:27 (57 minutes), and ended ``SIGNED OFF:
every configuration passes and every script passes``. It built the layout from synthesis to GDS with the
power-recovery stage (final DEF SHA-256 cfd83b66..., the same as the project's own build of the same files), ran
signoff/bfn_tall.toml, bfn_tall_shift.toml and bfn_tall_150.toml side by side with five threads each, and then every
script of the project on the final layout. The option wrote the runs' figures into runs/signoff.csv, which commit
dde8d01 holds. Three earlier runs of make signoff on the tall outline did not finish. On a830daa every check of
bfn_tall failed at once, since the configuration had taken its own name in place of the weight macro's (fixed in
7aceff7). The run on 7aceff7 was stopped for the layout of 4c9450e, whose read-data registers stand at the pin
edges. The first run on 4c9450e was stopped after its 150 MHz configuration was killed for want of memory, while
the kit's extra DRC rules ran beside it, and was started again alone.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Configuration
     - Verdict
     - Checks
   * - signoff/bfn_tall.toml
     - SIGNOFF PASS
     - 29 passed, lock among them; goals 7 of 7, power_mw 73.27 (at most 75.6); mutants 26 of 30, control 20 of 20
   * - signoff/bfn_tall_shift.toml
     - SIGNOFF PASS
     - 29 passed; goals 6 of 6; shift power 27.53 mW
   * - signoff/bfn_tall_150.toml
     - SIGNOFF PASS
     - 29 passed; goals 7 of 7, period 6.667 ns; 82.56 mW at 150 MHz

Every script passed: skew, hold-buffers, utilization, decap-report, check (floorplan with the tall outline's pin
order and gap, and the scan enable tree), check-flow, handoff with its read-back, compare-views (every arc of the 12
timing views within 0.003 ns of flat timing), check-chains, sim-scan (16 chains, 824 shifts), sim-mbist (good
macros, and buffer1_bank2 faulty named alone), sim-xcheck, shift-activity, check-eco-null (137,318 cells, 477 ports
and 45,102 nets equal), compare-release (17 of 17 bench runs alike with the RTL of 2.1) and power-breakdown. The
check lines stand in runs/signoff_3.1_bfn_tall.txt, runs/signoff_3.1_bfn_tall_shift.txt and
runs/signoff_3.1_bfn_tall_150.txt, and the power breakdown in runs/power_3.1_tall.txt.

The ``--release`` run of each configuration ran to its end in the same checkout, brought to commit dde8d01 (the
rows of runs/signoff.csv that make signoff wrote), on the same layout, each with its own ``--out`` and five
threads, the three side by side from 23:31. Each ended SIGNOFF PASS with 30 checks passed, the lock check and the
record check against those rows among them:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Configuration
     - Verdict with --release
     - Figures
   * - signoff/bfn_tall.toml
     - SIGNOFF PASS
     - 30 passed; lock 2 of 2, goals 7 of 7, record 27 of 27, mutants 2 of 2; 44:56
   * - signoff/bfn_tall_shift.toml
     - SIGNOFF PASS
     - 30 passed; lock 2 of 2, goals 6 of 6, record 27 of 27, mutants 2 of 2; 45:05
   * - signoff/bfn_tall_150.toml
     - SIGNOFF PASS
     - 30 passed; lock 2 of 2, goals 7 of 7, record 27 of 27, mutants 2 of 2; 46:49

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2692 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS bfn-tall: 30 passed; not applicable: frozen, rebuilt, levels, faults

In every run of either outline, sign-off's equivalence check notes that 411 of its 24,074 compare points, partial
products of the butterflies, rest on 20,000 random cycles rather than a proof, and passes. The project's own
equivalence run on the placed netlist (make equivalence, in CI) ends EQUIVALENT.

Both outlines side by side
--------------------------

The sign-off figures below come from the report of each outline's make signoff: release 3.0 (clean checkout of
518661e) for the wide outline and release 3.1 (clean checkout of 4c9450e) for the tall one.
flow/outline_figures.py writes the table (runs/outlines_3.1.txt). Sign-off measures the core as the extent of the
cell rows. The tall layout has no rows in the gap between the bank columns, and the lowest and highest rows of banks
leave none beside them, so its core reads 1,803 um high and its utilization 72.2%. Over the floorplan's core both
layouts stand at 62.4%.

.. include:: outlines_3.1.txt

The flow's own figures of the two layouts, from their logs and the project's scripts on the final layouts:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Wide (4:3)
     - Tall (3:4)
   * - Core of the floorplan (um)
     - 2,089.92 x 1,557.36
     - 1,561.92 x 2,086.56
   * - Starting and routed utilization (make utilization)
     - 55.9%, 62.4%
     - 55.9%, 62.4%
   * - Global route: wire length, overflow over the adjusted capacity, share of the die over 100%
     - 4.34 m, 148 tracks, 0.1%
     - 4.56 m, 4,506 tracks, 0.3%
   * - Busiest layer at global route
     - Metal2, 42.2%
     - Metal2, 45.7%
   * - Placed setup slack at 6.667 ns before the tree (slow, scan, gates, derates, 0.2 ns uncertainty)
     - +0.355 ns
     - +0.558 ns
   * - Routed setup slack at 6.667 ns before and after the power recovery (flow's extraction)
     - +0.439, +0.324 ns
     - +0.583, +0.326 ns
   * - Cells that the recovery sized down, and kept
     - 2,853, 2,833
     - 1,541, 1,518 (5 cells that it moved put back)
   * - Clock arrival at registers and skew, clk, slow (make skew)
     - 2.025 to 2.318 ns, 0.293 ns
     - 2.182 to 2.567 ns, 0.385 ns
   * - The same, group_clk0 to group_clk3, slow
     - 0.159, 0.148, 0.220, 0.265 ns; arrivals from 2.065 to 2.381 ns
     - 0.295, 0.134, 0.241, 0.224 ns; arrivals from 2.317 to 2.749 ns
   * - Hold buffers (make hold-buffers)
     - 2.61%
     - 2.94%
   * - Scan chains (make check-chains)
     - 409 to 412 registers, 0.7% apart
     - 409 to 412 registers, 0.7% apart
   * - Final DEF SHA-256
     - 6377a11e... (rebuilt from commit dde8d01 with the default outline)
     - cfd83b66...

DRC with the kit's extra rules
------------------------------

The sign-off command's drc check with the kit's extra rules switched on passed on the tall GDS with no marker in
any of the 862 rules, in 1,529 s on three cores (runs/drc_extra_rules.rst, Release 3.1). Sign-off's own runs leave
the extra rules out, as for every release of a block of this size.

Power
-----

The tall layout draws 73.27 mW in the workload at 133 MHz, 0.85 mW more than the wide one and 2.3 mW under the goal
of 75.6 mW. The clock network takes 0.77 mW of the difference (10.56 against 9.79 mW), for its climb from the
south pins through the gap and about 0.2 ns more insertion, and the bank ports and the macros of buffer 2
take most of the rest. In shift the block draws 27.53 mW (26.43 wide), and at 150 MHz 82.56 mW (81.61).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group (mW)
     - Wide
     - Tall
   * - clock network
     - 9.786
     - 10.560
   * - register clock pins
     - 15.145
     - 15.146
   * - registers
     - 16.160
     - 15.999
   * - combinational logic
     - 13.207
     - 13.447
   * - macros
     - 18.117
     - 18.115
   * - total
     - 72.415
     - 73.266

The static drop at the workload's power is 7.53 mV (0.63%) in the tall layout against 6.50 mV (0.54%) in the wide
one, 8.49 mV (0.71%) at 150 MHz and 2.51 mV (0.21%) in shift, all under 19.2 mV (1.6%). The plan's estimate for the
longer straps with the load in the middle was about 12 mV, and the 5 um straps and the Metal5 over the banks carry
more of the current than it allowed.

What limits the tall outline
----------------------------

- The crossing between channels 2 and 3. The gap between the bank columns is 155.9 um, and 623 nets cross the rows
  of banks between those channels against its 648 Metal2 and Metal4 tracks, so some climb to TopMetal1 over the
  banks. Global routing reads 4,506 tracks over the adjusted capacity, all on edges with free tracks, against 148
  for the wide layout, and the wire is 8% longer (3.73 against 3.45 m). Detailed routing ends clean.
- The wide outline's pin order. The chip's wiring needs the same sequence on each edge, and in the tall outline it
  cost about 0.26 ns of routed setup at 6.667 ns before the read-data registers were put at the pin edges, and
  twice the overflow.
- The clock's climb from the south edge. Insertion is about 0.2 ns longer than in the wide layout and the core
  skew 0.385 ns (0.293 wide), which takes 0.8 mW and leaves capture hold at +0.052 ns at the fast corner (+0.107
  wide).
- Setup is not what limits it: +1.283 ns at 133 MHz and +0.432 ns at 150 MHz at the slow corner, both above the
  wide layout's.

The default build
-----------------

The default outline rebuilt from a clean checkout of commit dde8d01 (``make recover`` at NUM_CORES 8, with an empty
build/) gives the final DEF of release 3.0, SHA-256 6377a11e..., byte for byte. The refactoring of the floorplan and
pin scripts into a shared part and an outline's part, and the settings that only the tall outline switches on
(RESET_REMOVAL_GROUPS, RECOVER_RESTORE_MOVED, PIN_EDGE_REGISTERS), leave it unchanged.

Not done
--------

- The extra DRC rules and the release runs are the only sign-off runs of the tall GDS. No ATPG, metal density or
  dynamic drop was run, as for 3.0.
- The open items of release 3.0 stand for both outlines: the missed slot of an exactly paced sink (design review,
  H1) and the capture run's four-state miss in the project's simulator (H10).
