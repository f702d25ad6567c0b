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
     - The commit applies at a frame start, or as soon as the receiver is not inside a frame, and each completed
       frame's tag is copied forward, so a dropped frame loses no commit.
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
     - The core's reset sets a core flag, and the core takes no request until the bridge has acknowledged the flag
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

Release 2.0
-----------

The plan of release 2.0 (specification, section Release 2.0 at 150 MHz) was reviewed before the release layout was
built, by one reviewer who read only the specification and that plan and worked concrete cases through it: the
latency and the engine stages, the memory test through the BIST pins in every mode, the utilization budget and the
slow-sink latency. Rows G1 to G20 give each case and what became of it. Rows marked open are listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Case
     - Severity
     - Outcome
     - Covered by
   * - G1
     - The slow-sink latency of 2,073 cycles holds when the eight sinks take their transfers in the same cycle. With
       the sinks one in 16 but in staggered phases, the drain's single register for each port leaves it 8 cycles to
       refill a port, a sub-channel takes about 21 cycles, and latency and drops grow from frame to frame.
     - high
     - Open in 2.0. Closed in 2.1: the drain serves the ports of a sub-channel in the order in which they free up
       (plan, Release 2.1). In the cycle model, phases against the port order stretch a sub-channel to 19 cycles on
       average in 2.0, and phases in the port order (port p at 2p) do not stretch it.
     - Bench run backpressure of 2.1 (staggered sinks, four mixes): 2,087 cycles, no drop; the same bench on the
       2.0 RTL: 5,143 cycles and 225 drops. Random phases in the same run, added after the release's sign-off
       runs (six mixes of random slots, each sink ready only in its slot): at most 2,087 cycles and no drop in 180
       mixes (30 seeds) on the 2.1 RTL, 3,455 to 3,700 cycles and up to 27 drops on the 2.0 RTL.
   * - G2
     - The latency formula gives 1,567 cycles, and the plan of 2.0 gave 1,568.
     - low
     - The formula counts to the port register and the bench to the transfer at the port, one cycle later. The
       plan now gives both.
     - Bench run workload, FIGURE latency_cycles 1,568.
   * - G3
     - No pipeline stage is added, on the strength of the 1.2 layout at 6.667 ns. The first trial placement failed
       by 1.51 ns.
     - medium
     - The trial's synthesis aimed at a looser clock; with the functional constraints the release layout closes at
       6.667 ns with no stage added. Should a stage be added later, the checks that the review listed (L below 240,
       the drain's depth under 8 and under the fill's lead, the controls carried with each butterfly) apply.
     - Sign-off bfn-150 slack; the bench at 6.667 ns in bfn-150.
   * - G4
     - The functional units, not the controller, now drive the functional pins, so nothing in the plan kept them
       idle around a change of BIST_EN.
     - high
     - The datapath is flushed from the start of the test until ten cycles after the controller drops its enable,
       nine after the pins do. Assertions in sram_1p and sram_2p require both pin sets idle in the cycle before a
       change of BIST_EN, in its cycle and in the cycle after.
     - The assertions in every bench run; make test-bist-switch fails them on a controller that reads with the
       enable.
   * - G5
     - What drives BIST_CLK was not stated.
     - medium
     - Each BIST_CLK is the net of the port's CLK, in the wrappers, and the plan says so.
     - Memory-test simulation on the final netlist; LVS.
   * - G6
     - Reset and scan of the test-bus copies: their reset value, rst_n in mid-test, their state after shift.
     - medium
     - The copies reset to 0 with the core reset, as the bank-port registers that they replace did, so a rst_n in
       mid-test drops BIST_EN and BIST_MEN together, as in 1.2. After shift the copies hold scan data, and BIST_MEN
       stays gated by test_mode. Function after scan starts with rst_n.
     - Bench runs rstn, scan and capture. The BIST pins are not checked for unknowns after reset.
   * - G7
     - The column copies are equal registers, the strobes now equal their enables, and the register count did not
       reconcile.
     - medium
     - Synthesis keeps equal registers by policy, so each column keeps its copy. 37 registers went (13 test
       enables, 24 strobes only the test used) and 41 came (14 + 14 + 13), 6,484 to 6,488. The port A read strobe
       and port B write strobe keep their registers, one a macro pin as before; without them the groups are
       1,638, 1,612, 1,606 and 1,605 registers, chains 2.2% apart, and balance would need part of the
       configuration registers in another group.
     - Sign-off rtl and equiv (registers by name); make check-chains.
   * - G8
     - The scan group sizes of 2.0 were not given.
     - medium
     - Stitched chains of the release layout: 403 to 410 registers, 1.7% apart.
     - make check-chains; make sim-scan through all 16 chains on the final netlist.
   * - G9
     - In shift, group 3 clocks on the slot 3 edge that loads the scan enable register, and the held tree cannot
       take hold buffers.
     - medium
     - Hold on the scan enable is timed in capture at every corner by sign-off, and met.
     - Sign-off bfn-shift slack, capture hold at the fast corner.
   * - G10
     - The second slew round after routing has no later repair, and held nets cannot be repaired.
     - low
     - The flow reports the slew and load violators after its last round, and sign-off judges every pin.
     - Sign-off electrical in every mode and corner.
   * - G11
     - The 150 MHz grade does not say at what rate the neighbours run, nor whether the 2,100-cycle goals are
       cycles or time.
     - medium
     - The grade runs the whole path at 150 MHz: the channelizer sends a sample in each core cycle and the sinks
       count in core cycles, as the bench at 6.667 ns drives them, and the goals stay in cycles. A chip that kept
       its neighbours at 133 MHz would not need this grade.
     - Bench in bfn-150 at 6.667 ns, FIGUREs vector_cycles, latency_cycles and slow_sink_latency_cycles.
   * - G12
     - The specification defined ID bits 7 to 0 as the release, by which 2.0 would read 0x20.
     - medium
     - Both chapters now define them as the revision of the register interface, which a speed grade keeps.
     - Every bench run reads the ID 0x4246_4E12.
   * - G13
     - The Memory test section still said the test drove the macros from the bank ports' registers.
     - low
     - Corrected.
     - Text.
   * - G14
     - A test-bus address bit reaches 12 macro pins and the write-ones bit 384, over the fanout limit of 8.
     - low
     - Repair builds the trees; the plan's text is corrected.
     - Sign-off electrical (fanout, slew, capacitance).
   * - G15
     - The copies shift and toggle the BIST pins' trees in shift, which adds to shift power.
     - low
     - Measured again on the release layout.
     - Sign-off bfn-shift power and ir; make shift-activity.
   * - G16
     - Cells added after synthesis (scan enable tree, repair at 6.667 ns) are not budgeted.
     - medium
     - They do not count in the starting utilization. The routed utilization and the hold buffers of the release
       are reported.
     - make utilization; make hold-buffers.
   * - G17
     - "One sample before the first write" is loose: the fill's write lands at least W + 1 cycles after the drop.
     - low
     - The wording now says the drop comes before the first write of the next frame can reach the sub-channel.
     - Bench runs workload and backpressure (drops).
   * - G18
     - The margins at 6.667 ns are not restated, and the functional budget of the scan ports needs its reason.
     - low
     - The port budgets are those of the specification in ns and are held by the 150 MHz configuration; the scan
       ports keep the 3.75 ns of the demodulator ports in functional mode.
     - Sign-off bfn-150 sdc and slack.
   * - G19
     - A frame that is being received when the memory test starts falls in none of the frame counters.
     - low
     - Open in 2.0. Closed in 2.1: the frame counts once in REFUSED_COUNT and sets FRAME_DROPPED, and the ID reads
       revision 1.3.
     - Bench run mbist of 2.1 (test started after 500 samples of a frame); on the 2.0 RTL it reads REFUSED_COUNT
       one short.
   * - G20
     - The read latency, the compare alignment, the port A and B passes, the weight macros on port A only, the
       write-ones bit and a fault named alone.
     - high
     - Handled by the plan.
     - Bench run mbist; make sim-mbist on the final netlist with a faulty macro.

