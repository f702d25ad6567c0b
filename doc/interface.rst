Interface
=========

bfn is seen from outside through the element stream, eight beam ports, an APB slave and the test pins. This
chapter gives what a testbench or an integrator can observe at those pins. The number formats and the frame
schedule behind it are given in the specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - Core clock, 133 MHz, or 150 MHz in the faster grade of release 2.0, which releases 2.1 and 3.0 serve as
       well.
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low. Clears the beam port registers at once and the rest of the core at a clk edge.
       Released through a two-stage synchronizer on clk.
   * - pclk
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to clk.
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low. Asserted asynchronously, released through a two-stage synchronizer on pclk.
   * - elem_tdata
     - in
     - 24
     - clk
     - Element sample. I in [11:0], Q in [23:12], both signed two's complement.
   * - elem_tvalid
     - in
     - 1
     - clk
     - Sample valid. There is no ready signal, and every valid beat is taken.
   * - elem_tuser
     - in
     - 1
     - clk
     - First sample of a frame (sub-channel 0, element 0).
   * - elem_tlast
     - in
     - 1
     - clk
     - Last sample of a frame (sub-channel 63, element 15).
   * - beam_tdata
     - out
     - 256
     - clk
     - Port p in [32p+31:32p]. I in the low half, Q in the high half, both signed.
   * - beam_tuser
     - out
     - 48
     - clk
     - Port p in [6p+5:6p]. Sub-channel of the transfer.
   * - beam_tvalid
     - out
     - 8
     - clk
     - Bit p: port p holds a transfer.
   * - beam_tlast
     - out
     - 8
     - clk
     - Bit p: the transfer is sub-channel 63.
   * - beam_tready
     - in
     - 8
     - clk
     - Bit p: the demodulator on port p takes the transfer.
   * - apb_paddr
     - in
     - 12
     - pclk
     - Byte address. Bits [1:0] are ignored.
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - APB control.
   * - apb_pwdata
     - in
     - 32
     - pclk
     - Write data.
   * - apb_prdata
     - out
     - 32
     - pclk
     - Read data, valid in the cycle in which apb_pready is high.
   * - apb_pready
     - out
     - 1
     - pclk
     - Transfer complete.
   * - apb_pslverr
     - out
     - 1
     - pclk
     - Transfer refused. The access had no effect, except as noted under core reset.
   * - scan_clk
     - in
     - 1
     -
     - Scan clock, 100 MHz, test only.
   * - test_mode
     - in
     - 1
     - static
     - Selects the scan clocks and bypasses the reset synchronizers. Low in functional operation.
   * - scan_en
     - in
     - 1
     - scan
     - Selects shift (high) or capture (low) for the next 40 ns scan cycle.
   * - scan_in, scan_out
     - in, out
     - 16 each
     - scan
     - Chain c in bit c. Chain c belongs to group c/4.

Every output is driven from a register. Inputs are sampled on the rising edge of their clock.

Element stream
--------------

A frame is 1,024 samples: 64 sub-channels of 16 elements, element index fastest. Sample n of a frame is element
n mod 16 of sub-channel n / 16. A beat is a cycle with elem_tvalid high, and beats may have gaps of any length.

The receiver checks each frame as it arrives:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Beat
     - Outcome
   * - elem_tuser high
     - Starts a new frame at sample 0. A frame still in progress is dropped and counted as malformed.
   * - elem_tlast high at sample 1,023
     - The frame is complete and goes to the transform.
   * - elem_tlast high before sample 1,023
     - The frame is dropped without that beat's sample and counted as malformed. The receiver waits for
       elem_tuser.
   * - sample 1,023 without elem_tlast
     - The frame is dropped and counted as malformed. The receiver waits for elem_tuser.
   * - any beat without elem_tuser while waiting
     - The first such beat counts one malformed frame. Further beats are ignored until elem_tuser.

A frame that starts while no committed configuration exists (after rst_n, or after a memory test, and before the
next commit) is refused. It is counted in REFUSED_COUNT, and every beat up to the next elem_tuser is ignored. Frames
are also refused while the memory test runs. From release 2.1 a frame that is being received when the memory test
starts is refused too, in the cycle in which the test starts: it is counted once in REFUSED_COUNT and sets
FRAME_DROPPED, and the beats up to the next elem_tuser are ignored. A beat in that cycle is not taken. In release 2.0
such a frame was counted in none of the three frame counters.

Beat elem_tuser with elem_tlast in the same beat is a frame start followed at once by an early elem_tlast, so it
counts one malformed frame.

Beam ports
----------

Each accepted frame gives 64 transfers on each of the eight ports, one for every sub-channel, in sub-channel order.
Port p carries beam MAP.port[p] of the frame, multiplied by that beam's level. beam_tuser is the sub-channel and
beam_tlast marks sub-channel 63. Two ports may carry the same beam, and each then gets its own copy.

