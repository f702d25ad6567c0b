Power recovery
==============

``make recover`` sizes cells of the routed layout down where they keep their setup margin, and writes the result
as the layout variant ``recover`` (flow/recover.tcl, flow/recover_report.tcl). The variant is built from the base's
6_final.gds and holds copies of the base's earlier stages and scan chains, so that it can serve as FINAL_RESULTS.
It was run twice. The first run, on the RTL of release 2.1, failed sign-off's electrical check and lost hold. The
second, on the RTL of release 3.0, passes sign-off's slack and electrical checks, with hold at the fast corner
within 1 ps of the base in every mode, and saves 0.28% of sign-off's power.

First run
---------

The first version sized cells one drive strength down in bands of spare setup slack, in a loop of its own, on a
layout built with ``make final`` from commit 4820d0c (release 2.1). It resized 3,044 cells and routed the nets of
5,539 again. Sign-off at 133 MHz (``signoff run signoff/bfn.toml --only slack,electrical -D variant=recover``)::

   PASS  slack        57 of 57 items passed, 210 s
   FAIL  electrical   19 of 28 items passed, 210 s
           fail slew/func/slow_1p08V_125C: 190 pins over; worst buffer0_bank1.u_macro/A_DIN[8] 1.803 ns (at most 0.5952)

Hold at the fast corner fell from +0.129 to +0.069 ns in func. Setup there fell from +1.400 to +1.154 ns. There were
two faults.

- The script read pin limits from the slow Liberty files with patterns that took neither the quoted values nor the
  bus groups of the SRAM views, so the macros' data pins were left unchecked and drivers into them were sized
  down.
- The script destroyed the wires of the resized cells' nets before ``global_route -end_incremental``. The
  incremental route then routed those nets globally anew, left an overflow of 5,068 and rerouted neighbouring nets
  with them. A path with no resized cell lost 46 ps of hold, and the routed rounds, which size back only cells on
  a failing path, could not mend it.

Fix
---

The loop is replaced by the timer's own recovery, ``repair_timing -recover_power 100`` with a setup margin of
0.3 ns, on the routed database with both corners loaded, the func constraints at 6.667 ns and the flow's
extraction. It takes every pin's slew and load limit from the timer, the SRAM pins' 0.5952 ns at the slow corner
included, and needs no limits or size steps of its own. The script keeps the checks that the recovery can't make:

- Cells on a clock, clock gates, drivers of macro pins, listed cells (clock, scan enable, spare, revision, hold,
  port and input buffers, ties, antenna diodes) and cells whose input drivers have under 0.15 ns of hold in any
  mode are marked dont_touch for the recovery alone. The scan modes come from slack lists of the base.
- After the recovery, before routing and after each route, every endpoint is compared with the base: setup under
  the margin, hold under the 0.1 ns margin at the fast corner and below its own base figure, and any pin newly over
  its slew or load limit (report_check_types). The resized cells on such paths, their resized loads and the
  resized drivers of such pins go back to their size.
- The incremental route reads the base's route.guide first. Without the guides the detailed route of the resized
  nets ended with 1,749 shorts and spacing faults over the macros on Metal5 and TopMetal1.
- The wires are no longer destroyed ahead of ``-end_incremental``. The session itself removes the wires of the
  nets whose pins changed and keeps their global routes where it can.

Trial sessions of the script on the new base, with the same recovery, compared the ways of routing:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Route of the 3,178 resized nets
     - Router DRC
     - Other nets rerouted
     - Hold, func fast
   * - wires destroyed, no guides (first ``make recover``)
     - 1,749
     - not read
     - not read
   * - wires destroyed, base guides
     - 0
     - 523
     - +0.059 ns
   * - as above, ``-end_incremental -allow_congestion``
     - 0
     - 523
     - +0.059 ns
   * - as above, other nets dont_touch
     - 0
     - 523
     - +0.059 ns
   * - wires destroyed, base guides, no layer adjustment
     - 0
     - 536
     - +0.068 ns
   * - wires left to the session, base guides (committed)
     - 0
     - 209
     - +0.074 ns

Hold is that after the first route, against +0.075 ns on the base. With the wires destroyed, the router rerouted the
base's long wire of the flop output ``gen_bank_port[2].u_bank_port.macro_write_data[15]`` (176 fF, 63 fF
afterwards), on a path with no resized cell. Hold into ``buffer0_bank2.u_macro/B_DIN[15]`` fell from +0.272 to
+0.054 ns. The incremental route still moves 209 nets that kept their pins, which the script counts (FLW-0147).
After the committed route the script found four macro data pins below the hold margin and below their base figure
with no resized cell on their path (weight_mem0 and weight_mem1 A_DIN[9] at +0.084 ns and A_DIN[10] at +0.098 ns),
all above the worst hold of the base.

Second run
----------

``make final`` built the base from commit 4890cde (main with release 3.0 merged into this branch), and
``make recover NUM_CORES=4`` built the variant. The recovery reported 1,874 resizes (1,828 down, 46 up), after which
1,803 cells stood at another size, and the checks blamed none of them before routing. The session routed the nets of
the 1,803 resized cells again, and the detailed route ended with no violation in its first call. The routed check
blamed no cell. The stage took 83 s from its start to the GDS. The commits differ from the scripts of the run only
in comments and in where the Makefile sets the variant's paths.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12

   * - Cells resized
     - Down
     - Up
   * - buffers
     - 1,193
     - 10
   * - inverters
     - 278
     - 2
   * - logic gates
     - 319
     - 1

