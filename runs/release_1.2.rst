Release 1.2
===========

Release 1.2 was built from commit 1a24fea. It adds STATUS bit 12 (DRAIN_DROPPED) and reads ID 0x4246_4E12, as a
change of the metal layers alone on the layout of release 1.1. A clean checkout of that commit, beside the locked
limits and with an empty build/, ran ``make signoff`` on eight cores: the base rebuilt from commit 4fe9b42 and
checked against the 1.1 DEF's checksum, the resynthesis of the 1.2 RTL, the patch, the whole sign-off runs of
signoff/bfn.toml and signoff/bfn_shift.toml, and the project's scripts on the patched layout. The sign-off command
was also run with ``--release`` on each configuration, on the same checkout and build/, while ``make signoff``
ran.

The record of figures (runs/signoff.csv) is written with ``--record`` in runs of its own, since a release run
refuses to write it. Those runs were made in the working tree on the same layout, whose DEF has the release's
SHA-256 (6393c572...), with the checks that give the figures (bench, size, placement, routing, parasitics, power,
slack, constrained, exceptions). The release runs compared their figures with the record of 1.1, which they
met within 2%. The commits after 1a24fea add the new record and the documents.

Release 1.2 is not signed off. Both configurations end open on the mutants check alone, with 30 checks passed,
the frozen check among them. A release run allows nothing open, so both release runs end SIGNOFF FAIL on that
check and pass the other 30, the lock and the record of figures included.

Verdicts
--------

``make signoff``::

   layout           pass                                build/signoff_steps/layout.log
   bfn              pass             SIGNOFF OPEN       build/signoff_steps/bfn.log
   bfn_shift        pass             SIGNOFF OPEN       build/signoff_steps/bfn_shift.log
   skew             pass                                build/signoff_steps/skew.log
   hold-buffers     pass                                build/signoff_steps/hold-buffers.log
   utilization      pass                                build/signoff_steps/utilization.log
   decap-report     pass                                build/signoff_steps/decap-report.log
   check            pass                                build/signoff_steps/check.log
   check-flow       pass                                build/signoff_steps/check-flow.log
   handoff          pass                                build/signoff_steps/handoff.log
   compare-views    pass                                build/signoff_steps/compare-views.log
   compare-masks    pass                                build/signoff_steps/compare-masks.log
   check-chains     pass                                build/signoff_steps/check-chains.log
   sim-scan         pass                                build/signoff_steps/sim-scan.log
   sim-mbist        pass                                build/signoff_steps/sim-mbist.log
   sim-xcheck       pass                                build/signoff_steps/sim-xcheck.log
   shift-activity   pass                                build/signoff_steps/shift-activity.log
   
   SIGNOFF OPEN bfn (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN bfn-shift (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

The whole target took 91 minutes.

``signoff run signoff/bfn.toml --release`` and ``signoff run signoff/bfn_shift.toml --release``::

   bfn.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3943 s
   FAIL  mutants      1 of 2 items passed, 4265 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL bfn (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   
   bfn_shift.toml --release
   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4136 s
   FAIL  mutants      1 of 2 items passed, 4305 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL bfn-shift (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The base
--------

``make base`` extracted commit 4fe9b42 with ``git archive``, ran its ``make final`` and compared the DEF::

   BASE PASS: the DEF of the base is release 1.1's (2aba2c9e129575ae56c3a2ac645a45164ae7701eb6e029e667ab9f16039bafd7)

The same checksum came from the first rebuild in the working tree. ``make test-base`` sees the check fail
against another checksum. The patch script's own checks of the nets that it joins stop it on the final
database of release 1.0, which has neither spares nor revision cells::

   [ERROR FLW-0092] net net4357: driver load_slew4373 is sg13g2_buf_1 A {gen_bank_port[5].u_bank_port.macro_a_address[7]}, expected sg13g2_buf_1 A u_config_regs.hit_id

The patch
---------

The frozen check of both configurations, against the base's DEF::

   PASS  frozen       7 of 7 items passed
   items: base_layers, pins, outline, layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2, each 0 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 29

The 29 nets are the 27 whose pins the patch changed and two neighbours that the router moved although held
(_02917_ and net4612). The patched DEF's checksum is 6393c572..., in the release build and in every build of
the working tree. ``make compare-masks`` on the two GDS files::

   353 cells below the top drawn alike
   147182 cell placements in the top, 0 differ
   Metal1     8/0: 7 shapes gone, 17 new
   Metal2     10/0: 128 shapes gone, 224 new
   Via1       19/0: 7 shapes gone, 17 new
   Via2       29/0: 36 shapes gone, 76 new
   Metal3     30/0: 88 shapes gone, 193 new
   Via3       49/0: 16 shapes gone, 32 new
   Metal4     50/0: 46 shapes gone, 77 new
   Via4       66/0: 7 shapes gone, 16 new
   Metal5     67/0: 27 shapes gone, 25 new
   MASK COMPARE PASS: top-level shapes differ on Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 alone

Spares used: spare_0_10_dfrbp_1, spare_0_3_nand2_1, spare_0_2_nand2_1, spare_0_5_nor2_1, spare_0_1_inv_1,
spare_0_6_a21oi_1 and spare_0_0_inv_1 in group 0, spare_13_3_nand2_1, spare_13_7_o21ai_1 and spare_13_1_inv_1 in
group 13 (doc/integration.rst, Release 1.2). The hand-off's spare list reads back with 308 spare cells, 10 of
them used.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack, slow corner
     - +0.374 ns func, +1.960 ns shift, +1.960 ns capture
     - +0.374 ns func, +1.960 ns shift, +1.960 ns capture
   * - Setup slack, typical and fast corners, func
     - +1.591, +2.253 ns
     - +1.591, +2.253 ns
   * - Hold slack, fast corner
     - +0.132 ns func, +0.066 ns shift and capture
     - +0.132 ns func, +0.066 ns shift and capture
   * - Hold slack, typical and slow corners, func
     - +0.234, +0.333 ns
     - +0.234, +0.333 ns
   * - Least slack on the paths the patch made (``make new-paths``)
     - none
     - setup +1.029 ns (func, read_data[12]), hold +0.165 ns (capture, the new register's D)
   * - Power, func and shift
     - 106.0 mW, 27.2 mW
     - 106.0 mW, 27.2 mW
   * - Static drop, larger rail
     - 8.37 mV (0.70%) func, 2.29 mV (0.19%) shift
     - 8.37 mV (0.70%) func, 2.29 mV (0.19%) shift
   * - Clock skew, slow corner
     - 0.26 ns clk, at most 0.22 ns a group
     - 0.26 ns clk, at most 0.22 ns a group
   * - Cells
     - 32,714 synthesized
     - the layout's cells of 1.1 with 10 spares in service; 32,789 in the resynthesized 1.2 RTL (sign-off size)
   * - Timing views against flat timing
     - every arc within 4 ps
     - every arc within 4 ps (make compare-views)
   * - ID
     - 0x4246_4E11
     - 0x4246_4E12
   * - Mutants
     - 24 of 30, control 19 of 20
     - 24 of 30, control 19 of 20

The slacks read the same as 1.1 to the picosecond at the worst paths, which the patch does not touch (func setup
is 0.8 ps less). The sign-off electrical check reads the same worst slew as 1.1, 0.276 ns against 0.595 ns at a
macro data pin.

Not checked
-----------

Density rules, dynamic drop and test patterns. The kit's extra DRC rules were run on this GDS in a run of their
own and found nothing (runs/drc_extra_rules.rst).
