Release 1.0
===========

Release 1.0 was built from commit 008c941, tagged v1.0. A clean checkout of that commit, with an empty build/,
ran ``make signoff`` in 52 minutes on eight cores: the flow to GDS, the whole sign-off runs of signoff/bfn.toml
and signoff/bfn_shift.toml, and the project's scripts on the final layout. The sign-off command was then run
with ``--release`` on each configuration, on the same checkout and build/, and once more with ``--record``, which
wrote runs/signoff.csv. The layout picture of the README (doc/images/bfn_routed.png) was drawn from this layout.

Release 1.0 is not signed off. Both configurations end open on the mutants check alone, and a release run allows
nothing open, so both release runs end SIGNOFF FAIL on that check and pass the other 29, the locked limits
included. The release leaves out the kit's extra DRC rules, as it does for blocks of over 10,000 cells.

Verdicts
--------

``make signoff``, whose checkout had no locked limits beside it, so that lock was not applicable there::

   bfn              pass             SIGNOFF OPEN
   bfn_shift        pass             SIGNOFF OPEN
   SIGNOFF OPEN bfn (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN bfn-shift (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

``signoff run signoff/bfn.toml --release`` and ``signoff run signoff/bfn_shift.toml --release``, on a checkout
beside the locked limits::

   bfn.toml --release
   PASS  lock         2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL bfn (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   bfn_shift.toml --release
   PASS  lock         1 of 1 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL bfn-shift (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The project's scripts in the same ``make signoff`` run. The floorplan and flow checks (check, check-flow) read
the placed database there, as the Makefile of commit 008c941 left them, and were run again on the final
database of the same build afterwards, where both passed as well (139 passed items, FLOW CHECK PASS). make
signoff now gives them the final database. The other scripts read the final layout, its netlist and the scan
description of the hand-off::

   skew             pass      clk 0.201 ns slow, 0.092 ns fast; groups 0.098, 0.177, 0.191, 0.169 ns slow
   hold-buffers     pass      hold buffer area 2.55% of cell area, limit 10%
   utilization      pass      56.0% at the start, 62.2% routed
   check            pass      floorplan, pins, macros, scan and utilization (placed database)
   check-flow       pass      FLOW CHECK PASS (placed database)
   handoff          pass      HANDOFF CHECK PASS, 9 Liberty views, 3 SPEF files
   check-chains     pass      16 chains in 4 groups, lengths 402 to 410, 2.0% apart (2% allowed)
   sim-scan         pass      SCAN SHIFT PASS: 16 chains, 820 shifts, lengths checked exactly
   sim-mbist        pass      all 14 macros pass; with buffer1_bank2 faulty, MBIST_FAIL 00000100 as expected
   sim-xcheck       pass
   shift-activity   pass      16 chains shifting, 0.498 toggles a shift, no macro enabled

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - func (bfn.toml)
     - shift (bfn_shift.toml)
   * - Setup slack, slow corner
     - +0.393 ns func, +3.599 ns shift, +4.203 ns capture
     - same
   * - Hold slack, fast corner
     - +0.108 ns func, +0.089 ns shift and capture
     - same
   * - Power
     - 104.3 mW (workload)
     - 26.8 mW (random scan data)
   * - Static drop, larger rail
     - 7.79 mV (0.65%)
     - 2.52 mV (0.21%)
   * - Cells at synthesis
     - 33,098
     - 33,098
   * - Cell area, routed
     - 770,906 um2
     - 770,906 um2
   * - Wire length
     - 3.32 m
     - 3.32 m
   * - Latency
     - 1,568 cycles, 2,073 with sinks at one transfer in 16
     - same
   * - Mutants
     - 24 of 30, control 19 of 20
     - same

The layout is identical in every cell and shape to the one of commit 6c1bdef (KLayout's LayoutDiff on the two
GDS files, and the DEF files compare equal), so the run of the kit's extra DRC rules on that layout holds for the
release (runs/drc_extra_rules.rst). The hand-off views of build/handoff were written and read back in the same
run.
