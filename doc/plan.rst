Specification
=============

bfn is the receive beamformer and beam-to-port switch of one polarization. It weights the 16 element samples of
each sub-channel with a complex element weight, forms 16 beams with a 16-point FFT across the elements, scales
each beam by its level and sends eight chosen beams to eight demodulator ports. It is one flat level in IHP
SG13G2, clocked at 133 MHz, with 14 SRAM macros. What is seen at the ports and registers is given in the interface
chapter (doc/interface.rst).

Data flow
---------

.. code-block:: text

   elem_* -> elem_rx -> weight_unit -> fill ----+
                           |                    |       three frame buffers,
                  weight_mem0, weight_mem1      +---->  4 two-port banks each  <---> fft_engine <---> butterfly x2
                                                                |
                                                           drain_unit -> beam_* (8 ports)
   apb_* -> apb_bridge ==handshake==> config_regs (shadow set, frame tags, commit, status, counters)
                                      mbist_ctrl -> BIST pins of all 14 macros

Frames of 64 sub-channels by 16 elements rotate through three buffers. One buffer fills, one is transformed in
place, and one drains. Each buffer is four two-port banks of 256 words.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Quantity
     - Format
     - Notes
   * - Element sample (I, Q)
     - 12-bit signed
     - Integer units. Full scale is -2,048 to 2,047.
   * - Weight (I, Q)
     - 16-bit signed
     - 32,768 is unity, so 32,767 is the largest gain.
   * - Buffer word (I, Q)
     - 16-bit signed
     - Same units as the samples, which leaves four bits for the growth of a 16-point transform.
   * - Twiddle (I, Q)
     - 12-bit signed
     - 2,048 is unity, and +1 is stored as 2,047.
   * - Level
     - 16-bit unsigned
     - 4,096 is unity.
   * - Port word (I, Q)
     - 16-bit signed
     - I in bits [15:0], Q in bits [31:16].

Rounding and saturation
^^^^^^^^^^^^^^^^^^^^^^^

Every narrowing by a right shift of n bits rounds half up: r = (x + 2^(n-1)) >> n with an arithmetic shift, and
r = x for n = 0. The result then saturates to the 16-bit range -32,768 to 32,767. Each saturation sets the sticky
status bit of its unit. Intermediate sums and products are kept at full width.

Weighting
^^^^^^^^^

Sample x of element e in sub-channel k is multiplied by weight w = WEIGHT[16 (k / 4) + e] of the active macro:

.. code-block:: text

   y.i = sat16(round((x.i * w.i - x.q * w.q) >> 15))
   y.q = sat16(round((x.i * w.q + x.q * w.i) >> 15))

The result lies between -4,096 and 4,096, so this narrowing never saturates.

Transform
^^^^^^^^^

