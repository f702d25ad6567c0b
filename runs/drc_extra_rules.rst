DRC with the kit's extra rules
==============================

Sign-off runs the kit's main DRC deck on every layout and leaves the extra rules out, as a release of a block of
over 10,000 cells does. The extra rules were run once on the final GDS of the layout of commit 6c1bdef, by the
sign-off command's own drc check with the extra rules switched on and nothing else changed: ``signoff run CONFIG
--only drc -j 4`` with a copy of signoff/bfn.toml in which ``extra_rules = true``. The run took 2,971 s on four
cores.

Result
------

The check passed with no marker. It ran the main deck (front end 41 rules, back end 540, wells 9) and 272
extra rules, split into six parts. The extra rules found nothing in any family below. The macros are black
boxes to the deck, and density was not checked, because the block has no fill and density belongs to the chip's
fill.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 72

   * - Family
     - Rules
     - Markers
     - Rules run
   * - Act
     - 3
     - 0
     - Act.c Act.d Act.e
   * - AFil
     - 4
     - 0
     - AFil.a AFil.a1 AFil.b AFil.i
   * - Cnt
     - 5
     - 0
     - Cnt.b1 Cnt.f Cnt.g Cnt.h Cnt.j
   * - CntB
     - 13
     - 0
     - CntB.a CntB.a1 CntB.b CntB.b2 CntB.c CntB.d CntB.e CntB.f CntB.g CntB.g1 CntB.g2 CntB.h CntB.j
   * - EXTB
     - 3
     - 0
     - EXTB.a EXTB.b EXTB.c
   * - Gat
     - 6
     - 0
     - Gat.a3 Gat.a4 Gat.b1 Gat.c Gat.e Gat.f
   * - GFil
     - 5
     - 0
     - GFil.a GFil.b GFil.c GFil.f GFil.j
   * - LBE
     - 4
     - 0
     - LBE.b2 LBE.e.dfPad LBE.e.Passiv LBE.f
   * - LU
     - 5
     - 0
     - LU.a LU.d LU.d1 LU.c LU.c1
   * - M1
     - 3
     - 0
     - M1.c M1.c1 M1.d
   * - M1Fil
     - 3
     - 0
     - M1Fil.a1 M1Fil.b M1Fil.d
   * - M2
     - 3
     - 0
     - M2.c M2.c1 M2.d
   * - M2Fil
     - 3
     - 0
     - M2Fil.a1 M2Fil.b M2Fil.d
   * - M3
     - 3
     - 0
     - M3.c M3.c1 M3.d
   * - M3Fil
     - 3
     - 0
     - M3Fil.a1 M3Fil.b M3Fil.d
   * - M4
     - 3
     - 0
     - M4.c M4.c1 M4.d
   * - M4Fil
     - 3
     - 0
     - M4Fil.a1 M4Fil.b M4Fil.d
   * - M5
     - 3
     - 0
     - M5.c M5.c1 M5.d
   * - M5Fil
     - 3
     - 0
     - M5Fil.a1 M5Fil.b M5Fil.d
   * - MIM
     - 6
     - 0
     - MIM.a MIM.b MIM.e MIM.f MIM.g MIM.h
   * - NBL
     - 1
     - 0
     - NBL.a
   * - NBLB
     - 4
     - 0
     - NBLB.a NBLB.b NBLB.c NBLB.d
   * - nmosi
     - 5
     - 0
     - nmosi.b nmosi.c nmosi.d nmosi.f nmosi.g
   * - npn13G2
     - 1
     - 0
     - npn13G2.a
   * - npn13G2L
     - 2
     - 0
     - npn13G2L.a npn13G2L.b
   * - npn13G2V
     - 2
     - 0
     - npn13G2V.a npn13G2V.b
   * - npnG2
     - 10
     - 0
     - npnG2.b npnG2.c npnG2.d.N_Activ npnG2.d.NWell npnG2.d.PWell_block npnG2.d.nBuLay npnG2.d.nSD_block npnG2.d1 npnG2.d2 npnG2.e
   * - nSDB
     - 4
     - 0
     - nSDB.a nSDB.b nSDB.c nSDB.e
   * - NW
     - 11
     - 0
     - NW.a NW.c NW.c1 NW.d NW.d1 NW.e NW.e1 NW.f NW.c1.dig NW.d1.dig NW.e1.dig
   * - Pad
     - 9
     - 0
     - Pad.aR Pad.a1 Pad.bR Pad.d Pad.dR Pad.d1R Pad.gR Pad.jR Pad.kR
   * - Padc
     - 1
     - 0
     - Padc.d
   * - pSD
     - 16
     - 0
     - pSD.a pSD.b pSD.c pSD.d pSD.d1 pSD.e pSD.f pSD.g pSD.i pSD.i1 pSD.j pSD.j1 pSD.k pSD.l pSD.m pSD.n
   * - PWB
     - 3
     - 0
     - PWB.a PWB.b PWB.c
   * - Rhi
     - 6
     - 0
     - Rhi.a Rhi.b Rhi.c Rhi.d Rhi.e Rhi.f
   * - Rppd
     - 5
     - 0
     - Rppd.a Rppd.b Rppd.c Rppd.d Rppd.e
   * - Rsil
     - 6
     - 0
     - Rsil.a Rsil.b Rsil.c Rsil.d Rsil.e Rsil.f
   * - Sal
     - 5
     - 0
     - Sal.a Sal.b Sal.c Sal.d Sal.e
   * - Sdiod
     - 1
     - 0
     - Sdiod.a
   * - Seal
     - 33
     - 0
     - Seal.a_Activ Seal.a_pSD Seal.a_Metal1 Seal.a_Metal2 Seal.a_Metal3 Seal.a_Metal4 Seal.a_Metal5 Seal.a_TopMetal1 Seal.a_TopMetal2 Seal.c Seal.c1.Via1 Seal.c1.Via2 Seal.c1.Via3 Seal.c1.Via4 Seal.c2 Seal.c3 Seal.d.Cont Seal.d.Via1 Seal.d.Via2 Seal.d.Via3 Seal.d.Via4 Seal.d.TopVia1 Seal.d.TopVia2 Seal.e Seal.f.Activ Seal.f.pSD Seal.f.Metal1 Seal.f.Metal2 Seal.f.Metal3 Seal.f.Metal4 Seal.f.Metal5 Seal.f.TopMetal1 Seal.f.TopMetal2
   * - Slt
     - 44
     - 0
     - Slt.a.M1 Slt.b.M1 Slt.c.M1 Slt.e.M1 Slt.f.M1 Slt.h1 Slt.a.M2 Slt.b.M2 Slt.c.M2 Slt.e.M2 Slt.f.M2 Slt.h2.M2 Slt.a.M3 Slt.b.M3 Slt.c.M3 Slt.e.M3 Slt.f.M3 Slt.h2.M3 Slt.a.M4 Slt.b.M4 Slt.c.M4 Slt.e.M4 Slt.f.M4 Slt.h2.M4 Slt.a.M5 Slt.b.M5 Slt.c.M5 Slt.e.M5 Slt.f.M5 Slt.g.M5 Slt.h2.M5 Slt.a.TM1 Slt.b.TM1 Slt.c.TM1 Slt.e.TM1 Slt.f.TM1 Slt.g.TM1 Slt.h3 Slt.a.TM2 Slt.b.TM2 Slt.c.TM2 Slt.e.TM2 Slt.f.TM2 Slt.h4
   * - TGO
     - 5
     - 0
     - TGO.a TGO.b TGO.c TGO.d TGO.e
   * - TM1Fil
     - 3
     - 0
     - TM1Fil.a TM1Fil.b TM1Fil.d
   * - TM2Fil
     - 3
     - 0
     - TM2Fil.a TM2Fil.b TM2Fil.d
   * - V1
     - 2
     - 0
     - V1.b1 V1.c1
   * - V2
     - 2
     - 0
     - V2.b1 V2.c1
   * - V3
     - 2
     - 0
     - V3.b1 V3.c1
   * - V4
     - 2
     - 0
     - V4.b1 V4.c1

