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