The 16-point transform is radix-2 decimation in frequency in four stages s = 0 to 3. Stage s pairs position e with
e + D, for every e whose bit D is clear, where D = 8 >> s. With a the word at e, b the word at e + D and c the
scaling bit of stage s (SCALING bit s of the frame's configuration):

.. code-block:: text

   t = (e mod D) << s
   word[e]     = sat16(round((a + b) >> c))
   word[e + D] = sat16(round(((a - b) * W[t]) >> (11 + c)))

where (a - b) * W is the full complex product. The twiddles W[t] = round(2,048 exp(-j 2 pi t / 16)), with +1
stored as 2,047, are:

.. list-table::
   :header-rows: 1

   * - t
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - I
     - 2047
     - 1892
     - 1448
     - 784
     - 0
     - -784
     - -1448
     - -1892
   * - Q
     - 0
     - -784
     - -1448
     - -1892
     - -2048
     - -1892
     - -1448
     - -784

After stage 3 position p holds beam bitrev4(p), where beam b = sum over e of y[e] exp(-j 2 pi e b / 16), scaled by
2 to the power of minus the number of scaling bits set.

Twiddle width
^^^^^^^^^^^^^

The paper on FFT beamformers for MEO satellites (section III.B.3) relates the SNR of a quantized twiddle to its width
as roughly 6b + 1.72 dB, the usual 6.02 dB a bit. The twiddle's error should stay below the noise that the 12-bit
samples already carry, and each further bit costs multiplier area. The reference model measures the transform's
SNR against a double-precision DFT for complex Gaussian inputs (sigma 512 a component, 65,536 vectors), with
``python3 model/bfn_model.py --snr``:

.. list-table::
   :header-rows: 1

   * - Twiddle bits
     - 8
     - 10
     - 11
     - 12
     - 13
     - 14
     - 16
   * - SCALING 0x0 (dB)
     - 40.4
     - 51.9
     - 57.6
     - 62.8
     - 67.2
     - 70.6
     - 71.0
   * - SCALING 0xF (dB)
     - 39.6
     - 46.0
     - 46.6
     - 46.7
     - 46.7
     - 46.7
     - 46.7

At that loading the 12-bit input quantization itself gives 53.2 dB. Added to it, the transform's own error costs
3.7 dB of SNR with a 10-bit twiddle, 1.35 dB with 11 bits, 0.45 dB with 12 bits and 0.17 dB with 13 bits. Twelve bits
is the narrowest twiddle that costs under half a decibel, so it was chosen. With every stage scaling, the rounding
of the stages limits the SNR to 46.7 dB from 11 bits on.

Level and map
^^^^^^^^^^^^^

Port p carries beam b = MAP.port[p] with level L = LEVEL[b] of the frame:

.. code-block:: text

   out.i = sat16(round((beam.i * L) >> 12))
   out.q = sat16(round((beam.q * L) >> 12))

Frame schedule
--------------

With back-to-back frames the frame period is 1,024 cycles. Accepted frame n fills buffer n mod 3. The buffer advances only when a frame completes, so a dropped frame's
buffer is filled again by the next frame.

- Fill: one weighted sample a cycle, written through port B.
- Transform: starts when the fill's last write has landed, W cycles after the last sample. The four stages of 256
  cycles run stage-major. In each cycle both butterfly units take one butterfly each from the same sub-channel. The
  engine issues for exactly 1,024 cycles with no bubble, and its tail of L cycles overlaps the next frame's first
  cycles, which read another buffer. Every write-back carries its buffer number.
- Drain: starts after the frame's last write-back. For each sub-channel it reads the eight mapped beams, one a
  cycle. Up to release 2.0 it reads them from port 0 to port 7 and waits while the register of the port that it
  serves is full. From release 2.1 it reads them in the order in which the port registers free up (chapter
  Release 2.1).
- A sub-channel is dropped when the fill of the next frame in its buffer has reached it (the receiver's sample
  count of that fill is at least 16 times the sub-channel number). The check is made in every cycle, also while
  the drain waits on a full port register, with the receiver's count, which leads the writes by W cycles. When
  that fill completes, every sub-channel of the old frame still undrained is dropped and counted.

Each frame carries a configuration tag (scaling, levels, map). There are four tags, used by accepted frames in
turn, so a tag is rewritten only after its frame has fully drained or been dropped. The transform reads its frame's
scaling, and every drain read takes its level and port number from its frame's tag and carries them down the drain
pipeline. When frame n completes, the next tag is loaded with a copy of frame n's tag. A commit applied before the next
frame starts overwrites that copy with the shadow set.

Latency
^^^^^^^

The latency from a frame's last element sample to its last port transfer is W + 1,024 + L + 512 + D with every port
ready, where W, L and D are the weighting, engine and drain pipeline depths. W runs from the edge that takes the
last sample at the pins to its write into the bank, L from the engine's last issue to its last write-back, and D
from the drain's last issue to the port register, with the handshake. The RTL gives W = 11, L = 13 and D = 7, so
1,567 cycles against the limit of 2,100. Sinks that take one transfer every 16 cycles add about 500. With one
butterfly unit the engine takes 2,048 cycles a frame and the latency is about 2,590 cycles against 4,200. A
transform read of a row in stage s+1 comes at least 252 cycles after its write in stage s, so L must stay below
240.

Bank mapping
------------

Element e (4 bits) of sub-channel k (6 bits) is stored in bank {e[3]^e[2], e[1]^e[0]} at row {k, e[3], e[1]}.
Stage s pairs e with e ^ D, D = 8 >> s. The second butterfly unit takes the pair offset by E, with E = 2 in stages 0
and 1 and E = 8 in stages 2 and 3. The four operands {x, x^D, x^E, x^D^E} then lie in four different banks in every
stage, and because results return to the same rows the four writes do too. Port A of every bank reads (transform,
drain, memory test) and port B writes (fill, transform, memory test), so each bank sees at most one read and one
write a cycle. With one butterfly unit the two operands of a pair always lie in two banks.

Every macro read-data bit goes into a register at the macro's pin edge with no logic before it, because read data
arrives 5.3 to 5.5 ns after the clock at the slow corner.

Configuration and commit
------------------------

All configuration lives in the clk domain. The APB bridge keeps none: it forwards every access over one four-phase
request and acknowledge handshake, and the APB transfer waits with PREADY low until the core answers with read data
or an error. Commit, refusal while pending, and the tags are described in the interface chapter.

The ID register reads the design code 0x42464E in bits 31 to 8 and, in bits 7 to 0, the revision of the register
interface that software sees, its major number in bits 7 to 4 and its minor number in bits 3 to 0. Release 1.2 reads
0x4246_4E12 (release 1.1 read 0x4246_4E11). Release 2.0 reads 0x4246_4E12 as well, because a speed grade changes
neither the registers nor the function at the ports, and the grade of a part is known from its marking, not from
software. Release 2.1 reads 0x4246_4E13, because it counts a frame that the memory test cuts short. Each revision bit comes from a revision cell of its own (revision_bit), which holds a TIEHI and a TIELO
cell side by side and joins the bit to one of them. Synthesis and layout keep both cells in place, so a later
release that changes only the metal layers can set each bit by moving one connection.

Crossing protocol
^^^^^^^^^^^^^^^^^

The bridge's address, write data and direction registers have no reset and are loaded only when a new request
starts, with request and acknowledge both low, so an APB reset cannot change an access that the core is about to
take. The core samples them two clk cycles after the synchronized request rises, and holds its read data and error
flag stable from before its acknowledge rises until the request falls.

The core's reset sets a core flag. While it is set the core ignores the request, and the bridge ends every access
with PSLVERR. The bridge acknowledges the flag, over a second four-phase handshake, only with its own request low,
and the core clears the flag on that acknowledge. A request that was in flight when the core's reset took effect
therefore can never execute after the reset.

Resets
------

rst_n resets the clk domain and presetn the pclk domain. Each is released through a two-stage synchronizer in its
own domain. presetn is asserted asynchronously. rst_n clears the beam port registers from its fall, and every other
register of the clk domain at the second rising clk edge after its fall, through a second synchronizer that asserts
and releases the core reset only at clk edges. That reset ends one edge after the synchronizer's, since no stage of
the synchronizer but its last may feed another register. The registers that drive macro pins take that reset synchronously,
so no macro pin changes between clk edges, and the test bus copies clear BIST_EN one cycle after their accesses.
In the scan modes the synchronizers are bypassed. The effect of each reset alone is given in the interface
chapter.

Memory test
-----------

mbist_ctrl drives all 14 macros in parallel through their BIST pins, from a registered copy of its requests for
each column of macros (from release 2.0; before, from each bank port's own registers). Each macro's BIST_CLK is
the net of its CLK. Each bank port compares its own read data and keeps a fail flag. Before BIST_EN changes, and
after, every macro stays idle for at least one cycle, as the macro's datasheet requires: the controller holds its
requests for two cycles on each side, and the datapath is flushed from the start of the test until ten cycles
after BIST_EN falls. A core reset during the test clears the accesses one cycle before BIST_EN. Assertions in
sram_1p and sram_2p check this in every simulation of the RTL.

Scan
----

Scan is full, with clock gating. There are 16 chains in four groups of four, and chain c belongs to group c/4. Each
group's registers in both domains are clocked through a clock multiplexer that selects clk or pclk in functional
mode and group_clkG in the scan modes. Every macro is clocked through the multiplexer of its bank port's group and is
held disabled in the scan modes.

Clocks and modes
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - Source
     - Period
     - Use
   * - clk
     - port
     - 7.518 ns
     - datapath, memory test, macros
   * - pclk
     - port
     - 20 ns
     - APB bridge, asynchronous to clk
   * - scan_clk
     - port
     - 10 ns
     - scan clock generator
   * - group_clk0 to 3
     - scan clock gates
     - 40 ns
     - chain groups in the scan modes

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - test_mode
     - scan enable
     - Clocks timed
   * - func
     - 0
     - 0
     - clk, pclk, and scan_clk at the generator alone
   * - shift
     - 1
     - 1
     - scan_clk, group_clk0 to 3, staggered by 10 ns
   * - capture
     - 1
     - free
     - scan_clk, group_clk0 to 3, all in slot 2

The generator is a two-bit slot counter and the scan enable register on scan_clk, and one clock gate a group. It is
cleared while test_mode is low, with the slot counter at 3, so the first counted edge acts as the slot 3 edge of a
capture cycle: it samples scan_en and clocks no group. The slot sequence and the sampling of scan_en are
given in the interface chapter. Because scan_en is sampled once a cycle at slot 3, and the scan enable reaches every
register before the next slot 0, the change between staggered shift and aligned capture is an ordinary timed path
from the slot 3 edge to the next edges of the four groups.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - weight_mem0, weight_mem1
     - RM_IHPSG13_1P_256x32_c2_bm_bist (417 x 119 um)
     - active and shadow weights
   * - buffer0_bank0 to buffer2_bank3
     - RM_IHPSG13_2P_256x32_c2_bm_bist (703 x 137 um)
     - three frame buffers of four banks

A_DLY and B_DLY are tied to 1 and the bit masks to all ones.

Floorplan
---------

.. code-block:: text

              north edge: supply pins on TopMetal1
    +----------------------+-------------------+----------------------+
    | buffer0_bank0   R0   | weight_mem0  R0   | buffer0_bank2   R0   |
    |                      | weight_mem1  MX   |                      |
    |   channel 1: bank ports of buffer 0, weighting                  |  <- elem_* (west)
    | buffer0_bank1   MX   |                   | buffer0_bank3   MX   |
    | buffer1_bank0   R0   |                   | buffer1_bank2   R0   |
    |   channel 2: bank ports of buffer 1, engine, butterflies, drain |  -> beam_* (east)
    | buffer1_bank1   MX   |                   | buffer1_bank3   MX   |
    | buffer2_bank0   R0   |                   | buffer2_bank2   R0   |
    |   channel 3: bank ports of buffer 2, APB, configuration, test   |
    | buffer2_bank1   MX   |                   | buffer2_bank3   MX   |
    +----------------------+-------------------+----------------------+
              south edge: clocks, resets, APB, test pins, supply pins

Every macro pin lies on the bottom edge of its master, so R0 turns the pins down and MX turns them up, and each
pair of banks faces its channel. The twelve banks stand in a west and an east column, flush with the core's edges,
and the two weight macros face each other at the north end of the spine between the columns. Metal1 to Metal4
cannot cross a macro, so all traffic between the rows of banks runs through the spine, about 680 um wide. Each
macro keeps a halo of 10 um, blocked to cells.

Both weight macros stand in channel 1. weight_mem0 sits at the north edge and weight_mem1 40 um below it, so the
read registers of both lie in the gap between their pin edges. Every wire between channel 1 and the engine enters
the spine between buffer0_bank1 and buffer0_bank3. A 417 um macro in that mouth, or in the spine below it, leaves
the wires two strips of about 130 um, in which the via stacks of the TopMetal1 straps take most of the tracks, and
global routing overflowed there. weight_mem1 therefore keeps a band of about 100 um of channel 1 open above the
mouth, in which the wires turn toward the middle of the spine. The floorplan script stops if that band falls below
80 um.

The channel heights start from 250, 300 and 170 um and are scaled together so that six rows of banks and three
channels fill the core height. Channel 2 is the tallest because it carries the transform's traffic between all
twelve bank ports and the engine. Channel 1 holds the weight macros and the band below them besides its bank ports,
so it is taller than channel 3. The pins are placed by edge: elem_* on the west edge level with channel 1, beam_*
on the east edge level with channel 2, and the APB, clock, reset and test pins on the south edge. Signal pins use
Metal2 to Metal5 and no net is routed above TopMetal1, because TopMetal2 belongs to the chip.

Outline
^^^^^^^

The outline is sized for a starting utilization of 56%, measured as the synthesized standard cells and the macros
over the core, before scan replacement. The RTL was frozen after the first routed sign-off run. Its synthesis gives
574,209 um2 of standard cells and 1,254,176 um2 of macros, 1.828 mm2 together, which asks for a core of 3.265 mm2.
A core of 2,090 by 1,562 um (4:3) gives 3.265 mm2 and a starting utilization of 56.0%, and a margin of 10 um on
every side makes the die 2,110 by 1,582 um (3.338 mm2). Scan replacement adds about 0.106 mm2 of cells, and
placement, the clock tree and repair bring the routed utilization to about 62%. The RTL of release 1.1 adds the
revision cells, and its synthesis gives 571,253 um2 of standard cells, a starting utilization of 55.9%. The
spare cells are placed after synthesis, so they do not count in it.

Spare cells
^^^^^^^^^^^

A later release that changes only the metal layers needs cells already in the base layers. 28 groups of spare
cells stand in the standard-cell area, each with two INV_1, two NAND2_1, two NOR2_1, one A21OI_1, one O21AI_1,
one MUX2_1, one BUF_1 and one DFRBP_1, 308 spare cells in all. That is 1.0% of the 30,887 logic cells of
synthesis, and 3,810 um2 or 0.48% of the routed cell area, with 84 tie cells of 610 um2 beside them. Fourteen groups stand beside the registers that small fixes usually touch: four at the
configuration registers and their read-back, two at the APB bridge, four at the drain and its port registers, two
at the engine's control and two at the receiver's control. The other fourteen stand on an even grid over the spine
and the channels. Each group is placed after global placement, beside the median of a slice of its module's
registers, and the detailed placer legalizes it.

Every spare input is tied low through a TIELO cell of the group, eight inputs at most to a tie cell, and every
spare output is left open. Repair and the tree builder keep the spares (dont_touch), except that the spare
flip-flops stay free until the clock tree is built. Each spare flip-flop hangs on the core clock of its
neighbourhood as a sink of the tree, taken from the nearest register that a core clock multiplexer drives
directly, so a fix can use it without a new clock connection and the tree's balance already includes it. Its D
and RESET_B are tied low, so it stays in reset and draws only its clock pin's power. The spare flip-flops are
plain flip-flops and join no scan chain, so the chains keep their lengths and their 2% balance. A fix that puts
a spare flip-flop into service leaves it outside the chains.

Spares are not synthesized cells, so they do not count in the starting utilization (see Outline).
``make handoff`` writes the list of spares (spare_cells.txt) from the final database: name, kind, place,
orientation and, for a flip-flop, its clock net.

Release 1.2 in the metal layers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 adds STATUS bit 12, DRAIN_DROPPED, and reads ID 0x4246_4E12. The bit is set by the event that
DRAIN_DROP_COUNT counts (subchannel_dropped from the drain) and clears like the other W1C bits, so software can
tell a drop at the demodulator ports from a fault on the element stream without reading the counters. In the RTL
it is one register beside the other sticky bits of config_regs:

.. code-block:: text

   next = subchannel_dropped | (drain_dropped & !(status_clear & access_data[12]))

A drop in the cycle of a clear therefore leaves the bit set, as for bits 9 to 11. FRAME_DROPPED keeps its
three causes. Apart from this register and the ID's revision parameter, nothing in the RTL changes.

The base layers of 1.2, every cell with its place and orientation and the filler and decoupling cells, are those
of release 1.1. The block has no metal fill. Only wires and vias change, so 1.2 is built as a patch on the final database of 1.1 (``make layout-1.2``):

- ``make base`` extracts the tree of commit 4fe9b42, the release 1.1 commit, into build/base_1.1 with
  ``git archive`` and runs its own ``make final`` there, at the release's eight threads. The layout then comes from
  that commit's own RTL, flow and constraints, however main moves on, and the target fails unless the SHA-256 of the
  base's DEF equals that of the DEF that the release 1.1 sign-off read. A copy of the 1.1 sources inside the tree was
  the other choice. It would have to be kept in step with every file that the flow reads, and a slip there would
  only show in the checksum. The price of the archive is that a clone needs main's history back to 4fe9b42.
- flow/metal_eco.tcl reads the base, joins spare cells, moves two revision connections, removes the wires of the
  nets whose pins changed and routes those nets again, with every other net held. It adds, removes, moves and
  resizes no cell.

Spare cells used
~~~~~~~~~~~~~~~~

The script finds each spare by query: a cell of the wanted kind whose data and reset inputs are all on a spare
tie net and whose output is open, nearest to the pins that it joins. A spare flip-flop's clock pin is already on
the clock tree, and the register must share the clock multiplexer of the STATUS registers.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - Function
     - Spare cell
     - Kind
     - Inputs and output
   * - register
     - spare_0_10_dfrbp_1
     - DFRBP_1
     - D from next, RESET_B on the core reset branch net6762, Q is u_config_regs.drain_dropped
   * - clear_a
     - spare_0_3_nand2_1
     - NAND2_1
     - DECODE and a write (net8379), hit_status and not hit_id (_02773_)
   * - clear_b
     - spare_0_2_nand2_1
     - NAND2_1
     - neither hit_counter nor hit_mbist_fail (_01149_), access_data[12]
   * - clear
     - spare_0_5_nor2_1
     - NOR2_1
     - clear_a and clear_b, high for a STATUS write with bit 12 set
   * - keep
     - spare_0_1_inv_1
     - INV_1
     - clear
   * - next_n
     - spare_0_6_a21oi_1
     - A21OI_1
     - A1 drain_dropped, A2 keep, B1 subchannel_dropped
   * - next
     - spare_0_0_inv_1
     - INV_1
     - next_n, drives D
   * - read_n
     - spare_13_3_nand2_1
     - NAND2_1
     - hit_status and not hit_id (_02773_), drain_dropped
   * - read_value
     - spare_13_7_o21ai_1
     - O21AI_1
     - A1 not DECODE-and-read (_02630_), A2 read_n, B1 the base's inverted read value of bit 12 (_03590_)
   * - read_value_n
     - spare_13_1_inv_1
     - INV_1
     - read_value, drives _29748_/A2 in place of _03590_

Group 0 stands beside the configuration registers, group 13 on the grid 90 um south of the read-back registers.
Seven of the eleven spares of group 0 and three of group 13 are used. Group 0 keeps a NOR2_1, the O21AI_1,
the MUX2_1 and the BUF_1 free. The three terms of the clear are the nets
that the clear of LEVEL_SATURATED multiplies with access_data[10] in the base, so bit 12 clears on exactly the
writes that clear bits 9 to 11. The script checks each joined net's driver against the base before it edits.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The register hangs on clknet_leaf_28__00839_, a leaf of the tree below clock_mux_core_0, the group 0 clock
multiplexer that clocks the STATUS registers. It takes clk in func and group_clk0 in shift and capture, as they
do. It has been a sink of that leaf since release 1.1, so the clock net is not touched and the tree's balance
already counts it. RESET_B joins net6762, a branch of the synchronized core reset that also
resets STATUS registers. The branch reaches 7 loads against the fanout limit of 8. In the scan modes the reset
synchronizer is bypassed for the register as for every other register of the domain.

The register is a plain flip-flop and joins no scan chain, so the chains keep their lengths (402 to 410) and their
2% balance. A scan spare stitched into chain 0 would have made it 411 long, 2.2% above the shortest. In shift the
register loads its next state from whatever the chains hold. In capture its state reaches read_data[12] through
read_n when the access registers hold a STATUS read in DECODE, so test patterns must treat it as an unknown
source. Scan cannot test the register or its six next-state gates, and tests the three read gates only through
_03590_. The bench and the equivalence checks cover the function, which is no manufacturing test.

Nets cut and joined
~~~~~~~~~~~~~~~~~~~

- _29748_/A2, the inverted read value of read_data[12], is cut from _03590_ and joined to read_value_n. _03590_
  then drives read_value instead.
- Revision bit 0 moves its load _28793_/B1 from its TIEHI to its TIELO, and bit 1 its load _28930_/A2 from its
  TIELO to its TIEHI.
- net8379, _02773_ (two loads), _01149_, _02630_, access_data[12], subchannel_dropped and net6762 each gain
  loads.
- The used spares' inputs leave their tie nets spare_0_low_0 to spare_0_low_2, spare_13_low_0 and spare_13_low_1.
- Ten nets are new: u_config_regs.drain_dropped and the nine between the new gates.

The patch report (patch.txt beside the patch log) lists each net with its pin count before and after.

Layers
~~~~~~

The router routes the 27 nets whose pins changed, from an incremental global route, with every other net held
(dont_touch). It still moved the wires of two neighbouring nets, _02917_ and net4612, whose pins are unchanged, so
29 nets have new wires. TopMetal1, TopMetal2, their vias and the power grid stay those of the base, and the
sign-off's frozen check holds them. The new wires use Metal1 to Metal5 and Via1 to Via4. Attempts to keep them
below Metal4 failed. With the global routing capacity of Metal5 and TopMetal1 cut, or the global route held to
Metal2 and Metal3 (its guides stayed there) or to Metal2 to Metal4, and with the patch nets routed first without
timing, the detailed router still put wires on Metal4 and Metal5. With its top layer lowered it routes every net
with wire above it anew (12,279 nets) and then finds no access to the upper-layer pins. Blockages on Metal4 and
Metal5 over the patched area left thousands of violations. Release 1.2 therefore changes nine masks, Metal1 to Metal5 and Via1 to
Via4.

Timing
~~~~~~

The new paths start at registers of the clk domain and end at the new register or at read_data[12], within the
core's 7.518 ns period. The read path gains two gates and about 200 um of wire. Hold from subchannel_dropped, a
drain register under another clock multiplexer, rests on the balance of the two trees, which the base did not
repair for this path. Should it miss, the free BUF_1 of group 0 goes in series ahead of next_n's B1 input, and a
miss that one spare buffer cannot close is written down, not closed with a new cell. Sign-off times every new
path in every mode at every corner.

Release 2.0 at 150 MHz
----------------------

Release 2.0 is a faster speed grade of the same block. The function at every port, the register map and the ID
are those of release 1.2, and one new layout closes in functional mode at 150 MHz (6.667 ns) while it still signs
off at the specification's 133 MHz (7.518 ns). The outline, the pin sides, the TopMetal1 supply taps, the routing
layers, scan, the spare and revision cells and the decoupling fill stay as designed for release 1.1, and the
starting utilization stays at or below 56%. The base layers are new, so this is release 2.0. A configuration of
its own (signoff/bfn_150.toml) times the layout in functional mode with the core clock at 6.667 ns, and the
memory test with it, since the test runs on the core clock. Its bench runs at 150 MHz, so its power and static
drop are those of the 150 MHz workload. The period is a variable of the functional SDC (CORE_PERIOD), so both
grades read one file. Shift and capture are those of the specification.

Paths at 150 MHz
^^^^^^^^^^^^^^^^

The routed layout of release 1.2, timed with its sign-off parasitics at 6.667 ns at the slow corner, fails at 16
endpoints, all of one class: the first register of each scan chain, timed from its scan_in port in functional
mode (worst -0.450 ns, total -6.19 ns). No path of the logic fails. The complex multipliers hold the thinnest
margins, with 25 endpoints within 0.3 ns. The run record is runs/paths_150.rst.

Each failing path carries five to eight delay cells, put in by hold repair for shift. The flow's SDC counted the
scan ports from the ideal edge of the group clocks, where the shift and capture modes count them from the clocks'
mean arrival, so repair delayed each scan input by most of the group clock's latency. The flow's SDC now counts
them as the scan modes do.

Memory test on the BIST pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Up to release 1.2 each bank port and the weight unit multiplexed the test's requests into the registers that drive
the macros' functional pins, and the same nets drove the BIST pins. The test enable therefore sat in the bank
select of every read and write address, and every address and data net carried two pin loads. From release 2.0
the engine, the receiver, the drain and the weight unit drive the functional pins alone, and registered copies of
the test bus drive the BIST pins alone. BIST_EN selects the set inside the macro.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Copy
     - Scan group
     - Drives
   * - west_test (14 registers)
     - 3
     - BIST pins of banks 0 and 1 of every buffer (west column)
   * - east_test (14 registers)
     - 3
     - BIST pins of banks 2 and 3 of every buffer (east column)
   * - weight_test_* (13 registers)
     - 2
     - BIST pins of weight_mem0 and weight_mem1

Each copy holds the test enable, a port A and a port B access bit, the write and read strobes, the address and
the write-ones bit, which fans out to all 32 BIST_DIN pins. The byte masks stay all ones. A copy takes the place
of the bank port's own register as the one stage between the controller and the macro, so read data still
returns three cycles after the controller issues the read, and the compare pipes are unchanged. BIST_MEN is gated
with test_mode as MEN is, so neither pin set reaches a macro in the scan modes. The controller keeps both pin sets
idle for at least a cycle on each side of a change of BIST_EN. One copy for each column keeps each address bit's
twelve pins and the write-ones bit's 384 in its own column, where repair buffers them. A single copy would reach
across the spine to 26 macro ports, and a copy for each macro would add 12 x 14 registers for no gain in the
timing of a test that has 6.667 ns from register to pin.

Each bank port drops its registers of the test enable, the port A write strobe and the port B read strobe, which
only the test used. The port A read strobe and port B write strobe now equal their enables, and keep their own
registers, one for each macro pin as before. Without them the four scan groups would be 1,638, 1,612, 1,606 and
1,605 registers, and the chains 2.2% apart. Synthesis (at 6.667 ns, with the flow's constraints) gave 1,827,328 um2
before the change and 1,823,323 um2 after it, 4,004 um2 less, and 6,488 registers against 6,484.

Pipelining
^^^^^^^^^^

No class of the logic failed in the paths of release 1.2 at 6.667 ns, so no pipeline stage is added, and the
throughput of 16 cycles a vector and every pipeline depth stay as they are. The first trial placement at 6.667 ns
did fail on the complex multipliers, by up to 1.51 ns. Its synthesis had taken the core clock for out of reach and
aimed every path at a looser clock: with the flow's constraints it also timed the functional logic between the
staggered group clocks of shift, where the drain's read address into a bank port missed its slot by 1.5 ns.
Synthesis now reads the functional SDC alone. It then meets its aim within 0.02 ns, the multipliers are built for
the core clock, and its area falls by another 2,713 um2.

Latency
^^^^^^^

W = 11, L = 13 and D = 7 are unchanged, so the formula above still gives 1,567 cycles to the port register, and the
bench measures 1,568 to the transfer at the port with every port ready and 2,073 with sinks that take one transfer
in 16 in the same cycles, against the limit of 2,100. The grade runs the whole path at 150 MHz: the channelizer
sends a sample in each core cycle and the sinks count in core cycles, so the goals stay in cycles. In time, 2,073
cycles are 13.8 us at 150 MHz and 15.6 us at 133 MHz.

Area
^^^^

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Synthesis
     - Cells and macros (um2)
     - Starting utilization
   * - release 1.2 RTL, 7.518 ns
     - 1,826,625
     - 55.95%
   * - release 1.2 RTL, 6.667 ns, flow constraints
     - 1,827,328
     - 55.97%
   * - memory test on the BIST pins, flow constraints
     - 1,823,323
     - 55.85%
   * - release 2.0: functional constraints
     - 1,820,611
     - 55.77%

The limit of 56% of the core's 3,264,580 um2 is 1,828,165 um2. Starting utilization is measured by the project's
script on the synthesized netlist at the floorplan (make check), and the release figure is that script's.

Floorplan and flow
^^^^^^^^^^^^^^^^^^

The floorplan is that of release 1.1. Four changes of the flow serve the faster clock and two findings of 1.1:

- The layout is built for 6.667 ns (CORE_PERIOD in flow/config.mk), so that every repair keeps its margin against
  the shorter period.
- Synthesis reads the functional SDC, as above.
- The scan enable gets a designed tree after the chains are stitched: its 6,490 loads are split by location into
  groups of at most eight, each driven by a buffer at its centre, four levels of 812, 102, 13 and 2 buffers up to
  the generator's gate. The tree is held through repair. Up to release 1.2 repair buffered the enable afresh in
  every run with chains of small inverters whose depth followed placement, so the shift and capture setup slack,
  set by that net, ranged from 1.96 to 4.46 ns between runs.
- After routing, hold is repaired first and then slew and load, on the extracted wires, with 10% in hand. If the
  routing of the repaired nets leaves any pin over its limit, a second round repairs slew and load alone. Up to
  release 1.2 slew was repaired before routing only, and four layouts of 1.1 ended 21 to 90 ps over the limit on a
  weight macro address net.

Drain drop
^^^^^^^^^^

The drain drops a sub-channel once the receiver has taken the last sample of the sub-channel before it in the
next frame for the same buffer, so before the first write of that frame can reach the sub-channel's data, which
comes W + 1 cycles after the receiver takes the sample. The interface chapter states the rule. The RTL is unchanged,
because this is what keeps a read of the drain from meeting a write of the fill in a bank.

Power grid
----------

The rails are VDD and VSS. Every macro's VDD! and VDDARRAY! join VDD. Metal1 followpins run along the cell rows.
TopMetal1 straps of 5 um run north to south across the whole core at a 75.6 um pitch, one VDD and one VSS strap a
pitch, and drop via stacks to every followpin. Metal5 straps of 2 um at a 36 um pitch cross every macro and join
its Metal4 supply pins to the TopMetal1 straps above. Three pairs of TopMetal1 straps of 10 um, one over each column
of banks and one over the spine, run out to the north and south edges and carry the block's only supply pins, one
at each end. Each rail therefore has three taps on the north edge and three on the south, and sign-off feeds the
grid at those taps alone.

The IR-drop limit is 2% at 1.25 times the workload's power, which is 1.6% at the workload's own power, because a
static drop is linear in the current. The same limit holds in shift, at the power of shifting random scan data.

At the workload's power of 106 mW each rail carries about 88 mA, and 1.6% of the 1.2 V supply is 19.2 mV. A pinned
strap is 3.3 ohm from end to end, at 0.021 ohm a square for TopMetal1. If it carried a third of the current alone,
drawn evenly along its length and fed from both ends, it would drop I R / 8, about 12 mV, at mid-height. The 5 um
straps share that current wherever the followpins or the Metal5 over the banks tie them to the pinned ones, so
the drop on TopMetal1 should stay below about 12 mV. A via stack from a followpin to a 5 um strap has 12 cuts on each of Via1 to
Via4 and 5 on TopVia1, about 7.5 ohm. At the average cell density it carries about 8 uA, so the stacks and the
followpins add well under 1 mV.

Sign-off measured the drops below with its grid, power and ir checks, in the func and shift configurations, on the
layout of release 1.1 (``make signoff`` on commit 4fe9b42).

.. list-table::
   :header-rows: 1

   * - Mode
     - Power
     - VDD drop
     - VSS drop
     - Limit
   * - func
     - 106.0 mW
     - 8.37 mV (0.70%)
     - 7.27 mV (0.61%)
     - 19.2 mV (1.6%)
   * - shift
     - 27.2 mW
     - 2.29 mV (0.19%)
     - 2.08 mV (0.17%)
     - 19.2 mV (1.6%)

On the layout of commit 6c1bdef the worst cells lay in the west half of the spine, among the butterfly units'
registers. No Metal5 crosses the spine, so its straps reach the pinned ones only through the followpins. The
largest current in a followpin was 0.31 mA, beside the pinned strap over the spine at the south edge. That is 0.70 mA/um on the 0.44 um followpin,
against the kit's limit of 1 mA/um for Metal1. Sign-off does not judge current density.

The flow's final report reads about 2.8% on the same layout. Its analysis takes each layer's resistance from the
platform's wire values for timing, which give Metal1 1.37 ohm a square against the kit's 0.135. With the kit's
values and sign-off's power for each instance, the same analysis reads 1.07%. Sign-off uses the kit's values.

Power in shift
^^^^^^^^^^^^^^

Shift draws about a quarter of the functional power, because the staggered shift clocks every register at a
fifth of the core clock and the macros stand still. Each group clock pulses once in the 40 ns scan cycle, so a
scan flip-flop is clocked at 25 MHz in shift, against 133 MHz for clk, and the four groups never clock together.
A shifting register toggles on about half its shifts, or 12.5 million transitions a second. In the functional
workload the registers toggle on 0.19 of the clk cycles, about 25.7 million transitions a second. test_mode
holds every macro's memory enables low, so in shift the 14 macros draw only their clock and input pins' power.

The power runs of both sign-off configurations on the layout of release 1.1 split as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - func (mW)
     - shift (mW)
     - Ratio
   * - Macros
     - 41.7
     - 2.4
     - 0.06
   * - Registers
     - 36.7
     - 15.2
     - 0.41
   * - Clock tree
     - 13.3
     - 3.8
     - 0.29
   * - Other logic
     - 14.2
     - 5.8
     - 0.41
   * - Total
     - 106.0
     - 27.2
     - 0.26

The shift window of bench run scan starts after 1,024 scan cycles, once every chain holds random data, and spans
512 scan cycles with new random scan inputs in every cycle. ``make shift-activity`` reads the activity of that
window from the power run of the shift configuration. All 16 chains shift, their registers toggle on 0.47 to
0.52 of their shifts (0.498 on average, no register without a toggle), no macro is enabled, and clk and pclk
stand still. An aligned shift at the core clock would clock all 6,480 scan flip-flops together at 133 MHz, and
the registers, clock tree and logic would then draw about five times their 25 mW in shift. The staggered shift
is what keeps the test mode below the functional power.

Decoupling
^^^^^^^^^^

After detailed routing every gap of four sites or more is filled with sg13g2_decap_8 and sg13g2_decap_4 cells, and
the rest with sg13g2_fill_2 and sg13g2_fill_1. The platform fills the same way. The kit's decap cells keep their
own Metal1 at least 0.13 um inside their side edges, and the router draws Metal1 only under its Via1 on cell
pins, so no decap cell comes within the 0.18 um of rule M1.b of a neighbour (decap fill trial in runs/).

The layout of release 1.1 holds 76,743 sg13g2_decap_8 and 6,530 sg13g2_decap_4 cells, 1,022,090 um2 or 95.7% of
the 1,068,326 um2 that fill covers, beside 8,166 sg13g2_fill_2 and 9,151 sg13g2_fill_1 (``make decap-report``).
The decap cells hold 2.84 nF in all, 2.47 fF/um2 (sg13g2_decap_4, 17.92 fF) and 2.79 fF/um2
(sg13g2_decap_8, 35.47 fF) at 1.2 V, measured in ngspice on the kit's cell netlists with its typical models
(tests/power). Their drawn gate area gives 24.0 and 48.0 fF with the full oxide capacitance, of which the
measured figures are 75%.

The functional workload draws 106.0 mW, so the core takes 0.66 nC from the supply in each clk cycle (P / (V f),
at 1.2 V and 133 MHz). If the decap cells alone gave that charge, the supply would droop by Q / C = 0.66 nC /
2.84 nF, or 234 mV (19.5% of the supply). In shift each group clock pulses in a slot of its own, four slots in the
40 ns scan cycle, and the 27.2 mW of shift come to 0.23 nC a slot, a droop of 80 mV (6.7%). These are upper
bounds. The gate and junction capacitance of the other cells and the chip's grid and package supply part of the
charge, and no target of the specification bounds dynamic droop.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - macro read
     - data 5.3 to 5.5 ns after the clock, into a register at the pin edge with no logic before it
   * - element input
     - 3.0 ns outside, 4.3 ns to the first register at the west edge
   * - beam output
     - 3.75 ns outside, 3.5 ns from the port register at the east edge
   * - APB
     - 9 ns each way of 20 ns, registers at both ends
   * - scan
     - 16 ns each way of 40 ns
   * - synthesis
     - aims 1.2 ns inside the core clock, for scan flops, wires and placement that it does not see

Release 2.1
-----------

Release 2.1 is a functional ECO of release 2.0, and its one layout serves both speed grades. Three things change at
the ports and registers: the order in which the drain serves the ports within a sub-channel, the counting of a frame
that the memory test cuts short, and the ID, which reads 0x4246_4E13. The register map, the reset values, the APB
timing and the memory test stay as they are. Scan keeps its 16 chains in four groups, and the eight new registers
join four chains of group 1, which grow from 404 to 406 registers, so the scan description changes.

Findings of release 2.0
^^^^^^^^^^^^^^^^^^^^^^^

Two cases of the review of release 2.0 stayed open (design review, rows G1 and G19).

In release 2.0 the drain serves ports 0 to 7 strictly in turn and waits while the register of the port that it
serves is full. Sinks that take one transfer in 16 cycles, all in the same cycle, free their ports together, and the
drain reads all eight in 8 cycles. Staggered sinks free them at different times, and the drain waits for each in
turn. The table shows sinks staggered by two cycles against the port order, port p taking in the cycles whose count
mod 16 is 0 for port 0, 14 for port 1 and so on down to 2 for port 7, as the cycle model below runs them. Cycles are
counted from port 0's take of sub-channel 4.

=============================  ===  ===  ===  ===  ===  ===  ===  ===
Port                            0    1    2    3    4    5    6    7
=============================  ===  ===  ===  ===  ===  ===  ===  ===
takes sub-channel 4             0   14   12   10   24   22   20   18
read for sub-channel 5          7   15   16   17   25   26   27   28
beam_tvalid high from          14   22   23   24   32   33   34   35
takes sub-channel 5            16   30   28   26   40   38   36   50
=============================  ===  ===  ===  ===  ===  ===  ===  ===

The drain ends sub-channel 4 with port 7 in cycle 6 and reads port 0 in cycle 7. It then waits for port 1 to free up
at 15 and for port 4 at 25. Port 7 is read at 28, and its transfer is ready at 35, one cycle after its sink's turn
at 34, so it waits until 50. Sub-channel 5 ends 26 cycles after sub-channel 4, and the sub-channels that follow take
16, 20 or 26 cycles, 19 on average (the review estimated about 21). A frame then needs about 1,216 cycles to drain
while the next one arrives in 1,024. The latency grows from 2,271 cycles in the first frame by about 185 cycles a
frame, and the sixth frame is the first to lose sub-channels. With the stagger in the port order (port p at 2p) each
port frees up just before the drain reaches it, and release 2.0 settles at 16 cycles after its first sub-channels.
The stretch therefore depends on the order of the phases. In the model, 7,421 of 10,000 random mixes of phases fall
behind within eight frames in release 2.0.

A frame that is being received when the memory test starts is abandoned, and in release 2.0 it is counted in none of
FRAME_COUNT, MALFORMED_COUNT and REFUSED_COUNT, although the interface chapter says that every frame start ends in
exactly one of them.

Drain order
^^^^^^^^^^^

In release 2.1 the drain reads the eight ports of a sub-channel in the order in which they free up. In each cycle it
holds the lowest-numbered port of the current sub-channel that is free (its register empty and no read on its way to
it) and not yet read, or, when none is free, the lowest-numbered port not yet read. All eight reads of sub-channel k
come before the first read of sub-channel k + 1. Each port therefore still carries the sub-channels of a frame in
order, with the data, tuser and tlast of release 2.0, and the drop rule is unchanged. With every port ready the
order is port 0 to 7, a sub-channel takes 8 cycles and the latency stays 1,568 cycles.

A read issued in cycle t reaches the port register at the end of cycle t + 6, so beam_tvalid is high from t + 7. The
port is chosen from registers alone. A port whose sink takes its transfer in cycle T has beam_tvalid low from T + 1,
is chosen in T + 1 and is read in T + 2 at the earliest, or in T + 1 when the drain already holds it as the lowest
port not yet read. For the sink's next take in T + 16 the read must issue by T + 9. Each port thus has a window of
eight cycles, T + 2 to T + 9, after each take.

Let each sink take exactly one transfer in 16 cycles at a fixed phase of its own, with frames back to back, and let
port q take sub-channel k in cycle T_q. Suppose that the eight takes of sub-channel k lie within 16 consecutive
cycles. In each cycle of q's window in which q is not yet read for sub-channel k + 1, the drain reads another port.
While it is still on sub-channel k, every port p not yet read for k was emptied by its take of k - 1 in T_p - 16,
which is at most T_q - 1, so that port is free. Once it is on k + 1, q itself is free. The choice in the cycle
before, no earlier than T_q + 1, has already seen these ports free. The barrier between the sub-channels costs no
cycle of its own, because the last read of k comes by the latest T_p minus 7, and the cycle after it is no later
than the end of any port's window. Each other port makes at most one read inside q's window, because its read for k
comes by T_p - 7 and its read for k + 1 from T_p + 2, nine cycles later. Seven other ports fill at most seven of the
eight cycles, so q is read within its window and takes sub-channel k + 1 in T_q + 16. The takes of k + 1 then lie
within 16 cycles again. The argument uses no property of the order beyond reading whenever a port is free, so within
a sub-channel the rule by port number only breaks ties. The drain thus keeps one sub-channel in 16 cycles, the rate
at which they arrive, and the next fill of each buffer stays at least 976 cycles behind its reads (see below), so
nothing is dropped.

The table shows the sinks of the table above in release 2.1, counted from port 2's take of sub-channel 4. Every port
is read one or two cycles after its take, and each transfer then waits 7 or 8 cycles for its sink.

=============================  ===  ===  ===  ===  ===  ===  ===  ===
Port                            0    1    2    3    4    5    6    7
=============================  ===  ===  ===  ===  ===  ===  ===  ===
takes sub-channel 4             4    2    0   14   12   10    8    6
read for sub-channel 5          5    4    2   15   14   12   10    8
beam_tvalid high from          12   11    9   22   21   19   17   15
takes sub-channel 5            20   18   16   30   28   26   24   22
=============================  ===  ===  ===  ===  ===  ===  ===  ===

The last transfer of a frame is the latest port's take of sub-channel 63. With sinks in phase the latency depends
only on their phase against the frame, from 2,072 to 2,087 cycles, of which the release 2.0 bench measured 2,073.
With mixed phases the model found it never above the in-phase figure of the first port to take sub-channel 63 plus
the spread of the takes of that sub-channel.

The argument needs the takes of one sub-channel within 16 cycles, and two cases fall outside it. The first
sub-channel after an idle drain is read in eight consecutive cycles whatever the phases, so its takes can spread
over up to 22 cycles, and a port may take it a round ahead of the others. At a frame boundary the drain spends two
cycles on the start of the next frame (start and loading) and reads nothing in them. There the argument has no spare
cycle. With seven ports in phase and one 15 cycles behind them, the seven reads fill exactly the last seven cycles
of their windows, and it relies on the read in the cycle in which a port frees up when the drain already holds that
port (T + 1). A third case stays outside too. With port p at slot (4 - 2p) mod 16, started from an idle drain, port
7 takes every sub-channel 20 cycles after port 1 in every frame, so the takes of one sub-channel span more than 16
cycles in the steady state. For these cases the claim rests on the cycle model and on the bench, not on the
argument: in both the period stays 16 cycles and the latency at most 2,087 cycles.

The cycle model holds the drain's sequence registers, its pipeline, the port registers and the sinks, and is a
model, not the RTL. Its drain starts are placed to give the bench's 1,568 cycles with every port ready. It gave the
same read and take cycles as a simulation of the drain unit's RTL of each release for 46 phase mixes over three
frames. Run over eight back-to-back frames for 85 corner mixes, 10,000 random mixes and every mix of phases 0, 5, 10
and 15 at each of the 16 alignments to the frame, the cycle model found a worst sub-channel period (between the last
takes of two successive sub-channels) of 16 cycles, no drop, no growth of the latency from frame to frame, and a
worst latency of 2,087 cycles, 14 above the bench's 2,073, from sinks in phase at the least favourable alignment.

A sink that stops keeps its port register full. The drain reads the other ports of the current sub-channel and then
waits at the barrier, so the stop delays its own port at once and every other port from the next sub-channel on, by
about the length of the stop. Sinks that take one transfer in 16 cycles take no faster than sub-channels arrive, so
the delay stays while frames arrive back to back, until a pause in the element stream, and successive stops add up.
The next fill of a frame's buffer reaches sub-channel k 2,048 + 16k cycles after the frame's last sample, while at
a latency L the drain reads sub-channel k by L - 1,015 + 16k cycles after that sample. That leaves 3,063 - L
cycles, 976 at the worst latency of 2,087, and nothing is dropped until stops add up to more. A sink that takes one
transfer in 16 cycles loses at most 16 cycles for each slot that it misses, so the margin is 61 missed slots since the last
pause of the element stream. In the cycle model one port stopped in mid-frame for 975 cycles lost nothing in four
mixes of phases, and stopped for 1,000 cycles lost up to two sub-channels. The latency limit goes first: missed slots can take later frames above 2,100 cycles until the element stream
pauses, by at most 16 cycles a slot. In the bench (run backpressure, sink stop) sinks in phase went
from 2,073 to 2,089 cycles, exactly 16 a slot, and sinks at slot 14 - 2p from 2,084 to 2,086, since the stopped
port's last transfer had come 14 cycles before the frame's last. The specification's sinks take exactly one transfer in 16 cycles and so can never catch
up, and the drain cannot serve a port that is not ready. The interface chapter states the rule.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Register or logic
     - Release 2.0
     - Release 2.1
   * - issued (8 flip-flops)
     - none
     - ports of the sub-channel read so far, cleared at the start of a frame and at the end of each sub-channel
   * - port (3 flip-flops)
     - counts 0 to 7, one step a read
     - loaded in every cycle with the port chosen from the free and issued masks
   * - end of a sub-channel (wrap)
     - read of port 7, or a drop
     - read of the last port not yet read, or a drop
   * - target_bank, target_row, target_beam
     - for the next port in turn, loaded at the start, on a read and at a wrap
     - for the port chosen next, loaded in every cycle of the drain

The port incrementer is removed. Synthesis of the drain unit alone, with the flow's slow library and register
policy, the 6.667 ns clock less its 1.4 ns of uncertainty and margin, and 0.5 ns at every port, gave the figures
below as an estimate.

==========================================================  ===========  ===========
drain_unit alone                                            Release 2.0  Release 2.1
==========================================================  ===========  ===========
Cells                                                             4,455        4,520
Registers                                                           617          625
Area (um2)                                                     68,493.6     69,314.0
Cells in the cones of the changed registers and read_valid          268          338
==========================================================  ===========  ===========

The estimate counted the read-valid cone as well. In the block, the read valid (issue) keeps its function, so
pipe_valid[0] and port_pending keep theirs, and the registers whose next state changes are port, subchannel,
active, advanced, target_bank, target_row and target_beam in the drain, and frame_refused, frame_malformed and
malformed_owed in the receiver (28 register inputs), with the 8 issued registers new. The registers become
sg13g2_sdfrbpq_1 scan flops of 63.5 um2 each. The cells that the layout patch added, removed and repaired are
counted in the run record of the release.

Frame cut by the memory test
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 2.1 the receiver counts a frame that the memory test cuts short as refused. When the test starts while
the receiver is inside a frame, the receiver leaves the frame and waits for the next elem_tuser as before, and in
the same cycle it reports a refused frame. REFUSED_COUNT counts the frame once, and STATUS bit 11 (FRAME_DROPPED) is
set as for any refused frame. A data beat in that cycle is not taken, so a frame whose last sample arrives in that
cycle is refused, not completed. A frame start (elem_tuser) in that cycle cuts the old frame first, which then counts
as malformed, as any frame that a new elem_tuser cuts, and the new start is refused because the test runs. Every
frame start therefore still ends in exactly one of FRAME_COUNT, MALFORMED_COUNT and REFUSED_COUNT. Frames that start
while the test runs are refused and counted as before, and a frame completed before the test started stays in
FRAME_COUNT. In release 2.0 the test's branch came first in the receiver, so both the cut frame and a start in that
cycle went uncounted. In the RTL the change moves that branch after the elem_tuser branch and adds one assignment,
and config_regs counts the event and sets bit 11 as it did.

The ID reads 0x4246_4E13, revision 1.3 of the register interface, because the new counting is a change that software
sees. Only revision bit 0 changes, from 0 to 1. Its revision cell keeps its TIEHI and TIELO cells side by side, so
the ECO moves the bit's load from the TIELO cell to the TIEHI cell, a change of the metal layers alone, as release
1.2 made for bits 0 and 1.

Form of the ECO
^^^^^^^^^^^^^^^

Release 2.1 is built on the routed database of release 2.0:

- Release 2.0's RTL, constraints and scripts stay as they are, and make rebuilds 2.0's routed database from them.
- The changes to the RTL and the bench are patches in eco/ (eco/rtl.patch and eco/tb.patch). make applies them to
  a copy in build/, and the simulations and sign-off of release 2.1 read that copy (design_eco.json).
- The patched RTL is synthesized with release 2.0's settings.
- The fan-in cones of the changed registers and outputs are copied from that netlist into the routed database.
  Registers match by name, and gates and nets do not, so each cone comes over whole. A register input, macro
  input or output port counts as changed when its cone differs from that of 2.0's netlist both in structure and on
  random patterns with a bias of their own for each pattern. The equivalence checks of sign-off then prove the
  patched layout against the patched RTL. Gates of the old cones that no longer drive anything are swept.
- Only new cells are placed, each first at the mean of the pins that it joins, and every other cell is locked.
  Repair may size new cells and buffer nets, and no cell of 2.0 changes size.
- The new registers join the clock tree at a leaf below their own clock root, the clock multiplexer of scan group
  1, which clocks the drain's sequence registers, and the reset and scan enable trees at the branch nearest to
  them that has room for another load. Where no leaf within 100 um has room (the leaves are built to eight sinks,
  the fanout limit), a new leaf buffer of the nearest leaf's kind hangs on the net that drives the nearest leaf
  buffers and has room, so that it sits at the depth of the leaves beside it. The registers become scan flops and are stitched into the chains of group 1 near them, each into the
  shortest chain of the group after the chain's register nearest to it. Those four chains are 404 long and the
  shortest of the block 403, so the eight registers are spread two to a chain (406), which keeps the chains
  within 2%.
- Slew, load, setup and hold of the new logic are repaired on estimated wires, with every cell of 2.0 held. The
  nets whose pins changed are then routed incrementally, with every other net held.
- Fill, then the DEF and the GDS.

Three sign-off configurations judge the ECO, signoff/bfn_eco.toml, signoff/bfn_eco_shift.toml and
signoff/bfn_eco_150.toml, beside the three of release 2.0. They include the same locked limits. Each includes a [frozen]
table against release 2.0's final DEF that keeps ports, pins, pin_order, outline, placement and clock_tree, and
names the swept cells, the added registers and any new clock leaf buffer as exceptions, with the reason. The table
(signoff/bfn_eco_frozen.toml) is written from the layout patch's report, and make signoff checks that it still
matches. Their own goals are bench_staggered_sink_latency_cycles at most 2,100 and bench_staggered_sink_drops at
0, from the bench's run with staggered sinks (the backpressure run, because the sign-off bench takes twelve runs),
and cells_moved at 0.

Release 3.0
-----------

Release 3.0 is the power release of the block. Its function at every port, the register map and the ID
(0x4246_4E13) are those of release 2.1, whose RTL and bench changes now stand in rtl/ and tb/. The layout is new
and keeps the floorplan: the outline of 2,110 by 1,582 um, the pin sides, pins and their order, the TopMetal1
supply taps, the routing layers, the 14 macros, scan in 16 chains of four groups with staggered group clocks, the
spare and revision cells and the decoupling fill. Starting utilization stays at or below 56%. The layout signs
off at 133 MHz in func, shift and capture and in the 150 MHz grade, each with the goals that 2.1 met, and has a
goal of its own: power_mw of the 133 MHz functional configuration at most 75.6 mW, 10% below the 84.07 mW of
release 2.1.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

The breakdown of release 2.1 in the workload (runs/power_2.1.rst) puts 12.4 mW in the clock network, 20.8 mW at
the registers' clock pins, 16.3 mW in the rest of the registers, 13.8 mW in combinational logic and 20.9 mW in the
macros. The transform, the weighting and the fill run in nearly every cycle of the workload, so their registers
and multipliers have no idle cycles to give. The power that serves nothing is in registers that load every cycle
while their value cannot change or is never used, and in macro accesses and pin toggles whose data no output
reads. Release 3.0 takes those out. Each change below names the row of the breakdown (P1 to P10) that it acts on.

Changes
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 10 22 22

   * - Row
     - Change
     - Group
     - Expected mW
     - Cost
     - Exercised by
   * - P1
     - Each bank port's port B read-data register loads only for a memory test compare.
     - clock pins
     - 2.16
     - 12 clock gates
     - mbist, mbist_midframe, capture
   * - P2
     - Each bank port's port A read-data register loads at the edge after a read of its macro, or for a compare.
     - clock pins
     - 1.05
     - 12 gates, 12 registers
     - every transform and drain read of workload and backpressure, mbist
   * - P3
     - The port A address loads on a read alone, through a gate in place of its hold multiplexers.
     - clock pins
     - 0.24
     - 12 gates, 96 multiplexers fewer
     - workload, backpressure
   * - P4
     - The drain's datapath stages (read word, level, products, port word and the state carried with them) stop
       while no read is in flight.
     - clock pins
     - 0.72
     - one gate
     - backpressure, staggered, sink_stop, random_phases
   * - P5
     - The configuration's access registers load in ALIGN, the answer in DECODE and on the weight answer, and each
       frame counter only on its event.
     - clock pins
     - 0.71
     - six gates, one register
     - pending, commits, rstn, presetn, drain_status, malformed, mbist
   * - P6
     - The last stage of the transform writes back only the beams that the frame's map sends.
     - macros
     - 1.76
     - 32 registers
     - workload, commits, saturation
   * - P8
     - Leaf buffers below the new gates switch with them.
     - clock network
     - 1.61
     - none
     - as P1 to P5
   * - new
     - Port A of each buffer macro, which only reads, gets tied data inputs.
     - macros
     - about 1.0
     - none
     - every run, the macros' write data toggles no longer reach port A
   * - new
     - The weight read-data registers, the memory test controller and its test bus copies stop between accesses or
       tests.
     - clock pins
     - about 0.7
     - five gates, two registers
     - mbist, mbist_midframe, capture, pending
   * - P10
     - A power-recovery stage on the routed layout sizes down cells that keep slack at both grades, in func, shift
       and capture, at every corner. It leaves the clock and scan enable trees, clock gates, spare, revision and tie
       cells, hold buffers and macros alone, and routes and extracts again before sign-off.
     - logic
     - 0.1 to 1
     - none
     - sign-off's timing of the recovered layout

P7, a cache of the sixteen weights of a sub-channel group, would save up to 3.1 mW, but its 512 scan flops and
select take about 38,600 um2 and the RTL of 2.1 leaves about 12,000 um2 below the 56% starting utilization, so it is
not built. P9 finds nothing in the weighting or the butterflies, whose operands are valid in nearly every cycle of
the workload, and the drain's share is inside P4. The expected savings add up to about 10.5 mW, and some overlap. The new gates and registers add clock pins of
their own (about 0.4 mW), so the margin on the 8.47 mW needed is thin on estimates, and the goal is judged on
sign-off's power run of the release, with the same bench window as the 84.07 mW of 2.1. (The Power grid section's
106.0 mW is release 1.1, whose memory test pins toggled in function.) A trial layout of the RTL before its last
three changes (memory test gating, the drain's map and the answer select) read 75.29 mW in that run.

Clock gates
^^^^^^^^^^^

Every gate is the clock-gate wrapper on the clock of its unit's scan group, with the scan clock generator's
sampled scan enable on its test enable, as for the gates of earlier releases, so every register below a gate
shifts with its chain. An enable is always a register output or a short decode of registers, so it is settled long
before the latch closes. A register below a gate holds its value where it used to load the same value again, or a
value that no reader takes:

- A macro holds its read data until its next read, so a read-data register that loads only after a read, or for a
  compare, has the value that loading in every cycle gave it.
- The memory test compares read data in the cycle after bist_check, so bist_check is the load of both read-data
  registers during a test.
- The drain reads its pipeline stages only with their valid bit. The gate's enable is the issue of a read or any
  valid stage but the last, so every stage that holds a read loads as before, and the valid bits and the
  saturation pulse stay on the free clock.
- The configuration's access registers load in ALIGN with the synchronized request, and its answer in DECODE or
  on the weight answer, as the state machine loaded them. The answer's select is now a register (decoding), which
  takes the state decode out of the register read path.
- The memory test controller does nothing in IDLE but hold, so it is clocked while it is not idle or a start is
  present. Its test bus changes only while the test is enabled and takes the fall of the enable one cycle later,
  so the copies are clocked while the controller's enable or their own is high.

Stage-3 write-back
^^^^^^^^^^^^^^^^^^

The drain reads eight beams of each sub-channel, at positions bitrev4(b), and nothing else reads a buffer before
the next fill overwrites it. The engine takes the frame's map with its scaling at the start of the transform and
turns it into a mask of sixteen positions. Every write-back carries its stage down the pipeline, as it carries its
buffer number, and each of the four write ports has its own enable, so a write-back of the last stage is enabled
only for a position in the mask. The butterflies still compute every pair, so the saturation status is unchanged. The engine's pipeline
tail of one frame overlaps the next frame's start, so the new mask waits in a register of its own and is taken
into use only once no result of the last stage is in the pipeline. A frame's map is then the one that the drain
reads for it, since both come from the frame's tag. Bank writes fall from 5,120 to 4,608 a frame with eight
distinct beams sent, and to 4,160 with one.

Paths at 150 MHz and latency
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No change adds a pipeline stage, so latency, vector cycles and the drop margin are those of 2.1. The gated
registers keep their data paths. Most enables are a register or a short decode, and those of the port A address
and of the drain's datapath are the read decisions of the engine and the drain, so sign-off's clock-gating checks
at 6.667 ns judge them after the tree. Two paths were shortened for 6.667 ns. The drain keeps a copy of its
frame's map (32 registers), loaded with the frame's tag in the first cycle of the frame boundary, so the second
cycle chooses the first port from it and the boundary keeps its two cycles. The port choice then reaches the
target bank and row without the tag select. The configuration's answer select is a register. The flow repairs setup after placement, ahead of the clock tree, so placed timing is judged after a
repair at 6.667 ns with ideal clocks.

Utilization
^^^^^^^^^^^

The limit of 56% of the core's 3,264,580 um2 is 1,828,165 um2. Every synthesis here runs at 6.667 ns with the
functional constraints. The RTL of 2.1 synthesized to 1,816,144 um2 and that of 2.0 to 1,820,611 um2. The new
gates (48), registers (79, among them the engine's two masks and the drain's map) and their decodes add cells,
and 172 removed hold multiplexers take some away. The RTL of 3.0 synthesizes to 1,824,302 um2, 55.88% of the
core, which make utilization checks on every build. Had it exceeded 56%, the drain's map copy would have gone
first, then the stage-3 mask, since the one serves timing alone and the other costs the most area for its
saving.

Scan groups
^^^^^^^^^^^

The engine's two masks and the drain's map copy add 64 registers to scan group 1, which left the chains 404 to 423
registers long, 4.5% apart, on the first layout of the release. The groups are balanced again by moving whole
units: the receiver (91 registers) and the buffer control (17) join group 3, the memory test controller with its
compare pipeline (58) joins group 1, and the test bus copies (28) join group 2. The groups then hold 1,639, 1,640,
1,645 and 1,648 registers at synthesis. The element stream's ports are applied and strobed against group 3 in
shift and capture, since the receiver's registers stand behind them, and beam_tready stays with the drain in
group 1.

Release 3.1: the tall outline
-----------------------------

Release 3.1 adds a second layout of the block for the chip's second floorplan, whose slot for each polarization is
taller than wide. Both layouts are built from the RTL of release 3.0 and its synthesis, so they carry one function,
one register map and the ID 0x4246_4E13. The wide layout of 3.0 (4:3) stays the default and rebuilds unchanged.
``make OUTLINE=tall`` selects the tall one (3:4), which builds in build_tall/ beside build/, and every target of
the flow, the hand-off and ``make signoff`` follows the variable.

Outline
^^^^^^^

The tall die is the wide one turned upright: 1,582 by 2,110 um, 3,338,020 um2, with a core of 1,562 by 2,090 um
inside the same 10 um margin. The core area, 3,264,580 um2, and so the starting utilization of 55.9% are those of
the wide outline. The macros, supply taps, routing layers, scan chains and groups, spare cells, revision cells and
fill are carried over.

Why the columns do not carry over
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A bank is 703 by 137 um with all its pins on one long edge, and it is never turned, since a bank on its side would
put its Metal2 pins, 0.51 um apart, on an edge that Metal2 cannot reach along its own direction, and its Metal4
supply pins parallel to the Metal5 straps that join them to the grid. Two banks side by side take 1,406 um of the
1,562 um core width, which leaves 156 um between the columns in place of the wide outline's spine of 684 um. That
gap cannot hold the engine, the butterflies and the drain, which with the weighting and one buffer's bank ports
take 0.63 mm2 of placed cells in the tall layout, and a third column does not fit. The logic therefore moves out of
the gap into the channels, which now span the full width.

Floorplan
^^^^^^^^^

.. code-block:: text

                     north edge: 3 supply taps per rail on TopMetal1
      +------------------------------+------+------------------------------+
      | buffer0_bank0   R0           | gap  | buffer0_bank2   R0           |
      |   channel 1 (192 um): bank ports of buffer 0                       |
      | buffer0_bank1   MX           | no   | buffer0_bank3   MX           |
      | buffer1_bank0   R0           | rows | buffer1_bank2   R0           |
      |   channel 2 (816 um): bank ports of buffer 1, engine, butterflies, |
      | weight_mem0 R0                      drain and beam port registers  |
   -> | (gap: receiver, weighting)                                         | ->
 elem | weight_mem1 MX                                                     | beam
      | buffer1_bank1   MX           |      | buffer1_bank3   MX           |
      | buffer2_bank0   R0           |      | buffer2_bank2   R0           |
      |   channel 3 (249 um): bank ports of buffer 2, APB, test            |
      | buffer2_bank1   MX           | pins | buffer2_bank3   MX           |
      +------------------------------+------+------------------------------+
                  south edge: clocks, resets, APB and test pins in the gap;
                              3 supply taps per rail

The banks keep the wide outline's three facing pairs of rows, in a west and an east column flush with the core's
edges, so each of the three channels is faced by the four banks of one buffer and holds their bank ports. The
channel heights start from 200, 818 and 250 um and are scaled together to fill the core height. Each bank row is
then snapped to the placement rows, the upper row of a pair down and the lower one up, which leaves channels of
191.9, 815.6 and 248.6 um. The rows stand at y = 11.34, 396.90, 536.76, 1,489.32, 1,629.18 and 1,958.04 um, the
west column at x = 10.08 um and the east one at 868.80 um. Channel 2 is the big one and sits in the middle, where
the transform's traffic to the twelve bank ports has the shortest way to either end. The element stream enters on
the west edge between the two weight macros, which stand at the west end of channel 2, face each other across a gap
of 44 um that holds their read registers, and leave bands of 267 um to the banks above and below for the ports of
buffer 1. In the placed layout the weighting and the configuration registers sit east of them, the engine in the
middle of the channel, the butterflies east of it, and the drain and the beam port registers at the east end,
beside the beam pins. Channels 1 and 3 hold little beyond their bank ports, and channel 3 also the APB bridge, the
reset synchronizers and the scan clock generator, next to the south pins.

Metal1 to Metal4 cannot cross a bank, so every wire between channels runs through the gap between the columns
or on TopMetal1 over the banks. The gap has no cell rows (flow/gap_rows.tcl removes them after the rows are cut),
so it has no rails and none of the via stacks that the TopMetal1 straps drop to the rails, and all of its Metal2
and Metal4 tracks serve those wires. The halos of 10 um round every macro stay blocked to cells.

Figures that decide it
^^^^^^^^^^^^^^^^^^^^^^

From ``make OUTLINE=tall channel-report`` and ``make OUTLINE=tall timing`` on the placed design of commit
4c9450e, and the flow's logs of that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tall
     - Wide (3.0)
   * - Channels 1, 2, 3 (um)
     - 191.9, 815.6, 248.6
     - 248.6, 305.3, 173.0
   * - Space between the columns (um)
     - 155.9, no rows
     - 683.9 (spine, with rows)
   * - Cells in channels 1, 2, 3 (um2, share of the channel's area)
     - 40,604 (13.5%), 637,036 (50.0%), 51,358 (13.2%)
     - logic in the spine
   * - Nets across the rows between channels 1 and 2, 2 and 3, 3 and the south edge
     - 369, 623, 118
     - none: the channels open on the spine
   * - Upright tracks for them
     - 648 on Metal2 and Metal4 in the gap (0.48 um), about 470 on TopMetal1 over the width beside its straps
     - not needed
   * - Pins and spacing: west, east, south
     - 27 at 1.62 um, 328 at 2.49 um, 120 at 1.30 um
     - 27 at 6.2 um, 328 at 0.83 um, 120 at 4.4 um
   * - Global-route overflow before detailed routing (tracks over the adjusted capacity)
     - 4,506, 0.3% of the die over 100%
     - 148, 0.1%
   * - Global-route wire length
     - 4.56 m
     - 4.34 m
   * - Placed setup slack at 6.667 ns, slow corner, before the tree
     - +0.558 ns
     - +0.355 ns

The crossing between channels 2 and 3 carries the broadcast write and address buses to the ports of buffer 2,
their read data back, the APB bridge's access to the configuration registers, and logic that the placer spreads
into channel 3. It is the busiest place of the layout, with 623 nets against the gap's 648 tracks, so some climb to
TopMetal1 over the banks beside it. Global routing counts 4,506 tracks of overflow against the adjusted capacity
of the layers, all on edges that still have free tracks, most of it on Metal2 at the banks' pin edges and at the
mouths of that crossing, and the detailed router ends with no violation.

The longest wires at 6.667 ns run from the bank ports to the butterflies in the middle of channel 2. From the
west end of the lowest banks' pin edge it is about 930 um across and 760 um along the die (1.7 mm), and from
channel 1 about 1.6 mm, each from a register to a register. At 0.45 to 0.70 ns/mm for a repeated wire at the slow
corner such a wire takes about 0.8 to 1.2 ns of the 6.667 ns. The placed design has the longest data nets at 1.9
to 2.0 mm (a read-data register of channel 1 to its load, a butterfly partial product to its adder stage, and a
buffered broadcast net), each a full cycle from a register. The element inputs reach their first registers within
about 50 um, the beam outputs leave registers at the east end of channel 2, and the APB and test pins cross the
157 um of the lowest row of banks to channel 3.

Pins
^^^^

Each edge carries the pins of the wide outline in the wide outline's order and on its layers, so that the chip's
wiring meets both layouts in one sequence. flow/pin_order.py writes that order from the final DEF of release 3.0
into flow/pin_order_3.0.txt, and flow/pins_tall.tcl spreads each edge's pins evenly over its range: elem_*
between the weight macros, beam_* along channel 2, and the APB, clock, reset and test pins in the gap below the
lowest banks. The floorplan check compares the order on every edge with the file.

Power grid and drop
^^^^^^^^^^^^^^^^^^^

The grid script is that of the wide outline and derives every strap from the core: 5 um TopMetal1 straps at
75.6 um, Metal5 straps over every macro, and three pairs of 10 um straps, one over each column and one in the gap
between them, which reach the north and south edges and carry the taps (VDD at x = 104.1, 784.5 and 1,464.9 um,
VSS 13 um east of each). The pinned straps are now 2,090 um long, 4.4 ohm end to end at 0.021 ohm a square. At the
wide outline's workload power of 72.4 mW each rail carries about 60 mA. If a pinned strap carried a third of it
alone, drawn evenly and fed from both ends, it would drop I R / 8, about 11 mV (0.9%), at mid-height. Channel 2,
in the middle, holds 87% of the placed cells, and with the logic's current drawn there and the macros' spread
over the bank rows the same strap drops about 12 mV at the workload's power. The limit is 19.2 mV (1.6%) at the
workload's own power, and the same in shift at the power of shifting random data, which the wide outline measured
at 26.4 mW. Sign-off measured 7.53 mV (0.63%) at the workload's 73.27 mW, 8.49 mV (0.71%) at 150 MHz and 2.51 mV
(0.21%) in shift (make signoff of 4c9450e), below the estimate, since the 5 um straps and the Metal5 over the banks
carry more of the current than the estimate allows.

Clock and scan enable
^^^^^^^^^^^^^^^^^^^^^

The clock pins stand in the gap on the south edge, so every tree starts there and climbs through the gap to the
channels. The core clock tree of the tall layout has 1.81 to 2.26 ns of insertion over all its sinks at its
builder's estimate, clock gates included, against 1.70 to 2.10 ns in the wide one, for the extra 500 um of height.
The builder bounds its own skew at registers by 0.45 ns, and ``make skew`` measures the routed skew of clk and of
each group clock against the limit of 0.6 ns: 0.385 ns for clk (0.293 ns wide) and 0.134 to 0.295 ns for the
groups at the slow corner, with the registers' clock arriving 2.18 to 2.57 ns after the clk pin. The scan enable
tree is built by location as in the wide outline (833, 105, 14, 2 and 1 buffers a level).

Flow settings of the tall outline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- Every register that a macro's read data loads is put at the macro's pin edge after global placement
  (PIN_EDGE_REGISTERS, flow/pin_edge_registers.tcl), one row beyond the halo and level with its pin, and the
  detailed placer legalizes it there. The placer had pulled some of the 832 registers far toward their loads (one
  bank read drove 130 fF of wire through a buffer), and a bank read then set the worst setup at 6.667 ns, +0.061 ns
  after routing. With the registers at the
  pins it reads +0.583 ns before the power recovery and +0.326 ns after it, and global routing counts 4,506
  tracks of overflow against 6,988.
- The flow's constraints time the resets' removal in capture against every scan group (RESET_REMOVAL_GROUPS).
  In capture the group clocks pulse together, and the core reset synchronizer of the tall layout hangs on group
  3 at a later arrival than group 0, against which alone the flow timed it. A tall layout read -0.137 ns
  of removal there in capture, and +0.029 ns with the setting.
- The power recovery puts back every cell that the timer moved without resizing (RECOVER_RESTORE_MOVED). In the
  tall layout it moved 16, two of which overlapped resized cells put back at their places. The wide layout keeps
  the recovery of release 3.0, which left one such cell legally where it was moved.

Other arrangements
^^^^^^^^^^^^^^^^^^

- Soft blockages over the gap in place of removing its rows: global routing read 7,501 tracks of overflow with
  2.1% of the die over 100%, against 3,040 and 0.2% with the rows removed (pins placed freely in both). The rails
  and via stacks in the gap took about a quarter of its tracks.
- Free pin placement: 3,040 tracks of overflow and +0.302 ns of routed setup at 6.667 ns, against 6,988 and
  +0.061 ns with the wide outline's pin order, which the chip's wiring needs (both before the read-data registers
  were put at the pin edges).
- A die of about 1,620 by 2,060 um keeps the area and widens the gap by 38 um, at an aspect ratio of 0.79.

Release 3.2: the core reset at the macro pins
---------------------------------------------

Release 3.2 changes how rst_n reaches the registers of the clk domain, and lays out both outlines again. Until
release 3.1 the second stage of the core reset synchronizer cleared every core register from the fall of rst_n,
among them the registers that drive the pins of the 14 macros. Their pins then changed at the time the pin fell,
inside the macros' setup and hold windows, and a reset during the memory test stopped BIST_EN and the test
accesses together, against the datasheet's idle cycle on each side of a change of BIST_EN.

Reset
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Net
     - Driven by
     - Loads
   * - port_reset_n
     - stage_1
     - clears of the beam port registers, from the fall of rst_n to the second rising clk edge after its rise
   * - core_reset_n
     - core_state
     - clears of every other register of the clk domain, from the second rising clk edge after the fall to the
       third after the rise
   * - sync_reset_n
     - core_state
     - synchronous reset of the registers that drive macro pins (bank ports, weight unit, test bus copies)
   * - sync_reset_late_n
     - core_late
     - synchronous reset of BIST_EN in the three test bus copies, one edge after their accesses

rst_n clears only stage_0 and stage_1, and stage_0 feeds stage_1 alone, as a synchronizer's first stage must.
assert_0 and assert_1 sample stage_1 without a clear, and core_state loads assert_0 or, while assert_1 is low, stage_1.
The core reset therefore falls one edge after assert_0 has taken the fall of stage_1, and rises one edge after stage_1.
A low pulse of rst_n that meets no rising edge still holds stage_1 low until assert_0 has seen it, so it gives one
cycle of core reset. In the scan modes core_reset_n and port_reset_n follow rst_n, while sync_reset_n and
sync_reset_late_n stay the scan registers that drive them, so rst_n reaches no data pin in func.

The macro pin registers load 0 on sync_reset_n at a clk edge, and the clock gates of their addresses and data open
while it is low. Every register that feeds them is cleared by core_reset_n, which changes only at clk edges, so
nothing that a macro pin samples changes between edges when rst_n falls. A register that samples a beam port
register cleared at the fall settles for a cycle before the macro pin registers load from it. The test bus copies
clear their accesses on sync_reset_n and BIST_EN on sync_reset_late_n one edge later, so the macros see a cycle
without access before BIST_EN falls and stay idle after it.

core_state is a register on clk, so sign-off times the recovery and removal of every clear that it drives, as it did
for the synchronizer's output before. One case rests on the structure alone: when rst_n falls again in the cycle
after stage_1 rises, core_state samples that fall directly and may settle late, at an edge at which the core is
still in its reset state and no macro is accessed.

Flow
^^^^

- The flow's constraints add capture's four group clocks, which pulse together, on the same clock pins as the
  staggered shift clocks, and the scan modes' delays of the element, beam and APB ports. Repair thus serves the hold
  of paths between groups in capture and from the ports in both scan modes, which sign-off times and the flow did
  not (-0.007 and -0.008 ns on the first layouts of the new RTL).
- After the slew and load rounds on the routed design, one setup round runs when setup is missed at the flow's
  6.667 ns, and up to three hold rounds while hold is missed, each on the extracted design. The routed wires into
  the banks left hold at -0.142 ns after the single hold round that the flow had run, and a tall layout ended at
  -0.047 ns of setup.

Release 3.3: the scan ports against pclk, and APB accesses in capture cycles
----------------------------------------------------------------------------

Release 3.3 keeps the RTL and both layouts of release 3.2 and changes the functional mode's constraints, the bench's
capture run and the interface chapter.

Constraints
^^^^^^^^^^^

The wide layout's chain 12 starts at the APB bridge's address[4], a register on pclk. In the functional mode the
scan ports were held to clk alone, so the hold of that path fell under the clk-to-pclk hold exception and went
untimed, while the block's func and func_150 timing views give every input one hold arc for each clock that
captures it, and so one from scan_in[12] against pclk. The functional constraints now hold the scan ports' minimum
against pclk as well, inputs and outputs, so that flat timing has each arc that a view has, whatever register a chain
starts or ends at. The setup side of such a path stays bounded by the crossing's maximum delay, and no exception
changes.

The flow's constraints stay as they are. They hold each scan input's minimum against the group clock of its chain,
which reaches the chain's first register through the same tree below the clock multiplexer, so repair already
serves that path (+0.36 ns at the fast corner in func on the layout of 3.2). The same lines added to the flow's
constraints gave both outlines a new placement with 1.3% more cell area, 74.24 and 74.42 mW against 73.65 and 73.59,
and in the tall outline one macro pin over the slew limit at the fast corner (runs R34a and R34b), and were not
taken. The layouts of release 3.2 therefore rebuild unchanged.

Capture cycles
^^^^^^^^^^^^^^

In capture cycles the bridge and the core clock together at the slot 2 edge of each scan cycle, so an APB access has
a fixed length there, one for a register access and one for a weight access, which the interface chapter (Test)
gives. presetn acts directly in the scan modes and sets the bridge's acknowledge synchronizer, which then reads high
for two bridge edges, so an access whose setup cycle follows presetn's cycle at once takes one cycle more. The
capture run checks both lengths; a copy of the bridge whose synchronizer presetn leaves alone in the scan modes fails
it (make test-capture-presetn), which is the mutant that survived the draw of release 3.2.

The functional mode's protection after presetn rests on pclk being slower than clk: two pclk edges after presetn
the core has seen the request fall and raised its busy mark. In capture cycles both clocks tick once a scan cycle,
and a presetn pulse during an access can let the bridge start the next access while the core still finishes the one
that was cut, so that access is answered early with the cut access's read data (seen on the RTL with a read of ID cut
by presetn in its sixth scan cycle: the read of SCALING set up in the next scan cycle was answered in its eighth,
counted as in the interface chapter, with the ID). The interface chapter
states it, and the design is not changed for it: it touches only a tester that pulses presetn during an access in
capture cycles.
