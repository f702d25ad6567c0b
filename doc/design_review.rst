Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who read only the requirements and
the plan. A second review of the plan added cases R1 to R5. Each row gives the failing case, its severity, the fix
that the specification carries, and the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Levels and map were copied at the drain start, so a commit stayed pending for about 2,070 cycles, and every
       commit swapped the weight macros.
     - high
     - The configuration is copied into a frame tag at the fill start, pending clears there, and the commit carries a
       swap bit.
     - Bench run ``test=commits``: a different map and levels before each of several consecutive frames, every beam
       checked.
   * - O2
     - A sink taking one transfer every 16 cycles lost every second transfer, because the drain dropped on a full port
       register.
     - medium
     - The drain waits on a full port register. A sub-channel is dropped only when the next fill of its buffer reaches
       it.
     - Bench run ``test=backpressure``: ready one cycle in 16 with no loss, and a port held not ready with drops counted.
   * - O3
     - A weight read after a commit met the weight swap, so one single-port macro had to serve two requests.
     - medium
     - Every weight access is refused with PSLVERR while a commit is pending.
     - Bench run ``test=pending``.
   * - O4
     - A commit followed by a malformed frame stayed pending until reset.
     - medium
     - The commit applies at a frame start, and each completed frame's tag is copied forward, so a dropped frame loses
       no commit.
     - Bench run ``test=malformed``: commit, malformed frame, good frame with the new configuration.
   * - L1
     - The scan clock generator had no clock in func, macro clock pins had no clock in the scan modes, and scan_en was
       constant in every mode.
     - high
     - scan_clk is defined in func, every macro is clocked through its bank port's group multiplexer, and scan_en is
       free in capture.
     - Sign-off timing in all three modes, and the early sign-off run in CI.
   * - L2
     - presetn during a pending commit cleared APB-side shadow registers that the core still had to copy.
     - high
     - All configuration lives in the clk domain, and the bridge forwards every access over one handshake.
     - Bench run ``test=presetn``.
   * - L3
     - After rst_n alone weight_mem0 became active while it held a half-loaded table.
     - high
     - After rst_n frames are refused until the first commit, the active macro is shown in STATUS, and weight accesses
       go to the shadow macro.
     - Bench run ``test=rstn``.
   * - L4
     - Nothing set the state of the group clock generator, so group_clk0 could start on any of four edges.
     - medium
     - The generator is cleared while test_mode is low, and group_clk0 first rises on the second counted scan_clk edge.
     - Bench run ``test=scan``, and the scan shift simulation on the final netlist.
   * - L5
     - elem_tuser and an APB access in the first cycle after a reset were missed.
     - medium
     - A reset ends at the synchronized release, and the first cycle after reset counts from there.
     - Bench runs ``test=rstn`` and ``test=presetn``.
   * - B1
     - No standard cell was connected to the supply taps, because the followpins and Metal5 straps both run
       horizontally.
     - high
     - TopMetal1 straps at about 75 um pitch join the followpins through via stacks, and Metal5 straps join the
       macros' Metal4 pins to TopMetal1.
     - Sign-off grid and ir in func and shift, and the flow's supply check in CI.
   * - B2
     - The unit estimates were undercounted, so the first outline rested on a wrong total.
     - medium
     - The outline is derived again from the synthesized area at RTL freeze.
     - Cell count at the first synthesis in runs/.
   * - R1
     - With slow sinks the drain of frame n ran while frame n+3 rewrote the tag of buffer n mod 3, so the last
       sub-channels of frame n took frame n+3's levels and map.
     - high
     - Four tags are used by frames in turn, and every drain read carries its level and port number down the drain
       pipeline.
     - Bench run ``test=backpressure`` with a different map and levels on consecutive frames.
   * - R2
     - scan_en was common to the staggered groups, so no timing of it could serve both the staggered shift edges and
       the aligned capture edge.
     - high
     - scan_en is registered once a 40 ns cycle at slot 3, the register drives every scan and test enable, and capture
       pulses in slot 2.
     - Sign-off timing in shift (the enable register to the next group edges, 10 ns) and capture; bench run
       ``test=scan``.
   * - R3
     - A commit request in flight across a short rst_n pulse executed after the reset, although software saw PSLVERR.
     - high
     - rst_n sets a core flag asynchronously, and the core takes no request until the bridge has acknowledged the flag
       with its request low.
     - Bench run ``test=rstn``.
   * - R4
     - presetn during a request cleared its address and data, so the core could execute a different write.
     - high
     - The bridge's address, data and direction registers have no reset and load only when request and acknowledge are
       both low.
     - Bench run ``test=presetn``.
   * - R5
     - Weight writes and commits during the memory test were accepted and then lost.
     - medium
     - While the test runs, weight accesses, shadow writes, commits and a second start are refused with PSLVERR.
     - Bench run ``test=mbist``.

