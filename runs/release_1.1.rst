Release 1.1
===========

Release 1.1 was built from commit 4fe9b42, tagged v1.1. It adds spare cells, revision cells and decoupling
fill to the layout of 1.0, and writes the timing views from sign-off's parasitics. A clean checkout of that
commit, beside the locked limits and with an empty build/, ran ``make signoff`` in 90 minutes on eight
cores: the flow to GDS, the whole sign-off runs of signoff/bfn.toml and signoff/bfn_shift.toml, and the project's
scripts on the final layout. The sign-off command was also run with ``--release`` on each configuration, on the
same checkout and build/.

The record of figures (runs/signoff.csv) had been written from the same layout, built from commit 0642d17, with
``--record`` on each configuration. Commit 4fe9b42 adds that record and nothing else: a first ``make signoff``
of commit 0642d17 had stopped at the record check of signoff/bfn.toml, which compared its figures with the record
of 1.0 (cell area 787,903 against 770,906 um2, and 222 excepted endpoints against 214), and passed every other
check. The layout of both builds is the same, to the picosecond of every slack.

Release 1.1 is not signed off. Both configurations end open on the mutants check alone, with 29 checks passed.
A release run allows nothing open, so both release runs end SIGNOFF FAIL on that check and pass the other 29,
the lock and the record of figures included. The release leaves out the
kit's extra DRC rules, as it does for blocks of over 10,000 cells.

Verdicts
--------

``make signoff``::

   final            pass                                build/signoff_steps/final.log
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
   check-chains     pass                                build/signoff_steps/check-chains.log
   sim-scan         pass                                build/signoff_steps/sim-scan.log
   sim-mbist        pass                                build/signoff_steps/sim-mbist.log
   sim-xcheck       pass                                build/signoff_steps/sim-xcheck.log
   shift-activity   pass                                build/signoff_steps/shift-activity.log
   
   SIGNOFF OPEN bfn (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN bfn-shift (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/bfn.toml --release`` and ``signoff run signoff/bfn_shift.toml --release``, started on the same
build while ``make signoff`` ran::

   bfn.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4744 s
   FAIL  mutants      1 of 2 items passed, 5575 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL bfn (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   bfn_shift.toml --release
   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3294 s
   FAIL  mutants      1 of 2 items passed, 5657 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL bfn-shift (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, slow corner
     - +0.393 ns func, +3.599 ns shift, +4.203 ns capture
     - +0.374 ns func, +1.960 ns shift, +1.960 ns capture
   * - Setup slack, typical and fast corners, func
     - +1.617, +2.279 ns
     - +1.591, +2.253 ns
   * - Hold slack, fast corner
     - +0.108 ns func, +0.089 ns shift and capture
     - +0.132 ns func, +0.066 ns shift and capture
   * - Hold slack, typical and slow corners, func
     - +0.204, +0.355 ns
     - +0.234, +0.333 ns
   * - Power, func and shift
     - 104.3 mW, 26.8 mW
     - 106.0 mW, 27.2 mW
   * - Static drop, larger rail
     - 7.79 mV (0.65%) func, 2.52 mV (0.21%) shift
     - 8.37 mV (0.70%) func, 2.29 mV (0.19%) shift
   * - Clock skew, slow corner
     - 0.20 ns clk, at most 0.19 ns a group
     - 0.26 ns clk, at most 0.22 ns a group
   * - Hold buffers
     - 2.55% of cell area
     - 2.76% of cell area
   * - Cells
     - 33,098 synthesized, 45,471 placed
     - 32,714 synthesized, 46,578 placed, 308 spare and 84 spare tie cells among them
   * - Utilization, start and routed
     - 56.0%, 62.2%
     - 55.9%, 62.7%
   * - Decoupling
     - none
     - 76,743 sg13g2_decap_8 and 6,530 sg13g2_decap_4, 95.7% of the filled area, 2.84 nF
   * - Timing views against flat timing
     - not compared (their own extraction, up to 118 ps off)
     - every arc within 4 ps (make compare-views)
   * - ID
     - 0x4246_4E01
     - 0x4246_4E11, from revision cells
   * - Mutants
     - 24 of 30, control 19 of 20
     - 24 of 30, control 19 of 20

The differences in setup and hold against 1.0 lie within the run-to-run spread of runs/layout_1.1.rst: 0.18 ns in
func setup, 0.04 ns in func hold and 0.07 ns in scan-mode hold. Shift and capture setup is a scan-enable path with
a 10 ns slot, which read 1.96 to 4.46 ns across those runs.

Not checked
-----------

The kit's extra DRC rules and the density rules were not run on this layout. The droop figures of the
specification's power section are bounds from charge and capacitance. No dynamic drop analysis was run.