Each port holds one transfer in its output register until beam_tready is high on a rising edge while
beam_tvalid is high, as AXI4-Stream requires. beam_tvalid never falls without a handshake, except at rst_n.
The register keeps its last transfer after the handshake, so beam_tdata, beam_tuser and beam_tlast change only at
the edge that loads a new transfer, and hold in every other cycle whether beam_tvalid is high or low.

Transfers are produced one at a time, the eight of a sub-channel before any of the next sub-channel. From release
2.1 the order of the ports within a sub-channel is free: the drain serves them in the order in which their registers
free up, the lowest-numbered free port first, so a port whose sink is late delays the others only from the next
sub-channel on. With every port ready the order is port 0 to port 7, a sub-channel takes 8 cycles and a frame 512.
Sinks that each take one transfer every 16 cycles, at any phase of their own, keep one sub-channel in 16 cycles and
lose nothing. Release 2.0 served the ports strictly from port 0 to port 7 and waited while the register of the
port that it served next was full, so that sinks in staggered phases could slow it below the frame rate.

A sub-channel is dropped once the next frame in the same buffer is about to overwrite it, that is once the receiver
has taken the last sample of the sub-channel before it (sub-channel 0 once that frame starts). The drop therefore
comes before the first write of that frame can reach the sub-channel's data, so that a read of the drain never meets
a write of the fill in a bank. Its remaining ports get no transfer for it, and DRAIN_DROP_COUNT counts the sub-
channel once. With back-to-back frames this happens only when a port takes less than one transfer every 16
cycles on average, or misses more than 61 of its slots in all while the element stream does not pause. A beat
that ends a fill early with elem_tlast drops nothing.

Sinks that take exactly one transfer every 16 cycles leave the drain no spare rate. Each slot that a sink misses
delays that port's later transfers by 16 cycles until the element stream pauses for as long, and a frame's latency
grows by at most 16k cycles after k slots missed before it ends. Missed slots can therefore take a frame's latency
above 2,100 cycles, and the latency limit holds again after such a pause.

Throughput and latency
^^^^^^^^^^^^^^^^^^^^^^

With back-to-back frames and every port ready, one 16-beam vector (one sub-channel) is produced every 16 cycles
in steady state. The last transfer of a frame leaves at most 2,100 cycles after the frame's last element sample
is taken. The value measured by the workload run is given in the README.

Register map
------------

The APB slave is 32 bits wide and word addressed. Offsets are byte offsets. Access types are RO (read only),
RW, WO (write only, reads return 0) and W1C (write 1 to clear).

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Offset
     - Name
     - Type
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4246_4E13. Bits 31 to 8 hold the design code 0x42464E, and bits 7 to 0 the revision of the register
       interface that software sees, its major number in bits 7 to 4 and its minor number in bits 3 to 0 (1.3).
       Releases 2.1 and 3.0 read 0x4246_4E13, because a frame cut by the memory test is now counted. Release 3.0
       changes power alone, not the register interface. Releases 1.2 and
       2.0 read 0x4246_4E12, and release 1.1 read 0x4246_4E11.
   * - 0x004
     - STATUS
     - RO, W1C
     - See STATUS fields.
   * - 0x008
     - COMMIT
     - WO
     - A write requests a commit. Bit 0 (SWAP) set swaps the active and shadow weight macros with it.
   * - 0x00C
     - MBIST
     - RO, WO
     - Write with bit 0 set starts the memory test, and a write with bit 0 clear does nothing. Read: bit 0
       RUNNING, bit 1 DONE, bit 2 FAIL.
   * - 0x010
     - MBIST_FAIL
     - RO
     - Bits [13:0]: failing macros of the last test. See the macro order below.
   * - 0x014
     - FRAME_COUNT
     - RO
     - Bits [15:0]: frames completed and sent to the transform, wrapping. Every frame start ends in exactly one of
       FRAME_COUNT, MALFORMED_COUNT and REFUSED_COUNT.
   * - 0x018
     - MALFORMED_COUNT
     - RO
     - Bits [15:0]: frames dropped by the receiver's frame check, wrapping.
   * - 0x01C
     - REFUSED_COUNT
     - RO
     - Bits [15:0]: frames refused for lack of a committed configuration or during the memory test, and (from
       release 2.1) frames cut short by the start of the memory test, wrapping.
   * - 0x020
     - DRAIN_DROP_COUNT
     - RO
     - Bits [15:0]: sub-channels dropped by the drain, wrapping.
   * - 0x040
     - SCALING
     - RW
     - Shadow. Bit s set: stage s shifts its results right by one bit.
   * - 0x044
     - MAP
     - RW
     - Shadow. Bits [4p+3:4p]: the beam that port p carries.
   * - 0x080 + 4b
     - LEVEL[b]
     - RW
     - Shadow, b = 0 to 15. Bits [15:0]: level of beam b, unsigned, 4,096 is unity.
   * - 0x400 + 4i
     - WEIGHT[i]
     - RW
     - Shadow weight macro, i = 0 to 255, i = 16g + e for element e and sub-channel group g (sub-channels 4g to
       4g+3). Bits [15:0] I, bits [31:16] Q, signed, 32,768 is unity.