Release 1.2
-----------

The plan of the release 1.2 change (specification, section Release 1.2 in the metal layers) was reviewed before
the patch was made, by one reviewer who read only the specification change and that plan and worked each case
below through it. Rows E1 to E7 are cases that the plan handles, each with the check that shows it. Rows E8 to E12
changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Case
     - Severity
     - Outcome
     - Covered by
   * - E1
     - The three nets of the clear must equal the RTL's status_clear, and the gate network must give
       next = drop | (drain_dropped & !clear).
     - high
     - The nets are those of LEVEL_SATURATED's clear in the base, and the script checks each driver before it edits.
     - Sign-off equiv (against the resynthesized 1.2 RTL) and rtl, register u_config_regs.drain_dropped by its output
       net.
   * - E2
     - A W1C write of bit 12 reaching the core in the cycle of a drop must leave the bit set. A write with bit 12
       clear must keep it.
     - high
     - The drop enters next_n on B1, past the clear.
     - Bench run ``test=drain_status`` (collision, clear and keep), on the RTL and, through sign-off gatesim, on the
       patched netlist.
   * - E3
     - The read path must add exactly DECODE, a read, hit_status, not hit_id and drain_dropped to bit 12, also with
       hit_id and hit_status both high, where ID bit 12 is 0.
     - high
     - read_n takes hit_status and not hit_id, read_value the DECODE term, and _03590_ keeps no other load.
     - Sign-off equiv and rtl; patch report (_03590_ 2 pins before and after).
   * - E4
     - rst_n asserted mid-traffic must clear the bit, and the first STATUS read after the reset must read 0.
     - medium
     - RESET_B joins net6762 of the synchronized core reset.
     - Bench run ``test=drain_status``; sign-off slack (recovery and removal) in func and capture.
   * - E5
     - The revision moves must turn 0x11 into 0x12: bit 0 from TIEHI to TIELO, bit 1 from TIELO to TIEHI.
     - medium
     - The script moves each load of the bit to the tie cell of its new value.
     - Every bench run reads ID 0x4246_4E12; the memory-test and X-check simulations on the patched netlist.
   * - E6
     - Nets that gain loads could break the fanout limit of 8, slew or capacitance, and long new wires could break
       the antenna rule, with no diode to add.
     - medium
     - net6762 and _01149_ end at 7 and 8 loads, the others lower (patch report).
     - Sign-off electrical and antenna, both configurations.
   * - E7
     - Only Metal1 to Metal5 and Via1 to Via4 may change, and every cell must keep its place.
     - high
     - The router routes the 27 touched nets with every other net held. It moved two held neighbours too, on the
       changed layers.
     - Sign-off frozen (base layers, pins, outline, TopVia1 to TopMetal2); ``make compare-masks`` on the GDS.
   * - E8
     - In capture, the register's state reaches read_data[12] through the read path, so the plan's claim that
       nothing observes it was wrong.
     - medium
     - The plan now says that test patterns must treat the register as an unknown source, and that scan tests
       neither it nor its six next-state gates.
     - Not covered: the project has no pattern generator. Listed as open in the README.
   * - E9
     - The plan called the register's clock pin a new connection and a tie input at once.
     - low
     - The spare flip-flop has hung on its leaf since 1.1, and the query looks at data and reset inputs only.
     - Patch report (no clock net among the 27); sign-off clocks and ``make skew``.
   * - E10
     - Metal fill on the changed layers would have to be drawn again.
     - low
     - The block has no metal fill. Filler and decoupling cells are base layers and do not change.
     - Sign-off drc and frozen (base layers).
   * - E11
     - The plan named no repair should hold fail on the path from subchannel_dropped, which the base never
       repaired.
     - medium
     - The free BUF_1 of group 0 is the repair, and a miss that it cannot close is written down.
     - Sign-off slack, hold at the fast corner in every mode.
   * - E12
     - Setup on read_data[12] gains two gates and about 200 um of wire.
     - low
     - None needed unless sign-off shows a miss.
     - Sign-off slack, setup at the slow corner in every mode.
