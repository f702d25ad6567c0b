Decap fill trial
================

The block fills the empty sites after detailed routing with filler cells alone (sg13g2_fill_1, _2, _4 and _8),
because the kit's decap cells were said to break its Metal1 spacing rule M1.b. No run had shown that. This trial
fills the release layout as the ihp-sg13g2 platform does by default, with sg13g2_fill_1, sg13g2_fill_2,
sg13g2_decap_4 and sg13g2_decap_8 placed after detailed routing, and runs the sign-off DRC on the result.

Run
---

``make platform-fill-trial NUM_CORES=4`` copies the routed database of release 1.0 (5_2_route.odb of commit
008c941, detailed routing with hold repaired after it) and its global-route constraints into the flow variant
platform_fill. It runs the flow's fill, route, finish and GDS steps there with those four cells as FILL_CELLS,
then the drc check of the sign-off command on the variant, and prints a table of the markers
(flow/drc_markers.tcl). Nothing before fill is redone, so every cell and wire is the release's. The flow steps
took about one minute, the DRC 1,235 s on four cores and the marker table 2 s, 1,316 s in all.

signoff/bfn.toml and signoff/bfn_shift.toml take the layout's variant from ``[vars]``, whose default is base, so
``signoff run signoff/bfn.toml --only drc -D variant=platform_fill`` reads the trial's GDS and DEF and the
release paths stay as they were.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fill
     - Release 1.0
     - Trial
   * - sg13g2_fill_1, _2, _4, _8
     - 10,684, 9,386, 7,851, 67,164
     - 9,716, 8,597, 0, 0
   * - sg13g2_decap_4, sg13g2_decap_8
     - 0, 0
     - 6,942, 77,642
   * - Sites filled
     - 1,085,323 um2
     - 1,085,323 um2, of which 1,036,498 um2 decap
   * - Decap capacitance at 1.2 V
     - 0
     - 2.88 nF
   * - Decap leakage, typical Liberty
     - 0
     - 64.2 uW
   * - DRC markers
     - 0
     - 0

The capacitance counts 35.47 fF for each sg13g2_decap_8 and 17.92 fF for each sg13g2_decap_4, the small-signal
figures of tests/power/decap_capacitance.sp.

Result
------

The DRC passed with no marker::

   PASS  drc          3 of 3 items passed, 1235 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   SIGNOFF PARTIAL bfn (not signed off): 1 passed; not run: lock, design, bench, ...

Its items held the GDS to the database (0 shapes missing, 0 cells differing) and ran 590 rules of the kit's main
deck, M1.b among them in the back-end part. The GDS that the deck read holds all 84,584 decap cells. The marker
table printed::

   markers by rule
     none
   markers by rule and the cells or wire that meet
     none
   MARKER TABLE: 0 markers from 3 report databases, each row in build/layout/reports/ihp-sg13g2/bfn/platform_fill/drc_markers.txt

The table script was also run on bad inputs, and each run ended with exit 1 and a ``MARKER TABLE FAIL`` line: a
copy of the run's markers with back.lyrdb cut to 50,000 bytes (not a whole report database), an empty folder (no
marker database) and a marker placed outside the core (a marker on no cell and no wire). Made-up M1.b markers
between two sg13g2_decap_8 and on a Via1 beside an sg13g2_nor2_1 gave rows with the cells, their neighbours, the
pin touched (Y of the nor2) and the net.

Diagnosis
---------

M1.b asks for 0.18 um between Metal1 shapes. The decap cells' own Metal1 (the VDD and VSS fingers off the rails)
stays 0.13 um inside the side edges of sg13g2_decap_4 and 0.155 um inside those of sg13g2_decap_8. Over every
cell in the kit's GDS, Metal1 away from the rails comes no closer than 0.105 um to a side edge (sg13g2_and2_1 and
sg13g2_and2_2), so two abutting cells keep at least 0.235 um and no neighbour can break the rule. The only other
Metal1 of the block is the router's. With Metal2 as the lowest routing layer it draws Metal1 only as the bottom
enclosure of its Via1 on cell pins, 154,967 shapes. A query on the trial database found none of them reaching into
a filler or decap site, and the nearest lies 0.13 um from a site's edge, which leaves at least 0.26 um to a decap
finger. The rule could break only where routed Metal1 reaches within 0.05 um of an empty site's edge, which the
router did not do on this layout.

The markers are therefore consistent with decap cells placed before detailed routing being clean. There the router
sees the decap's Metal1 as pin shapes and keeps its spacing from them, but on this layout the order is not needed
for M1.b. Note that the hold repair after detailed routing places its buffers in empty sites, which decap cells
placed before routing take in part.

Not checked
-----------

The trial layout was checked for DRC alone: LVS, antennas, timing, power and static drop were not run on it, and
neither were the kit's extra rules or its density rules. Decap cells placed before detailed routing were not run
here.
