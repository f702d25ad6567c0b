Interface corrections
=====================

Seven statements of the interface chapter did not match what the design does at its ports. In each case the
design behaves as the specification and the protocols allow, so the RTL is unchanged and only the documents were
corrected. The behaviour was seen in bench runs of the current testbench on this RTL, made before the change.
No simulation was run for this change. The figures of items 4 and 5 were also derived from the RTL by counting
clock edges, as given below.

Items
-----

1. Latency after a missed slot (Beam ports). The chapter said that a frame's latency grows by up to 16 cycles for
   each slot missed before it ends, by exactly 16 with the sinks in phase, and by 16k - 15 to 16k after k slots
   otherwise. In the bench runs, sinks in phase at an in-phase latency of 2,072 to 2,082 cycles grew by 16. At
   2,083 to 2,087 cycles (5 or 6 of the 16 alignments) later frames did not grow at all, because the last ports of
   each sub-channel already take it one slot after the first, and a first port that misses a slot only joins
   them. With sinks out of phase one missed slot sometimes added nothing. Growth never exceeded 16k, and no data
   were lost. The chapter now says that a frame's latency grows by at most 16k cycles after k slots missed before
   it ends, and that missed slots can take it above 2,100 cycles. Row H1 of the design review no longer restates
   the rule.

2. Commit timing (Commits and the shadow set, STATUS bit 0). The chapter said that a commit written in mid-frame
   waits for the next frame start. In the bench runs a commit written in mid-frame, followed by the end of the
   frame and an idle stream, left STATUS reading CONFIG_VALID without COMMIT_PENDING. The core applies a commit as
   soon as the receiver leaves the frame, complete or dropped (config_regs applies on receiver_idle as well as on
   frame_start). The chapter and row O4 of the design review now say so.

3. apb_prdata during an access (APB timing, Resets). The chapter said that apb_prdata carries read data only in
   the apb_pready cycle of a read, and that it stays 0 after presetn until the next access answers. The bridge
   loads apb_prdata when the core's answer arrives, three or more pclk cycles before apb_pready, and loads 0 in
   the access phase of a write. The chapter now says that apb_prdata can change at any edge of an access phase
   and holds the read data in the apb_pready cycle, and that the APB outputs are 0 after presetn until the next
   access phase.

4. Length of an access (APB timing). The chapter gave 8 to 10 pclk cycles for a typical access. It now gives 9 to
   12 pclk cycles from the setup cycle to the apb_pready cycle, both counted, and up to 14 for an access that
   starts in the first pclk cycles after either reset ends.

5. Refusals after rst_n (Resets, and the same row of the integration notes). The documents gave no bound on how
   long the bridge refuses accesses after rst_n. They now give at most 6 pclk cycles after rst_n rises. In the
   bench runs accesses whose setup came up to 3 pclk cycles after rst_n rose were refused, and those from 4 were
   answered normally.

6. A fill that ends early (Element stream table, Beam ports). The table did not say whether the sample of a beat
   with an early elem_tlast is taken. In the bench runs it is not, the sub-channel that the sample would have
   dropped is not dropped, and it is delivered whole once its port is released. The table and the drop rule
   now say so.

7. Wait states of a refusal after presetn (APB timing, integration notes). The documents said that an access
   refused by the bridge itself ends after one wait state. When its setup phase is the first pclk cycle after
   presetn's reset ends it ends after two, because the bridge's copy of the core's reset flag resets to 0 and
   shows the flag only two pclk edges after the release. The interface chapter now says so, and the integration
   notes leave the wait states to it.

Access length
-------------

The bridge raises request at the edge that ends the setup cycle (p1). The core takes it through u_request_sync
two clk edges later, passes ALIGN, DECODE and ANSWER, and raises acknowledge at the sixth clk edge after p1 for a
register access. A weight access waits in WEIGHT_WAIT for the three-stage access pipe of the weighting and
raises acknowledge at the tenth. The bridge sees acknowledge two pclk edges after it rises and drops request at
the next edge (pw). It then passes SETTLE_0, SETTLE_1 and WAIT_RELEASE, while the core drops acknowledge three
clk edges after request falls and the bridge sees that two pclk edges later. apb_pready therefore rises at pw + 3
or pw + 4.

At 133 MHz (7.518 ns) the sixth clk edge lies 37.6 to 45.1 ns after p1 and the tenth 67.7 to 75.2 ns, so a
register access takes 9 to 11 cycles and a weight access 11 or 12. At 150 MHz (6.667 ns) they take 9 and 11, and
one cycle more only where the two clocks' edges coincide. After presetn, u_acknowledge_sync resets high and shows
the core's low acknowledge two pclk edges after the release, and after rst_n the bridge starts no request while
core_reset_flag_ack is high, which it stays for one edge after the bridge has seen the flag clear. Either delays
the start of a request by up to two pclk edges, which gives 14 cycles.

Refusal after rst_n
-------------------

The longest case is a short rst_n pulse between two clk edges while the bridge waits for an acknowledge. The
core's registers enter reset at the second clk edge after rst_n falls (u_core_reset_sync), less than two clk
periods after rst_n rises, and core_reset_flag rises with them. The bridge shows the flag two pclk edges later,
drops request with PSLVERR at the next edge, and raises core_reset_flag_ack one edge after that, since it waits
for request to be low. The core sees the acknowledge through u_flag_ack_sync and clears the flag at the third clk
edge after it rises, and the bridge shows the clear two pclk edges later. The sum is less than 120 ns + 5 clk
periods, 157.6 ns at 133 MHz and 153.3 ns at 150 MHz.

An access is refused only if the bridge still shows the flag at the edge that ends the first cycle of its access
phase, two pclk edges after its setup cycle starts. A refused access therefore starts its setup cycle less
than 117.6 ns (133 MHz) or 113.3 ns (150 MHz) after rst_n rises, within 6 pclk cycles. After a long reset the flag
clears three clk edges after the core's reset ends, and refusals end within 2 pclk cycles of the rise. The bound
rests on the core reset of this RTL, which sets the flag at the second clk edge after the fall of rst_n. With the
flag set at the fall itself the bound was 102.6 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 20 18

   * - Figure
     - Before
     - Now
     - From the RTL
     - Bench runs
   * - access length at 133 MHz (pclk cycles)
     - 8 to 10, typical
     - 9 to 12
     - 9 to 11 register, 11 or 12 weight
     - 9 to 12, 11 most often
   * - access length at 150 MHz
     - 8 to 10, typical
     - 9 to 12
     - 9 register, 11 weight
     - 9 to 11
   * - access length after either reset
     - not given
     - up to 14
     - up to 2 more
     - up to 14
   * - refusals after rst_n rises (setup start)
     - not given
     - within 6 cycles
     - below 117.6 ns
     - up to 3 cycles
   * - wait states of a refusal after presetn
     - 1
     - 1, or 2
     - 2 in the first cycle
     - 2

Each count assumes that a synchronizer shows a change at the second edge after it. The edge counts were also
checked over clock phases with a short edge model of the registers named above, written for this check and not
kept. It is no simulation of the RTL.
