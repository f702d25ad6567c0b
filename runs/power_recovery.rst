Power recovery
==============

``make recover`` sizes cells of the routed layout one drive strength down where they keep slack in every mode, and
writes the result as the layout variant ``recover`` (flow/recover.tcl, flow/recover_report.tcl). It was run once on a
layout built with ``make final`` from commit 4820d0c (the function of release 2.1), on four cores. The stage is not
ready for a release: sign-off's electrical check fails on the recovered layout, and hold at the fast corner lost
up to 60 ps.

Runs
----

The stage resized 3,044 cells before routing, mostly buffers and inverters (1,022 sg13g2_buf_2 and 587 sg13g2_inv_2
to their _1 sizes) and two-input gates. The nets of 5,539 cells were routed again. On the new wires setup at
6.667 ns fell to -0.176 ns, on a chain of slew buffers into a macro's BIST address that had been sized down to
sg13g2_buf_1, so a first version of the script without the routed rounds ended 0.48 ns short of its margin. The
routed rounds then sized 48 cells back in two rounds and routed 84 nets again, after which no resized cell stood on
a path that had lost slack. The whole target took 4 minutes 21 seconds: 168 s in flow/recover.tcl, and 225 s from
its start to the GDS with the figures of the base layout.

Figures of the stage's own report (recover_report.txt), at the slow corner for setup and the fast corner for hold,
on the layouts' own extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - Base
     - Recovered
   * - Setup at 6.667 ns, functional
     - +0.553 ns
     - +0.299 ns
   * - Setup at 7.518 ns, functional
     - +1.404 ns
     - +1.150 ns
   * - Hold, functional
     - +0.110 ns
     - +0.064 ns
   * - Hold, shift and capture
     - +0.133, +0.042 ns
     - +0.064, +0.041 ns
   * - Cell area without fill and macros
     - 777,603 um2
     - 764,759 um2
   * - Typical power at an input activity of 0.1 (internal, switching, leakage)
     - 58.6, 41.3 mW, 76.2 uW
     - 57.5, 40.5 mW, 76.2 uW
   * - Router DRC
     - 0
     - 0

Sign-off at 133 MHz (``signoff run signoff/bfn.toml --only slack,electrical``, variant base and variant recover):

::

   PASS  slack        57 of 57 items passed, 210 s
   FAIL  electrical   19 of 28 items passed, 210 s
           fail slew/func/slow_1p08V_125C: 190 pins over; worst buffer0_bank1.u_macro/A_DIN[8] 1.803 ns (at most 0.5952)

Setup there fell from +1.400 to +1.154 ns and hold at the fast corner from +0.129 to +0.069 ns (functional) and from
+0.066 to +0.063 ns (capture). The base passed both checks.

Faults
------

- The stage reads the pin limits from the slow Liberty files, and its patterns take neither the quoted values of the
  SRAM views nor their bus groups. The macros' data pins (0.5952 ns at the slow corner) were then left unchecked,
  and drivers into them were sized down. The limits are to be read from the timer, or the bus pins parsed.
- Hold lost 46 ps on a scan path (gen_bank_port[3].u_bank_port.expected_ones_local to
  gen_bank_port[2].u_bank_port.macro_b_address[6]/SCD) on which no cell was resized. The incremental global route
  left an overflow of 5,068 on the 5,539 nets and rerouted neighbouring nets as well, which probably moved the wires
  of this path. That was not traced. The routed rounds size back only cells that stand on or beside a failing path,
  so they missed it.
- The scan modes are bounded only through the slack lists of the base layout. Shift setup fell from +3.63 to
  +1.87 ns, above the margin, and their hold follows the functional losses above.