Unused bits read 0 and are ignored on write. An access to any other offset, a write to an RO register (STATUS
aside), ends with PSLVERR and has no effect. All registers reset to 0 on rst_n, except WEIGHT, which lives in the
macros and is not reset.

STATUS fields:

.. list-table::
   :header-rows: 1
   :widths: 10 28 8 54

   * - Bit
     - Field
     - Type
     - Meaning
   * - 0
     - COMMIT_PENDING
     - RO
     - A commit waits for the receiver to leave a frame or for the next frame start.
   * - 1
     - ACTIVE_WEIGHTS
     - RO
     - 0: weight_mem0 weights the stream and weight_mem1 is the shadow. 1: the reverse.
   * - 2
     - CONFIG_VALID
     - RO
     - A committed configuration exists. While 0, frames are refused.
   * - 9
     - TRANSFORM_SATURATED
     - W1C
     - A butterfly result saturated.
   * - 10
     - LEVEL_SATURATED
     - W1C
     - A levelled beam saturated.
   * - 11
     - FRAME_DROPPED
     - W1C
     - A frame was malformed or refused, or the drain dropped a sub-channel.
   * - 12
     - DRAIN_DROPPED
     - W1C
     - The drain dropped a sub-channel: the event that DRAIN_DROP_COUNT counts. FRAME_DROPPED is set by it too.
       From release 1.2.

STATUS bit 8 is reserved and reads 0. A weighted sample fits in 14 bits, so the weighting never saturates.

MBIST_FAIL macro order: bit 0 weight_mem0, bit 1 weight_mem1, bit 2 + 4b + n buffer b bank n.

Commits and the shadow set
--------------------------

SCALING, MAP, LEVEL and the shadow weight macro form the shadow set. A write to COMMIT sets COMMIT_PENDING. At
the next frame start (an elem_tuser beat that the receiver accepts), or as soon as the receiver is not inside a
frame (at once, or when the frame in progress completes or is dropped), the core applies the commit: it copies
SCALING, MAP and LEVEL into the frame's configuration, swaps the weight macros if SWAP was set, sets CONFIG_VALID
and clears COMMIT_PENDING. The frame that starts with that beat, and every frame after it until the next commit,
is processed with the new configuration. A frame dropped after its start keeps the commit for the next frame.

Each frame carries its own copy of the configuration from its start to its last transfer, so a commit can follow
every frame, and a slow drain never mixes two frames' levels or map.

Requests that meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write to SCALING, MAP or LEVEL while COMMIT_PENDING or RUNNING
     - PSLVERR, no effect.
   * - Read of SCALING, MAP or LEVEL while COMMIT_PENDING
     - Returns the shadow value.
   * - WEIGHT read or write while COMMIT_PENDING or RUNNING
     - PSLVERR, no effect.
   * - COMMIT write while COMMIT_PENDING or RUNNING
     - PSLVERR, no effect.
   * - MBIST start while COMMIT_PENDING or RUNNING
     - PSLVERR, no effect.
   * - COMMIT write in the same cycle as a frame start reaches the core
     - The order is free: the commit applies to that frame or to the next one, never to part of a frame.
   * - Commit with SWAP
     - The macro that was active becomes the shadow, so software must write the whole table before the next
       commit with SWAP.
   * - W1C write to STATUS in the cycle in which the same bit is set again
     - The bit stays set.
   * - Frame start while COMMIT_PENDING and CONFIG_VALID is 0
     - The commit applies at once, when the write reaches the core, because the receiver is not inside a frame.

Memory test
-----------

A write to MBIST with bit 0 set starts the memory test, unless a commit is pending or a test runs. The core clears
CONFIG_VALID, DONE, FAIL and MBIST_FAIL, sets RUNNING, abandons every frame in flight, waits until the transform and drain pipelines
are empty, and runs a March C- test (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) with data 0x0000_0000 and
0xFFFF_FFFF on all 14 macros in parallel, through the macros' BIST pins. The two-port banks are tested twice, through
port A and then through port B. A transfer already in a beam port register stays there until taken.

