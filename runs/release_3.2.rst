Release 3.2
===========

Release 3.2 changes how rst_n reaches the core, so that no pin of the 14 macros changes between clk edges when
rst_n falls, and lays out both outlines again from the new RTL. Until release 3.1 rst_n cleared every core
register through the second stage of its synchronizer, the registers that drive the macro pins among them. A reset
during the memory test stopped BIST_EN and the test accesses together, and the wrappers' assertion
quiet_before_bist_switch failed at the next edge (buffer2_bank3 first). In traffic a weight write or read in flight
could see its pins change inside the macro's setup and hold window. The plan's chapter Release 3.2 gives the new
reset, and the interface chapter its effect at the ports: the core enters reset at the second rising clk edge after
rst_n falls and leaves it at the third after rst_n rises, while the beam port registers still clear from the fall.

The same release corrects seven statements of the interface chapter that did not match the design
(runs/interface_corrections.rst), with no change of the design.

Tests
-----

The macro wrappers report, in simulation only, any pin driven from logic that changes outside the time step of a
rising edge of their clock. The bench's run rstn_macros drops rst_n at seeded sub-cycle phases four times during the
memory test and fifteen times in traffic, across WEIGHT writes and 0.1 to 0.5 ns before the edges around the one at
which a write reaches its macro. After each reset in traffic it reads both weight sets back, before and after a
commit with swap, and checks a frame. A write that completed must read new, a write refused after rst_n fell must
read old, and the write in flight may read either.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - RTL
     - rstn_macros
   * - 3.1 (c6c83d2)
     - fails: 686 pin reports and 52 failures of quiet_before_bist_switch over the 19 resets; the bench's own data
       checks pass, so only the wrappers' checks see the fault
   * - 3.2
     - BENCH PASS, 374,252 clk cycles, 9,728 transfers checked, 0 errors

make test-reset-macro-pins requires both outcomes and runs in CI. Sign-off's design.json allows at most 12 bench
runs, so the run is an extra bench of every sign-off configuration, which counts for coverage and mutants. With the
core's release one edge later, the run rstn failed four counter reads in the first cycles after a release until the
bench's model followed the interface chapter; it now passes, and fails on copies of the RTL that release the core at
the second or the fourth edge. make compare-release leaves rstn out, and its other 16 runs stay alike with release
2.1. The capture run keeps its listed miss in the four-state simulator.

Sign-off
--------

Both layouts were built in a clean checkout of commit 799d12d inside the project's workspace, at NUM_CORES 8, with
empty build/ and build_tall/: the wide one by the first ``make signoff SIGNOFF_OPTIONS=--record``, from 15:54, and
the tall one by ``make OUTLINE=tall recover``. Their final DEFs equal those of the project's own builds of the same
files (SHA-256 e97eb8d8... wide, 6515077a... tall). That first make signoff ended at its first configuration:
signoff/bfn.toml was killed for want of memory at 16:20, while a rehearsal of CI ran beside the three sign-off runs,
and signoff/bfn_150.toml failed its mutants check alone (below). Commit 299f017 adds signoff/pending, which lists
the mutants check, and changes no input of the layout, so ``make signoff SIGNOFF_OPTIONS=--record`` (from 17:06) and
``make OUTLINE=tall signoff SIGNOFF_OPTIONS=--record`` (from 18:11), run in the same checkout brought to 299f017,
found each layout up to date and ran its three configurations side by side, five threads each, and then the
project's scripts.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Configuration
     - Verdict
     - Checks
   * - signoff/bfn.toml
     - SIGNOFF OPEN
     - 28 passed, mutants open; goals 7 of 7, power_mw 73.65 (at most 75.6)
   * - signoff/bfn_shift.toml
     - SIGNOFF OPEN
     - 28 passed, mutants open; goals 6 of 6; shift power 26.61 mW
   * - signoff/bfn_150.toml
     - SIGNOFF OPEN
     - 28 passed, mutants open; goals 7 of 7, period 6.667 ns; 82.99 mW at 150 MHz
   * - signoff/bfn_tall.toml
     - SIGNOFF OPEN
     - 28 passed, mutants open; goals 7 of 7, power_mw 73.59 (at most 75.6)
   * - signoff/bfn_tall_shift.toml
     - SIGNOFF OPEN
     - 28 passed, mutants open; goals 6 of 6; shift power 27.24 mW
   * - signoff/bfn_tall_150.toml
     - SIGNOFF OPEN
     - 28 passed, mutants open; goals 7 of 7, period 6.667 ns; 82.92 mW at 150 MHz

