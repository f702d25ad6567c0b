Hold after routing
==================

Hold at the fast corner read +0.018 ns in func at sign-off on the routed layout of commit 6f0c446, although
repair after the clock tree keeps 0.1 ns in hand. The worst path ran from a bank port's write-data register into
the data input of buffer2_bank3::

   gen_bank_port[11].u_bank_port.macro_write_data[11] -> buffer2_bank3.u_macro/A_DIN[11]   slack +0.018 (sign-off)

Cause
-----

The flow's own fast-corner analysis (fast libraries alone, wires scaled by 0.88 as sign-off scales them) was
run on the same layout after the clock tree, after global routing and after detailed routing. The worst slack
of each class of endpoint shows where the margin went.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - After the tree (ns)
     - Global route (ns)
     - Routed (ns)
   * - macro data and address inputs
     - +0.100
     - +0.058
     - +0.022
   * - scan inputs of the flip-flops
     - +0.111
     - +0.092
     - +0.038
   * - register data inputs, input ports included
     - +0.100
     - +0.086
     - +0.074
   * - clock gate enables
     - +0.880
     - +0.888
     - +0.883

On the worst path the estimate and the extraction part as follows. The data wires are shorter than estimated,
so the register's output and the two buffers behind it are 44 ps faster. The macro's clock arrives 22 ps later,
and the sharper slew at the data pin raises the macro's hold time by 8 ps. Of the 74 ps lost, about 60% is on
the data side and 40% on the capture side. Scan hops lost up to 91 ps the same way, on short wires between
neighbouring flip-flops.

Fix
---

Hold is now repaired a second time inside the routing stage of ``make final`` (flow/post_route.tcl, sourced
by the flow after detailed routing). The hook extracts the routed wires at both corners as sign-off does,
repairs hold to the same 0.1 ns margin while keeping the 0.3 ns setup margin, gives every net whose pins
changed or moved back to the router, and routes them again. Fill, the final report and the GDS follow as
before, so the repaired layout is the signed one. The same repair serves ``make eco`` on a finished database.

In the layout built from the fix the repair found 401 endpoints under the margin and inserted 1,576 hold
buffers and resized 233 cells (+0.6% cell area), and 2,910 nets were routed again. The routing stage took
1.5 minutes more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (6f0c446)
     - After
   * - func hold, fast corner, sign-off (ns)
     - +0.018
     - +0.108
   * - shift and capture hold, fast corner, sign-off (ns)
     - +0.089
     - +0.089
   * - func setup, slow corner, sign-off (ns)
     - +0.464
     - +0.393
   * - flow analysis, routed: macro, scan, register inputs (ns)
     - +0.022, +0.038, +0.074
     - +0.114, +0.103, +0.141

The sign-off figures come from ``signoff run signoff/bfn.toml --only ...,slack,...`` on each layout. Shift and
capture hold are set by input ports and by paths inside the weight unit, which routing did not change.