When the test ends, RUNNING falls, DONE rises, FAIL is set if any macro failed, and MBIST_FAIL shows which. A core
reset ends the test at once, with RUNNING, DONE, FAIL and MBIST_FAIL cleared. The test takes about 5,200 core
cycles. The weights and buffers are destroyed, so frames are refused until the next commit, and software must
rewrite the weights first.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - rst_n alone
     - The core enters reset at the second rising clk edge after rst_n falls. Frames in flight are lost and
       beam_tvalid falls. The shadow set (weights aside), every frame configuration, COMMIT_PENDING, the
       counters, the sticky bits and the memory test are cleared, CONFIG_VALID is 0 and weight_mem0 is active.
       Frames are refused until the first commit after release. While the core is in reset, and until the APB
       bridge has seen it leave reset, at most 6 pclk cycles after rst_n rises, every APB access ends with
       PSLVERR. An access whose request was in flight when the core entered reset also ends with PSLVERR. A
       weight write among such accesses may have reached the macro, and every other weight keeps its value.
       Nothing else that such an access asked for takes effect after the reset. Every beam port register is
       cleared, so beam_tvalid, beam_tdata, beam_tuser and beam_tlast are 0 from the fall of rst_n until the
       first transfer after the release.
   * - presetn alone
     - The APB bridge holds PREADY low and accepts no transfer until its release, and then takes a transfer
       already in its access phase. The core keeps running on its committed configuration. An access whose
       request was in flight when presetn fell either takes effect exactly as issued or not at all, and the
       bridge starts no new request until the core has finished it (in functional mode; Test gives capture
       cycles). apb_prdata, apb_pready and apb_pslverr
       are 0 from the fall of presetn until the next access phase.

presetn's reset ends at the second rising pclk edge after the pin rises. rst_n's reset ends at the second rising
clk edge after the pin rises for the beam port registers, and at the third for the rest of the core. clk must run
while rst_n is low, and a low pulse of rst_n that meets no rising clk edge still resets the core for one cycle.
The first cycle after reset is the cycle that starts at the edge where the reset ends. An elem_tuser beat in the
core's first cycle is seen by the receiver (it is refused, because no configuration exists). One cycle earlier it
is lost, and the frame is counted as malformed at its next beat.
An APB transfer whose access phase is under way in the first pclk cycle after presetn's release is taken.

APB timing
^^^^^^^^^^

Every access is carried to the core over a four-phase handshake and waits with PREADY low until the core answers.
An access takes 9 to 12 pclk cycles from its setup cycle to its apb_pready cycle, both counted, and up to 14 when
it starts in the first pclk cycles after either reset ends. An access refused by the bridge itself (core in reset)
ends after one wait state, or two when its setup phase is the first pclk cycle after presetn's reset ends.

apb_pready is high for one pclk cycle, the last cycle of an access phase, and low in every other cycle.
apb_pslverr is high only in that cycle. apb_prdata changes only at an edge at which apb_psel is high, and holds
between accesses. It can change at any edge of an access phase and holds the read data in the apb_pready cycle of a
read.

Test
----

While test_mode is low the scan clock generator is held, and the group clocks do not run. When test_mode rises, the
generator counts rising edges of scan_clk. test_mode must rise at least 10 ns before the first edge that is counted.
group_clk0 first rises on the second counted edge, and groups 1, 2 and 3 on the third, fourth and fifth. This
40 ns pattern of four slots then repeats.

The generator samples scan_en at each slot 3 edge (and at the first counted edge). The sample sets the scan enable
of every chain and clock gate for the next 40 ns cycle. In a shift cycle, group G clocks once in slot G. In a
capture cycle, all four groups clock once, together, in slot 2. The tester therefore applies scan_in of chain c and
strobes scan_out of chain c around the edge of group c/4. It changes scan_en at most 16 ns after a slot 3 edge, and
the next slot 3 edge samples it.

In both scan modes the reset synchronizers are bypassed, so rst_n and presetn act directly, and the macros are
held disabled. The scan description in the hand-off views gives each chain's group, length and register order.

In capture cycles the APB bridge and the core clock together, once a scan cycle. With the core out of reset, a
register access then takes 17 scan cycles from its setup cycle to its apb_pready cycle, both counted, and a weight
access 21, each one more when presetn fell and rose in the scan cycle before the setup cycle. A presetn pulse during
an access in capture cycles can leave the next access answered early, with the read data of the access it met.

A memory test that runs in capture cycles reads neither pattern back from the disabled macros, so it ends with
FAIL set and MBIST_FAIL at 0x3FFF. The registers keep their values when test_mode falls while every clock is
stopped, and the result can then be read in functional mode until the next memory test clears it.

In functional mode scan_out carries the last register of each chain once the chains are stitched, so it follows
the functional state and has no defined value.