Release 2.1
-----------

The plan of release 2.1 (specification, section Release 2.1) was reviewed by one reviewer who read only the
specification and that plan, and who worked the cases through a cycle model of their own: sinks in every phase, a
sink that stops and resumes, a reset of either domain in mid-frame, the memory test started in mid-frame, and the
added cells against the free sites near the drain. Resets of either domain, the room for the added cells, the ID and
the chains held. Rows H1 to H10 give the faults that were shown and what became of them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Case
     - Severity
     - Outcome
     - Covered by
   * - H1
     - With the sinks in phase, one port's beam_tready low for 17 cycles in mid-frame can raise every later frame
       by 16 cycles while frames stay back to back, and later stops add up.
     - medium
     - No change of the design. Sinks that take exactly one transfer in 16 cycles cannot catch up, and the drain
       cannot serve a port that is not ready. The interface chapter states the rule, and the README lists it.
     - The reviewer's and the plan's cycle models; bench run backpressure of 2.1 (sink stop: port 3 misses one
       slot and then 40 more, with the sinks in phase and at slot 14 - 2p; latency within the rule, nothing
       dropped), added after the release's sign-off runs.
   * - H2
     - The slack before a drop is 3,063 - L, 976 cycles at 2,087, and the plan gave 3,064 - L and 982.
     - low
     - Corrected in the plan, with the margin stated as 61 missed slots.
     - The cycle models (stops of up to 976 cycles lost nothing in 3,000 random mixes).
   * - H3
     - A memory test that starts in the cycle of a new frame's elem_tuser beat leaves that frame counted nowhere.
     - medium
     - Fixed in the RTL patch: the elem_tuser branch comes first, so the old frame counts as malformed and the new
       start is refused. Every frame start ends in exactly one counter.
     - Bench run mbist of 2.1, the start of the test swept around a frame start.
   * - H4
     - The scan enable tree has 6 free loads in the block, and the eight new scan flops need eight.
     - medium
     - The layout patch hangs a new leaf buffer beside the nearest leaves, on the net that drives them, where no
       leaf within 100 um has room, for the scan enable and the clock alike, and joins the reset to an existing
       branch with room.
     - Sign-off electrical and slack in shift and capture; make sim-scan through all 16 chains on the final netlist.
   * - H5
     - The frozen table names only the swept cells and the added registers, and every gap of the 2.0 layout holds
       fill.
     - medium
     - The patch removes the fill, places the new cells and fills again. The frozen check counts placement changes
       of the start's logic cells, and the table, written from the patch's report, names every swept cell, the added
       registers and the new clock leaf buffer. No cell of 2.0 is resized or moved.
     - Sign-off frozen; make check-frozen-table; goal cells_moved.
   * - H6
     - The changed-register list and the cell counts leave out the receiver.
     - low
     - The cone comparison covers every register input of the block; the receiver's frame_refused, frame_malformed
       and malformed_owed are in the patch, and their cones are placed at their pins.
     - Sign-off equiv and rtl of the patched layout against the patched RTL.
   * - H7
     - Nothing checks that the rebuilt 2.0 database is the layout that 2.0 signed off.
     - low
     - make check-base compares the SHA-256 of the rebuilt final DEF with that of the DEF of the 2.0 sign-off.
     - make check-base, a step of make signoff.
   * - H8
     - The window argument assumes the takes of one sub-channel within 16 cycles, which fails in the steady state of
       port p at slot (4 - 2p) mod 16 started from an idle drain.
     - low
     - The plan names the cases that the argument leaves out and rests them on the cycle model and the bench.
     - The cycle models; bench run backpressure of 2.1 (staggered sinks, four mixes).
   * - H9
     - The plan said that scan stays as it is, while four chains grow by two registers.
     - low
     - Reworded.
     - make check-chains on the scan description of 2.1.
   * - H10
     - In four states the capture run's memory test reads every macro's data as unknown, since no macro is read
       before it, and the compares in bank_port and weight_unit take an unknown mismatch for a match, so FAIL stays
       low. Any known read data fails every macro, as the interface states.
     - low
     - A finding of the design in four-state simulation alone; no change. The capture run stays in the bench and
       fails under the four-state simulator, and passes in the sign-off bench.
     - Bench run capture in the four-state simulator (listed miss); sign-off bench.