Most are sg13g2_buf_2 to sg13g2_buf_1 (1,019), sg13g2_inv_2 to sg13g2_inv_1 (221) and sg13g2_buf_4 to
sg13g2_buf_1 (100). recover_report.txt has the full list by kind.

Figures of the stage's own report (the layout tool's timer on the flow's extraction, both corners loaded) and of
sign-off. Power is sign-off's (``--only power``, test=workload, typical corner, clk at 7.518 ns).

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - Figure
     - Base
     - Recovered
   * - Setup at 6.667 ns, func, slow (report)
     - +0.465 ns
     - +0.304 ns
   * - Setup at 7.518 ns, func, slow (report)
     - +1.316 ns
     - +1.155 ns
   * - Setup at 7.518 ns, func, slow (sign-off)
     - +1.327 ns
     - +1.188 ns
   * - Hold, func, fast (report, both periods)
     - +0.075 ns
     - +0.075 ns
   * - Hold, shift, fast (report)
     - +0.123 ns
     - +0.123 ns
   * - Hold, capture, fast (report)
     - +0.028 ns
     - +0.028 ns
   * - Hold at fast, sign-off: func, shift, capture
     - +0.0735, +0.1228, +0.1012 ns
     - +0.0735, +0.1228, +0.1010 ns
   * - Removal, capture, fast (sign-off)
     - +0.048 ns
     - +0.048 ns
   * - Setup, shift and capture, slow (report)
     - +4.421, +4.897 ns
     - +3.807, +4.892 ns
   * - Cell area without fill, decoupling and macros
     - 787,698 um2
     - 782,485 um2
   * - Power, sign-off (internal, switching, leakage)
     - 73.73 mW (53.88, 19.77, 0.075)
     - 73.52 mW (53.74, 19.70, 0.075)
   * - Combinational power, sign-off
     - 13.62 mW
     - 13.42 mW
   * - Router DRC
     - 0
     - 0

Sign-off's power fell by 0.21 mW (0.28%), almost all of it in the combinational cells (1.5% of their 13.62 mW).
Clock, register and macro power, about 60 of the 73.7 mW, stay as they were, since the recovery leaves every cell
on a clock alone. Each power run took about 12 minutes.

The report times each mode with both corners in one session on the flow's extraction, and its capture figure
(+0.028 ns) differs from sign-off's, which reads one corner at a time. Sign-off on the recovered variant::

   PASS  electrical   28 of 28 items passed, 184 s
   PASS  slack        57 of 57 items passed, 185 s
   figures: period_ns=7.518 setup_slack_ns=1.1881 hold_slack_ns=0.048255

The base passed both checks too (195 s each). The worst slew is buffer1_bank2.u_macro/B_BIST_ADDR[0] on both
layouts, 0.3985 ns on the base and 0.3984 ns on the variant, against 0.5952 ns at the slow corner.

Not checked
-----------

- Setup at 6.667 ns rests on the stage's report. The 150 MHz configuration (signoff/bfn_150.toml) was not run.
- Sign-off ran slack, electrical and power alone on the variant: no DRC, LVS, antenna, IR drop or equivalence run.
  The router's DRC was clean, and check_antennas in the stage found no net or pin violation.
- With ``FINAL_RESULTS='$(RECOVER_RESULTS)'`` on make's command line, ``make skew``, ``hold-buffers``,
  ``utilization`` and ``decap-report`` passed on the variant (skew within 0.6 ns, hold buffers 3.38% of cell area,
  62.6% utilization, 95.3% of the fill in decoupling). Their reports are written under the base's reports folder.
  The hand-off, the view comparison, the scan, memory test and four-state simulations and the scan description
  were not run on the variant.
- The scan modes are timed only before the stage and in its report. A hold loss there would show in the report and
  at sign-off, not in the stage's own checks.

Release layout
--------------

The stage then ran on the layout of the rebalanced scan groups (commit 180e8ca), where it stopped in legalization
with four overlaps. Two causes were found and mended in flow/recover.tcl. The timer's recovery had made five cells
wider, which cannot be legalized among locked neighbours and recover nothing, so they now go back to their size.
A swap keeps the origin of the master's own frame, which for a rotated cell is not its lower left corner, so a
cell resized and then sized back stood shifted onto its neighbour. Every resized cell is now put back at the lower
left corner and orientation that it had, and every cell stays locked. On the release layout (make signoff of
518661e) the stage sized down 2,853 cells, put back 5, sized back 15 after routing, and kept 2,833 smaller. Its
report reads setup at 6.667 ns +0.439 to +0.324 ns, hold at fast unchanged in every mode within 2 ps, cell area
784,926 to 775,404 um2, and 98.4 to 96.2 mW at 0.1 activity. Sign-off's power in the workload fell from 72.955 mW
(``signoff run signoff/bfn.toml -D variant=base --only power``) to 72.415 mW (the release run), 0.540 mW, of which
0.510 mW in combinational cells (13.717 to 13.207 mW).