The rule families were read from the six report databases of the extra-rule parts (drc/extra0.lyrdb to
extra5.lyrdb of the run), and each holds no item. A GDS carries the time at which it was written, so a later
layout is compared with this one shape by shape (KLayout's LayoutDiff), not by its hash. The release layout of
commit 008c941, built from a clean checkout, is identical to it in every cell and shape, and so is its DEF, so
the result holds for the release.

Release 1.2
-----------

The extra rules were run again on the GDS of release 1.2, whose base layers carry the decoupling fill and the
spare and revision cells of 1.1 and whose metal carries the 1.2 patch. The layout was built in the working tree
from the same inputs as the release commit, and its DEF has the release's SHA-256 (6393c572...). The check was the
same: ``signoff run CONFIG --only drc -j 3``, with a copy of signoff/bfn.toml in which ``extra_rules = true``.
It took 3,950 s on three cores, beside other runs.

The check passed with no marker in any of the 862 rules: the main deck's 41 front-end, 540 back-end and 9 well
rules, and the 272 extra rules in their six parts, the same rules as above. The GDS holds every shape of the
database. The macros stayed black boxes, and density was not checked, since the block still has no metal fill.

::

   PASS  drc          3 of 3 items passed, 3950 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Release 2.0
-----------

The extra rules were run on the GDS of release 2.0, a new layout with its own base layers, in the release
checkout as soon as ``make signoff`` had written the GDS (the layout of commit 85d7e16, the same as that of
9819076). The check was the same: ``signoff run CONFIG --only drc -j 2``, with a copy of signoff/bfn.toml in which
``extra_rules = true``. It took 10,577 s on two cores, beside the sign-off runs, and most of that in the extra
rules' single-core part.

The check passed with no marker in any of the 862 rules: the main deck's 41 front-end, 540 back-end and 9 well
rules, and the 272 extra rules, counted as the categories of each report. The macros stayed black boxes, and
density was not checked, since the block has no metal fill.

::

   PASS  drc          3 of 3 items passed, 10577 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Release 2.1
-----------

The extra rules were run on the GDS of release 2.1 (the patched layout, DEF SHA-256 45fa5e28...) in the release
checkout of commit 41e183e, after ``make signoff`` had written it: ``signoff run CONFIG --only drc -j 4``, with a
copy of signoff/bfn_eco.toml in which ``extra_rules = true`` and the name is bfn-eco-extra, beside the ``--release``
runs of bfn_eco and bfn_eco_shift. It took 2,040 s on four cores.

The check passed with no marker in any of the 862 rules: the main deck's 41 front-end, 540 back-end and 9 well
rules, and the 272 extra rules in six parts (179, 1, 1, 1, 2 and 88), counted as the categories of each report.
The macros stayed black boxes, and density was not checked, since the block has no metal fill.

::

   PASS  drc          3 of 3 items passed, 2040 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Release 3.0
-----------

The extra rules were run on the GDS of release 3.0 (final DEF SHA-256 6377a11e...) in the project's checkout at
commit eca1e6f, whose build holds the layout that ``make signoff`` of 518661e rebuilt in a clean checkout:
``signoff run CONFIG --only drc -j 4``, with a copy of signoff/bfn.toml in which ``extra_rules = true`` and the name
is bfn-extra, beside the last ``--release`` run. It took 1,870 s on four cores.

The check passed with no marker in any of the 862 rules of the main deck and the extra rules. The macros stayed
black boxes, and density was not checked, since the block has no metal fill.

::

   PASS  drc          3 of 3 items passed, 1870 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Release 3.1, tall outline
-------------------------

The extra rules were run on the GDS of the tall outline (final DEF SHA-256 cfd83b66...) in the checkout where
``make OUTLINE=tall signoff`` built it, at commit dde8d01: ``signoff run CONFIG --only drc -j 3``, with a copy of
signoff/bfn_tall.toml in which ``extra_rules = true`` and the name is bfn-tall-extra, after the ``--release`` runs.
It took 1,529 s on three cores. A first attempt at four cores beside the sign-off runs ran six parts at about 3 GB
each and left the machine short of memory, and was stopped.

The check passed with no marker in any of the 862 rules of the main deck and the extra rules, and every report of
its nine parts is empty. The macros stayed black boxes, and density was not checked, since the block has no metal
fill.

::

   PASS  drc          3 of 3 items passed, 1529 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