Release 3.0
-----------

The power changes of release 3.0 (specification, section Release 3.0) were reviewed by one reviewer who read only
the specification with its earlier releases, the interface chapter and the earlier reviews. The cases were worked
through a cycle model of the reviewer's own in Python. It holds the engine's schedule and bank mapping with two
butterfly units and L = 13, the stage-3 write mask in three forms, a bank port's macro output, read strobe and
read-data register, the drain pipeline with its valid bits, the memory test controller's enable with the test bus
copies, and the slots of the scan clock generator. Each gated register was compared with a register on the free
clock over random reads, gaps, back-to-back accesses and tests, and the mask was run over back-to-back frames with
random maps, repeated beams, a gap and a commit on every frame. Resets, the configuration's access and answer
registers and the counters were worked by hand, and the added area was estimated from the slow library's cell
areas. Rows J1 to J19 give each case and what the specification should do about it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - J1
     - Bank port read data (P1, P2) and the port A address (P3): a read in the last cycle before a gap, back-to-back
       reads, port B writes to the row just read, a compare on port A and on port B, and the first read after a
       test. In the model a read-data register that loads at the edge after the macro samples its read (the read
       strobe delayed by one register, P2's 12 registers) or on bist_check equals a register on the free clock in
       every cycle, because the macro's output changes only at a read. A gate opened by the strobe register itself
       would load the word of the previous read. A functional read never meets a compare, because the datapath is
       flushed from the start of the test until ten cycles after BIST_EN falls. The address gate takes the select
       of the hold multiplexer that it replaces.
     - none
     - None needed.
     - ``test=workload``, ``test=backpressure``, ``test=mbist``, ``test=mbist_midframe``.
   * - J2
     - Weight read-data registers and the configuration's answer: weighting reads after a commit with SWAP, an APB
       weight read and write, a weight access refused while a commit is pending, and a refused memory test start.
       The answer loads in DECODE for every register access and every refusal, and again on the weight answer after
       the weight macro's read-data register has loaded, as before. The read data and error flag that the bridge
       samples are therefore those of release 2.1. Row P5 says that the answer loads in one state and then names
       two.
     - none
     - None needed. Row P5 should name both loads.
     - ``test=pending``, ``test=commits`` (weight read-back to be confirmed).
   * - J3
     - Access registers and counters (P5): an access in the first cycle after each reset, presetn during an access,
       an elem_tuser beat in the first cycle after rst_n, and a beat with elem_tuser and elem_tlast that cuts a frame
       and so gives two malformed frames. The access registers load only in ALIGN, as their hold multiplexers did.
       The counters have no clear but rst_n, which acts through the asynchronous reset under a closed gate, and the
       frame refused in the first cycle after reset loads REFUSED_COUNT through its enable. Each counter's enable
       must be its whole increment, including the frame that the receiver carries in malformed_owed. The STATUS
       sticky bits stay on the free clock, so a W1C clear in a cycle without an event still takes effect.
     - none
     - None needed. Row P5's runs should add malformed and mbist, which exercise MALFORMED_COUNT and
       REFUSED_COUNT.
     - ``test=rstn``, ``test=presetn``, ``test=drain_status``, ``test=malformed``, ``test=mbist``.
   * - J4
     - Drain datapath (P4): reads in 5%, 50% and 95% of cycles, a single read after an idle drain, a sub-channel
       dropped with reads in flight, and a memory test started in mid-drain. In the model a six-stage pipeline gated
       by the issue or any valid stage but the last gave the free pipeline's word in all 100,066 transfers. The last
       stage holds after the gate closes, and the port register has taken it at that edge, because the drain reads
       only a free port. The valid bits stay on the free clock and empty the pipeline at the start of a test.
     - none
     - None needed.
     - ``test=backpressure``, ``test=staggered``, ``test=sink_stop``, ``test=random_phases``,
       ``test=mbist_midframe``.
   * - J5
     - Memory test controller and test bus copies: a test started in mid-frame, the end of a test, the first frame
       after it, and rst_n in mid-test. In the model the copies, clocked while the controller's enable or their own
       is high, equal free copies in every cycle. BIST_EN rises and falls one cycle after the controller's enable,
       with idle strobes on both sides. This holds only if the ten cycles of flush after BIST_EN falls are counted
       outside IDLE or by a register outside the gate. A count kept in IDLE would stop with the clock, and frames
       would stay refused.
     - none
     - None needed if the count stays outside IDLE. The chapter should say where it is kept.
     - ``test=mbist``, ``test=mbist_midframe``, ``test=capture``, the assertions in sram_1p and sram_2p (a frame
       after the test's commit to be confirmed).
   * - J6
     - Stage-3 write mask (P6) across frames: three back-to-back frames with random maps, the same with a gap of 50
       cycles, maps with repeated beams (one beam on every port, two beams on four ports each), a commit on every
       frame, and a frame after a dropped one, whose transform starts at least 1,024 cycles after the last. With the
       new mask waiting in its own register until no stage-3 result is in flight, every sent beam holds its frame's
       stage-3 result and every operand read sees the previous stage. A single mask register loaded at the
       transform start left 26 sent beams stale in three frames, all written in the last L cycles of stage 3.
     - none
     - None needed.
     - ``test=commits``, ``test=workload``, ``test=backpressure``.
   * - J7
     - The chapter does not say how a write-back is known to be of the last stage. If the engine judged it by its
       issue counter, the stage-2 results that land in the first 13 cycles of stage 3 would be masked, and about 25
       operand reads a frame would see stage 1 (75 in three frames of the model).
     - low
     - Each write-back carries its stage, as it carries its buffer number, and the mask acts on that bit.
     - ``test=workload``, ``test=commits`` (every beam checked).
   * - J8
     - Bank writes. With one enable a written word, a frame writes 4,608 words with eight distinct beams sent and
       4,160 with one, not 4,224. 4,224 is what one enable a butterfly gives, and with that enable the map of beams
       0 to 7, whose positions are all even and each in a pair of its own, saves nothing (5,120).
     - low
     - Correct the figure, state that each of the four write ports has its own enable, and give P6's 1.76 mW for
       the workload's map.
     - make power-breakdown on the release's power run counts the bank writes of a frame from the macros' enable
       duties (4,601 a frame in the run of layout 2cc1846, 4,608 expected).
   * - J9
     - The drain's map copy is loaded at its start, and target_bank, target_row and target_beam are chosen from it
       in every cycle. The drain spends exactly two cycles at a frame boundary, and the argument of release 2.1 has
       no spare cycle there. If the copy loads at the end of the second cycle, the first read of the frame takes the
       previous frame's beam for its port, and a third cycle would lengthen every boundary.
     - low
     - Load the copy from the next frame's tag in the first boundary cycle, so that the second chooses the first
       port from it, and say so.
     - ``test=commits`` (a different map on every frame), ``test=random_phases`` and ``test=staggered`` (period and
       latency across the boundary, to be confirmed).
   * - J10
     - Memory test and scan through the gates. Shift, with the gates' test enable high, clocks every gated register
       in its group's slot. Capture, with it low, loads a gated register only when its functional enable, set up
       from scanned registers, is high. At the end of a shift cycle, group 3's gates close on the slot 3 edge that
       also changes the enable, the hold case of the scan flops (review of release 2.0, G9) with an earlier clock. A
       memory test in capture cycles loads the read-data registers on bist_check from the disabled macros and still
       fails every macro.
     - none
     - None needed.
     - ``test=scan``, ``test=capture``, make sim-scan on the final netlist, sign-off hold in shift and capture.
   * - J11
     - The chapter puts scan_en on every gate's test enable. The pin changes up to 16 ns after a slot 3 edge, after
       group 0's edge of that cycle, so a gate on the pin follows the enable of the next cycle. In the model, over
       scan cycles shift, shift, capture, shift, shift, gates on the pin dropped three pulses of groups 1 to 3 while
       their chains shifted. Each gate can also serve registers of one group only, which the counts (one gate for the
       drain's datapath, five for the weight registers, the controller and the copies of groups 2 and 3) assume
       without saying.
     - low
     - Name the generator's sampled scan enable, which drives every chain and gate (interface chapter, section
       Test), and give the group of each gate.
     - ``test=scan``, make sim-scan through all 16 chains.
   * - J12
     - rst_n and presetn in mid-frame, with an access in the first cycle after each. Every gated group either is
       reset (the enables, valid bits, counters, controller, copies and decoding) or is read only with a
       valid bit or after its own load (read data, addresses, the drain's stages, the masks and the map copy). The
       enables are reset registers, so the gates are closed at the release and the first access after it loads
       through them. presetn resets no gated register, and the core's access registers load only in ALIGN, from
       bridge registers that presetn leaves alone.
     - none
     - None needed.
     - ``test=rstn``, ``test=presetn``, ``test=drain_status``.
   * - J13
     - Utilization. The chapter names the added cells but gives no area. At the slow library's areas the 48 gates
       (sg13g2_slgcp_1) come to about 1,480 um2, the 79 registers (12 in P2, 1 in P5, 32 in P6, 2 for the weight
       macros, 32 for the drain's map) to 3,870 um2, and the mask decode, the map's tag select, the loads and the
       mask select at the four write ports to about 5,300 um2. The 172 hold multiplexers removed (P3, access and
       answer) take 3,120 um2 away, which leaves about 7,600 um2 of the 12,021 um2 below 56%. The base of 1,816,144
       um2 is 4,467 um2 below release 2.0's synthesis with the functional constraints, although release 2.1 added
       registers and grew the drain. At 2.0's constraints the room would be about 6,700 um2, and the release would
       start at 56.03%. P7's 38,600 um2 counts scan flops, while starting utilization is measured before scan
       replacement, which does not change its outcome.
     - medium
     - Give the period and constraints of the base synthesis, an area for each change, and the order in which
       changes are dropped if the synthesized release exceeds 56%. Judge it by make check on the release's
       synthesis before the floorplan.
     - make utilization and make check (starting utilization) in CI and make signoff. The release's synthesis at
       6.667 ns with the functional constraints, as for 2.0 and 2.1, gives 1,824,302 um2, 55.88% of the core
       (specification, Release 3.0, Utilization).
   * - J14
     - Power goal. The rows add to 9.95 mW without P10 against the 8.47 mW needed to go from 84.07 to 75.6 mW, so
       the margin is 1.5 mW on estimates. The clock pins of the 79 new registers and 48 gates (about 0.4 mW at
       2.1's average of 3.2 uW a register) and the overlap of P6 with the tied port A data (both remove write-data
       toggles) are not taken off. The specification's Power grid section gives 106.0 mW for the same workload on
       release 1.1, with 41.7 mW in the macros against 20.9 mW in 2.1's breakdown.
     - low
     - Subtract the costs and overlaps, state that the base and the goal come from the same power run (configuration,
       bench window, SRAM model), and say which change follows if the goal is missed.
     - Sign-off goal power_mw on the workload's activity.
   * - J15
     - The chapter calls every enable a register or a short decode. The enables of P3 and P4 are the read decisions
       of the engine and the drain, on the bank select and the drain's port choice that the chapter shortened for
       6.667 ns. A gate's clock pin leads its registers by the subtree below it, and placed timing with ideal clocks
       does not see that.
     - low
     - Take P4's enable from the registered issue and leave its first stage on the free clock, or report
       clock-gating setup after the clock tree at 6.667 ns at every corner.
     - Sign-off slack in bfn-150, whose timing checks the gates' enables: setup +0.334 ns at the slow corner, worst
       on a macro read, in make signoff of release 3.0.
   * - J16
     - P10 sizes cells down on the routed layout with slack kept at both grades. It does not name shift and capture,
       where shift hold is most of the repair, nor the cells that it must leave (clock and scan enable trees, spare,
       revision and tie cells, hold buffers), nor routing and extraction after it.
     - low
     - Name the modes and the excluded cells, and route and extract again before sign-off.
     - Sign-off timing and electrical checks in every mode and corner.
   * - J17
     - The chapter says that the function at every port is that of release 2.1, and no check compares the two. The
       bench checks against the specification, which leaves the order of ports within a sub-channel and the answer
       time of an access free.
     - low
     - Run every bench run on the RTL of 2.1 and of 3.0 and compare the port and APB traces cycle by cycle. The valid
       bits and sequence registers stay on the free clock, so the traces must be identical.
     - make compare-release (in CI): all 17 bench runs on the RTL of 2.1 and of 3.0, every output change compared
       with its time. All 17 alike; outputs after scan shifts, until the next rst_n, are left out, since the RTL has
       no chains. The comparison fails on a drain that inverts one bit of each beam word.
   * - J18
     - Port A of the buffer macros with tied data inputs. The test writes through BIST_DIN, which BIST_EN selects
       inside the macro, so the port A pass of the test and the function are unchanged.
     - none
     - None needed.
     - ``test=mbist``, make sim-mbist on the final netlist with a faulty macro.
   * - J19
     - The interface chapter names no release 3.0. Its ID row gives 0x4246_4E13 for release 2.1 and its clk row the
       faster grade of release 2.0.
     - low
     - Say there that release 3.0 reads 0x4246_4E13 and serves both grades.
     - Every bench run reads the ID.

Release 3.1
-----------

The chapter on the tall outline (specification, section Release 3.1) was reviewed by one reviewer who read only
the requirements and that chapter, with the kit's macro and cell views for technology figures. The cases were
worked by hand and in short Python computations of the reviewer's own: area, pin spacing and tracks from the
chapter's geometry, buffered wire delay from the slow Liberty and the platform's wire RC (0.45 to 0.70 ns/mm), the
macro read path from the bank's Liberty, and the static drop of a pinned strap with the load placed as the
chapter's table places it. Rows K1 to K13 give each case, what the chapter does about it and the run that settles
it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The requirements ask for an outline of about 4:3, wider than tall, and the tall die is 0.750.
     - high
     - The tall outline is a second layout for the chip's second floorplan, whose slot is taller than wide. The
       wide outline stays the default and is unchanged. The floorplan check reads the outline of the layout that
       it checks (OUTLINE), and holds the tall one to 0.70 to 0.80 with the wide one's pin order.
     - make check on each outline, in make signoff and in CI.
   * - K2
     - Shift drop. The requirements say that shift draws close to full-load current. With all of the logic's
       current drawn in channel 2 at mid-height, the chapter's strap model gives 20.1 mV at 1.25 times full load,
       over the 19.2 mV limit.
     - high
     - The limit in shift is stated at the power of shifting random scan data, which sign-off measures with the
       bench's shift run. The chapter's third of the functional power was an estimate and is replaced by that run.
     - Sign-off ir of bfn_tall_shift: 2.51 mV (0.21%) at 27.53 mW (make signoff of 4c9450e).
   * - K3
     - Functional drop. With the load at mid-height and the bank accesses spread over the rows, the strap model
       gives 15.4 mV at 1.25 times the workload, not about 9 mV, and the scaling from the wide outline does not
       hold.
     - medium
     - The limit of 19.2 mV (1.6%) is already stated at the workload's own power, 2% at 1.25 times, so the factor
       does not apply twice. The chapter gives the measured drop and drops the scaled estimate.
     - Sign-off ir of bfn_tall and bfn_tall_150: 7.53 mV (0.63%) at 73.27 mW and 8.49 mV (0.71%) at 82.56 mW.
   * - K4
     - The longest bank-port wire runs from channel 3 (about 1.69 mm to the middle of channel 2), not from channel
       1. It leaves 3.9 ns at 6.667 ns.
     - low
     - Corrected in the chapter.
     - Sign-off slack at both grades: +1.283 ns at 133 MHz, +0.432 ns at 150 MHz (slow corner).
   * - K5
     - Placed nets of 1.9 to 2.0 mm inside a butterfly show that its registers spread over much of channel 2, at a
       routed slack of +0.061 ns at 6.667 ns.
     - medium
     - No fence. Nine tenths of each butterfly's registers lie within about 450 to 550 um by 330 to 440 um in the
       east half of channel 2, and the long nets are a few partial products pulled toward the engine and the bank
       ports. The +0.061 ns came from bank reads whose registers the placer had pulled from the pins, and with the
       registers at the pin edges the routed layout reads +0.326 ns (flow) before sign-off.
     - Sign-off slack of bfn_tall_150: +0.432 ns.
   * - K6
     - The macro read path keeps 0.41 to 0.68 ns at 6.667 ns only while each bank's clock and its read registers
       stay within about 0.4 ns. The memory test must compare at the bank ports.
     - low
     - The read registers stand at the pin edges and share the bank port's leaves of the tree, as in the wide
       outline. The memory test compares in each bank port (specification, Memory test).
     - Sign-off slack at both grades (the read registers now stand at the pin edges), make sim-mbist on the final
       netlist (pass, a faulty macro named alone).
   * - K7
     - The beam outputs' budget of 3.75 ns with 2.0 to 2.4 ns of insertion may miss at 6.667 ns.
     - medium
     - Port budgets are counted from the mean clock arrival (integration notes, Neighbours and port budgets), so
       the insertion is not spent twice.
     - Sign-off slack of bfn_tall_150 (57 of 57 items, ports among them).
   * - K8
     - The insertion spread of 1.83 to 2.31 ns exceeds the 0.45 ns that the chapter says the tree keeps, and the
       group trees and their offsets are not given.
     - medium
     - The spread is the tree builder's estimate over all sinks, clock gates' outputs included, and the bound
       applies to its own skew. The chapter gives the skew of every clock from the routed layout.
     - make skew: clk 0.385 ns, groups 0.134 to 0.295 ns; sign-off hold in capture +0.052 ns; make hold-buffers
       2.94%.
   * - K9
     - 678 nets between channels 2 and 3 are 105% of the gap's 648 tracks, and TopMetal1 keeps about 470 tracks
       beside its straps, so nets must climb over the banks at the mouths.
     - medium
     - The chapter gives the straps' share of TopMetal1. The router uses the flow's tracks of 0.48 um on Metal2
       and Metal4 (flow/tracks.tcl).
     - Detailed route with no violation; sign-off drc and routing pass.
   * - K10
     - The channel heights sum to 12.1 um less than the core's free height, and are not one scale of the start.
     - low
     - Every bank row is snapped to the placement rows, down for the upper row of a pair and up for the lower,
       which takes the 12.1 um. The chapter gives the rows' positions.
     - make check (channels measured from the placed banks).
   * - K11
     - Area, utilization, macro fit and halos recomputed.
     - none
     - None needed.
     - make utilization.
   * - K12
     - The south pins take 154.7 of the 155.9 um gap, and a pin that snaps beside the gap would land on a bank.
     - low
     - The floorplan check of the tall outline finds every south pin inside the gap.
     - make check, test-pin-order-check (fails on a south pin moved beside the gap).
   * - K13
     - Tracks lost to rails and via stacks in the gap, and the overflow figures, recomputed.
     - none
     - None needed.
     - None.
