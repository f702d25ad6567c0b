ECO flow with no patch
======================

The functional ECO flow of release 2.1 stays for the block's next change, with the signed-off layout as its base
(ECO_BASE_RESULTS, by default FINAL_RESULTS) and the variant ``patch``. Its patches of rtl/ and tb/ are in the
sources now, so eco/ holds no patch, and a run of the flow must then leave the base as it is. ``make
check-eco-null`` compares the ECO's final DEF with the base's: every cell's master, status, place and
orientation, every port, and every net's and special net's connections and wire segments.

The base was built with ``make final`` at commit 859da3b (run R20b). ``make patch-layout`` then copied rtl/ and
tb/, synthesized the copy with the settings of the base (the same netlist, byte for byte), and flow/eco_cones.py
found nothing to change::

   endpoints whose cones differ in structure 0, in function 0
   endpoints 20256, changed 0, registers added 0, removed 0, cells copied 0, revision bits 0

flow/eco_layout.tcl of release 2.1 still changed the layout (run R21a)::

   [INFO RSZ-0038] Inserted 27 buffers in 27 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0131] cells apart from fill: 29 added, 0 removed, 0 resized, 0 moved
   ECO NULL FAIL: 255 cells, 0 ports and 98 nets differ, first cell FILLER_160_3260 sg13g2_decap_4 only in the base; ...

Its repair runs on wires estimated from placement with every cell of the base held, but it could still buffer
any net of the base, and it did wherever the estimate read worse than the routed base. The fill was then removed
and placed again, and 57 nets were routed again around the new buffers. The script now holds every net whose
pins the patch leaves as they were, so repair works on the patch's own nets alone, and with an empty patch it
skips fill removal, incremental routing and refill. The null run then gave (run R21b)::

   ECO NULL PASS: 144595 cells, 477 ports and 43910 nets equal in master, place, connections and wires

The final DEF, netlist and scan description of the ECO are byte for byte those of the base; the GDS differs in
its header date alone, which was not compared further. Hold repair on the estimated wires reports three
endpoints within the 0.1 ns margin at the fast corner and, with everything held, changes nothing; the routed base
holds +0.127 ns on its extracted wires.

``make test-check-eco-null`` moves scan_enable_buffer_0_0 by one site in a copy of the ECO's DEF::

   ECO NULL FAIL: 1 cells, 0 ports and 0 nets differ, first cell scan_enable_buffer_0_0 moved from PLACED (117600 170100) N to PLACED (118080 170100) N

A trial patch, not committed, that inverts the 24 sample bits of the receiver on a frame's first sample checked
that the changed script still carries a real ECO through (run R21c): 24 register inputs changed, 27 cells copied
and one repair buffer added, no cell of the base moved or resized, 53 nets routed again with no violation left,
+0.519 ns setup and +0.110 ns hold on the script's own extraction. check-eco-null failed on it, as it must, on
124 cells and 79 nets. None of these layouts was run through sign-off.
