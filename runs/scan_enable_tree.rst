Scan enable through the designed tree alone
===========================================

From release 2.0 the scan enable has a tree of its own (flow/scan_enable_tree.tcl), but the tree took its loads
from the enable net as synthesis left it. Synthesis had put seven sg13g2_buf_1 (rebuffer2282 to rebuffer2288) in
chains of up to five ahead of 38 of the 42 clock gates' test enables. The first of them became a load of a leaf,
and the buffers below it were no part of the tree, so the placement repair added buffers below them and a later
repair added inverters there. Above the tree, repair put an sg13g2_buf_8 between the generator's gate
and the two top buffers, and sized the gate up. In releases 2.0 and 2.1 one such sg13g2_buf_1 carried a 0.93 ns
slew. On the RTL of release 2.1 with the flow of commit 4820d0c (run R20a), the routed layout read::

   MISS  38 of 6535 test enables (42 clock gates, 6493 scan flops) not on a leaf of the scan enable tree
         gen_bank_port\[0\].u_bank_port.u_write_gate.u_cell/SCE (rebuffer7463 sg13g2_inv_1), ...
   MISS  scan enable tree buffers whose driver is not the designed buffer a level up or the generator's gate:
         2 scan_enable_buffer_3_0 driven by max_cap2947 sg13g2_buf_8, scan_enable_buffer_3_1 driven by max_cap2947 sg13g2_buf_8

The tree script now moves every test enable that reaches the enable net through buffers onto the net before it
groups the loads, and removes the buffers that then drive nothing. An odd number of inverters on the way would
ask for the complement of the enable, which the tree does not carry, so the flow stops on such a pin (none was
found). The top of the tree is one trunk buffer beside the generator's gate, and the gate's short net is held
through repair with the rest of the tree. The floorplan check walks every test enable up to the gate and fails on
any other cell, and make test-scan-enable-check shows it failing on a copy of the placed database with an
sg13g2_buf_1 between a leaf and a clock gate.

Both layouts were built with ``make final`` (NUM_CORES=4) from the same synthesis. Slews are from ``make
scan-enable-report`` on the final database, at the slow corner in capture mode, on the flow's own extraction
scaled as sign-off's slow corner (1.12). They are not sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (R20a, 4820d0c)
     - After (R20b, 859da3b)
   * - Tree loads
     - 6,498 (6,493 scan flops, 4 clock gates, 1 synthesis buffer)
     - 6,535 (6,493 scan flops, 42 clock gates)
   * - Designed buffers, leaves up
     - 813, 102, 13, 2
     - 817, 103, 13, 2, 1
   * - Other cells on the enable, placed
     - 7 synthesis buffers, 4 buffers of placement repair, the repair buf_8 above the tree
     - none
   * - Other cells on the enable, final
     - 2 synthesis buffers, 1 buffer of placement repair, 10 inverters of later repair, the buf_8
     - none
   * - Levels from gate to test enable
     - 5 to 9 (FLW 60)
     - 5 for every pin
   * - Worst slew on the enable
     - 0.892 ns (rebuffer7463/A, below a synthesis buffer)
     - 0.845 ns (a scan flop's SCE on leaf scan_enable_buffer_0_227)
   * - Worst slew at a leaf's loads
     - 0.717 ns
     - 0.845 ns
   * - Worst slew on the trunk (levels 1 to 4)
     - 0.734 ns
     - 0.787 ns
   * - Worst capture setup at a clock gate's SCE
     - +3.634 ns (u_weight_unit.u_write_gate)
     - +5.535 ns (gen_bank_port[2].u_bank_port.u_write_gate)
   * - Flow's final setup and hold (6.667 ns, its own extraction)
     - +0.584 ns, +0.133 ns
     - +0.536 ns, +0.127 ns
   * - Cells placed
     - 145,670
     - 144,595

The worst leaf slew rose because the 42 clock gates now share leaves with the scan flops and the groups moved;
it stays well below the kit's limit of 2.5 ns. ``signoff run signoff/bfn.toml --only electrical`` on the layout
after the change passed 28 of 28 items. On the same layout ``make sim-scan`` shifted through all 16 chains of the
final netlist (820 shifts), ``make equivalence`` proved the placed netlist equal to the RTL, and ``make check``
and ``make check-flow`` passed. No other sign-off check was run on it.