The one open check is the same in every configuration::

   OPEN  mutants      1 of 2 items passed, 3784 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The draw moved with the RTL and picks a new mutant (16, presetn in the scan modes kept from the APB bridge's
acknowledge synchronizer) besides the four survivors of release 3.0; runs/mutants.rst, Release 3.2 RTL, gives each.
Every other check passes, the crossings among them (12 of 12: rst_n reaches only the two stages of its
synchronizer, and stage_0 feeds stage_1 alone), as do the equivalence of the final netlist with the synthesized one
(6,579 registers' next states, clocks and resets, and 4,004 macro inputs), the RTL comparison, LVS, DRC with 590
rules, antennas, the grid and the static drop.

Scripts of the wide layout: skew, hold-buffers, utilization, decap-report, check, check-flow and handoff passed in
make signoff, which then stopped at compare-views:

::

   MISS  bfn_func_slow.lib scan_in[12] pclk hold_rising fall: in the view, and no such path on the layout
   MISS  bfn_func_slow.lib scan_in[12] pclk hold_rising rise: in the view, and no such path on the layout
   bfn_func_slow.lib       1864 arcs  worst +0.003 ns at beam_tlast[1] clk rising_edge/early fall             MISS
   VIEW COMPARE FAIL

The same two arcs miss in the six views of func and func_150, and every other arc of the 12 views is within 3 ps of
flat timing. Chain 12 now starts at u_apb_bridge.address[4], a register on pclk in func (in 3.1 it started at a
butterfly register). The functional constraints time the scan ports against clk alone and cut hold from clk to
pclk, so flat timing has no hold path from scan_in[12]. The timing view writer cannot carry a cut between two
clocks and writes a hold arc against pclk. The cure is to time the scan ports against pclk as well in func, which
changes the constraints of every sign-off run, and it was not done in this release. The scripts after it were run
by hand in the same checkout with make signoff's variables, one after another, and each passed: check-chains (16
chains, 409 to 413 registers, 1.0% apart), sim-scan (16 chains, 826 shifts), sim-mbist (good macros, and
buffer1_bank2 faulty named alone), sim-xcheck, shift-activity, check-eco-null (148,252 cells, 477 ports and 46,112
nets equal), compare-release (16 runs alike, rstn left out) and power-breakdown.

Scripts of the tall layout: make OUTLINE=tall signoff ran every one, and each passed, compare-views among them
(every arc of the 12 views within 3 ps, chain 12 starting at a clk register there), check-chains (409 to 413
registers, 1.0% apart), sim-scan (826 shifts), sim-mbist, sim-xcheck, shift-activity, check-eco-null (138,043
cells, 477 ports and 45,436 nets equal), compare-release (16 runs alike, rstn left out) and power-breakdown. It
ended ``NOT SIGNED OFF: sign-off is open, see signoff/pending``.

The ``--release`` runs were not made: the open mutants check fails them by rule.

Both outlines
-------------

Sign-off figures of release 3.2 beside those of 3.0 (wide) and 3.1 (tall), slow, typical and fast corner for
setup, fast corner for hold.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Wide (3.0 -> 3.2)
     - Tall (3.1 -> 3.2)
   * - Setup func 133 MHz (ns)
     - +1.185 -> +1.187 / +2.238 / +2.757
     - +1.283 -> +1.268 / +2.439 / +2.874
   * - Setup func 150 MHz (ns)
     - +0.334 -> +0.336 / +1.387 / +1.906
     - +0.432 -> +0.417 / +1.588 / +2.023
   * - Setup shift, capture (ns)
     - +4.071, +5.145 -> +4.326, +5.107
     - +4.425, +4.685 -> +4.196, +4.534
   * - Hold func, shift, capture (ns)
     - +0.077, +0.131, +0.107 -> +0.122, +0.113, +0.078
     - +0.097, +0.097, +0.052 -> +0.088, +0.123, +0.123
   * - Power 133 MHz, 150 MHz, shift (mW)
     - 72.42, 81.61, 26.43 -> 73.65, 82.99, 26.61
     - 73.27, 82.56, 27.53 -> 73.59, 82.92, 27.24
   * - Static drop func 133, 150, shift
     - 0.54%, 0.61%, 0.21% -> 0.50%, 0.57%, 0.17%
     - 0.63%, 0.71%, 0.21% -> 0.59%, 0.67%, 0.21%
   * - Skew clk, worst group at slow (ns)
     - 0.293, 0.265 -> 0.299, 0.299
     - 0.385, 0.295 -> 0.285, 0.202
   * - Hold buffers
     - 2.61% -> 2.88%
     - 2.94% -> 2.41%
   * - Cells synthesized (sign-off), registers
     - 32,407 -> 33,505, 6,579
     - 32,407 -> 33,505, 6,579

The new RTL adds four reset registers and about 1,100 cells of synthesized logic, most of them the synchronous
reset terms of the about 720 macro pin registers and the opened gates. The power at 133 MHz rises by 1.23 mW (wide) and
0.32 mW (tall), and stays under the goal of 75.6 mW in both.

Layouts on the way
------------------

runs/README.rst, rows R31a to R31h, gives the layouts between the first RTL of this release and the one signed off,
with the flow's own figures after the power recovery. Each row's cause was read from its worst path: the single
hold round after routing left a bank's write data pin short, since the routed wire's sharper slew raises the
macro's hold time; the flow's constraints did not time capture's simultaneous group clocks or the scan modes' port
delays, which sign-off times; and a tall layout ended its routing below zero at 6.667 ns on a butterfly path whose
nets cross a row of banks. Sign-off's crossing check on the layout of the first RTL failed twice, and the second
RTL answers it.

CI
--

.ci/run in a fresh shallow clone of 299f017 with an empty HOME, alone on the machine, ended with exit 0 in 16
minutes (19:11 to 19:27), the reset test, the function sign-off with the extra bench and the comparison with
release 2.1 among its steps. The commits after 299f017 change only records and documents.

Not done
--------

The ``--release`` runs, the kit's extra DRC rules, and a design review of the change were not run for release 3.2.
