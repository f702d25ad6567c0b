Mutants against the testbench
=============================

The mutants check drew 30 mutants over all modules and 20 more in control logic from the RTL of commit 9283b1f,
which is unchanged since. With the testbench of that commit it caught 23 of the 30, against a bar of 26. The
testbench was then extended, and the check was run again on the default draw and on the draws of seeds 1 and 2,
each with ``signoff run signoff/bfn.toml --only mutants`` (``--seed 1``, ``--seed 2``). The default draw ran as part of
``--only lock,design,bench,coverage,mutants``, in which lock, design, bench and coverage passed. The seeds are no
gate and were run to see how far the new checks reach.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - default
     - 23 of 30
     - 24 of 30
     - 19 of 20
     - 19 of 20
   * - seed 1
     - 25 of 30
     - 26 of 30
     - 17 of 20
     - 18 of 20
   * - seed 2
     - 25 of 30
     - 26 of 30
     - 17 of 20
     - 18 of 20

Testbench changes
-----------------

Every output now counts in every cycle. In functional mode the bench checks, at each clk edge, that a beam port
changes tdata, tuser or tlast only when it takes a new transfer, and that rst_n clears every port register. At
each pclk edge it checks that PREADY is high for one cycle at the end of an access phase, that PSLVERR is high only
with it, that PRDATA changes only in an access, and that presetn clears all three. The interface chapter now states
these rules. scan_out is not checked: once the chains are stitched it carries the last register of each chain, and
the bench also runs on the routed netlist.

A new run, capture, works in capture cycles alone. It pulses rst_n for 10 ns between two capture edges, and pulses
it again at each of the next 24 scan cycles while writes to SCALING go on, and checks that SCALING then reads 0. It
then runs the memory test in capture cycles, in which the macros are held disabled, so the test must end with FAIL
and MBIST_FAIL at 0x3FFF. It leaves test mode with every clock stopped and no reset, reads that result again in
functional mode, and runs a normal memory test, which must clear every fail flag. The MBIST register is polled with
no gap between reads in capture cycles, and no read may show DONE or FAIL with RUNNING.

The pending run writes pairs of LEVEL and WEIGHT registers whose word addresses and data differ in every bit that
the register uses, and reads each twice with the complement of its value on PWDATA. The rstn run writes each LEVEL
register in turn across a short rst_n pulse, at four offsets of one pclk cycle, and reads all sixteen back: a write
that ended with PSLVERR must have had no effect. Eleven runs now take 6.5 s of simulation in Verilator together.

Survivors
---------

The port trace of each survivor was compared with that of the design, change by change, in all eleven runs. Only
seed 2 mutants 15 and 22 changed a port at all, and both only the length of some APB accesses, which the interface
leaves open. For the others the reason that no input can show them is given from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Draw, number
     - Change
     - Reason
   * - default 0, seed 1 24
     - bist_clear decoded in MARCH as well as IDLE, or in every state
     - start comes only from an accepted MBIST write, which is refused while RUNNING, and RUNNING is high in
       every state but IDLE
   * - default 3, 20, seed 2 20
     - fft_engine pipe_stage, drain_unit pipe_port, butterfly_first never reset
     - each is used only with the valid bit of its own stage, which is reset and loads together with it
   * - default 9 (control 91)
     - access_address (access_data) loaded in every state while the synchronized request is high
     - the bridge changes its held address and data only as it raises a new request, which the core sees two
       edges later, so every extra load takes the value that the load in ALIGN takes; seed 2 control 107, a
       like change, was proved equivalent
   * - default 22, seed 1 3, seed 2 21 (control 95)
     - a bank's BIST_EN stuck at 1 or 0
     - sram_2p drives the functional and the BIST pins from the same registers and clock, so the macro model acts
       the same on either set; the macro's idle cycle around a change of BIST_EN is not modelled
   * - default 23
     - fft_engine count bit 2 toggles while idle
     - count is cleared by start and by flush, and while idle it reaches only the read address and sub-channel
       of the pipeline, which are used only with a valid bit set
   * - seed 1 12 (control 106 of seed 2)
     - A_BIST_REN of weight_mem1 (B read enable of a bank) stuck at 1
     - the extra read only puts the written word on the read data, which the next read replaces before any
       compare
   * - seed 1 29
     - bit 4 of the levelled sum stuck at 0 before the rounding add
     - adding 2,048 leaves bits 4 to 0 alone, and the shifted result could change only if bits 11 to 0 of the
       rounded sum were below 16, which needs bit 4 clear
   * - seed 1 control 93
     - elem_rx takes the 1,024th sample of a frame that has no tlast
     - the word lands in the buffer of a dropped frame, which the next accepted frame fills again, and the drain
       of that buffer had dropped sub-channel 63 at count 1,023 already
   * - seed 1 control 101
     - port B enable of buffer0_bank2 stuck at 1
     - with write and read enable low the macro does nothing; in test mode the port then works, but port A of the
       same macro still fails the memory test in capture cycles
   * - seed 2 15
     - group 0 clocks in slot 0 of a capture cycle instead of slot 2
     - group 0 holds no output register; the APB access in capture cycles ends one scan cycle sooner, and the
       interface gives no access length in capture cycles
   * - seed 2 22
     - the bridge starts a request while it sees the core in reset
     - its flag acknowledge blocks the start except in the first such cycle, when the core's flag is still set
       and the request is ignored; the access still ends with PSLVERR after one wait state, and the accesses
       after it end one pclk cycle later, because the request holds the flag acknowledge back a cycle

The default draw therefore stays at 24 of 30, two below the bar, and its six survivors are unreachable from the
ports. The report of the default draw reads::

   OPEN  mutants      1 of 2 items passed, 419 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

and both seeds read ``PASS  mutants      2 of 2 items passed``.

Checks seen to fail
-------------------

Each new check was seen to fail on a faulty design. Mutants are named by draw and number; a compiled mutant that
the draw did not pick is marked as a spare, and was run from the same build with ``+signoff_mutant=N``. Three
checks are caught by none of the compiled mutants, and were run instead on a copy of one RTL file with the fault
named, made for the purpose and not kept.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Check
     - Faulty design, run
     - Message
   * - rst_n pulse in capture cycles
     - default 17 (flag_ack stage_1 never reset), capture
     - SCALING written across a rst_n pulse 9 scan cycles after another: ... gave 0000000f
   * - memory test in capture cycles fails every macro
     - seed 2 control 97 (weight_mem0 enabled in test mode), capture
     - read of 010 in capture cycles gave 00003ffe, expected 00003fff
   * - FAIL after the memory test in capture cycles
     - default spare 117 (fail not loaded in FINISH), capture
     - MBIST reads 00000002 after the test in capture cycles, expected DONE and FAIL
   * - a normal test clears the fail flags
     - default spare 51 (bist_clear never raised), capture
     - MBIST reads 00000006 after the test, expected DONE alone
   * - no DONE or FAIL while RUNNING
     - seed 1 18 (done raised early in FINISH), capture
     - MBIST reads 00000003 in capture cycles: DONE or FAIL while RUNNING
   * - reads twice with complement PWDATA
     - seed 1 control 91 (a LEVEL loads outside DECODE), pending
     - read of 0b0 returned 00003333, expected 0000cccc
   * - writes across a short rst_n pulse
     - default spare 46 (LEVEL[13] load enable inverted), rstn
     - read of 0b4 returned 00000000, expected 0000100d
   * - PSLVERR only with PREADY
     - seed 2 0 (PREADY decode of WAIT_ACKNOWLEDGE moved), rstn
     - PSLVERR high without PREADY
   * - PREADY for one cycle in an access phase
     - seed 1 spare 120 (a state constant of the bridge's PREADY decode inverted), presetn
     - PREADY high outside an access phase; PREADY high in two cycles in a row
   * - beam_tvalid low in rst_n
     - seed 1 spare 53 (select of clock_mux_core_3 inverted), rstn
     - beam_tvalid ff in rst_n
   * - beam port registers cleared by rst_n
     - seed 2 spare 68 (beam_tdata[162] stuck at 1), capture
     - beam port registers not clear in rst_n
   * - beam port holds between transfers
     - seed 1 control 94 (port 7 loads for another port), backpressure
     - port 7 changed tdata, tuser or tlast without a new transfer (tvalid 1, before 1, tready 0)
   * - beam port holds between transfers, with tvalid low
     - drain_unit.sv with the port clock gate also open while tvalid is low, workload
     - port 0 changed tdata, tuser or tlast without a new transfer (tvalid 0, before 0, tready 1)
   * - PRDATA changes only in an access
     - apb_bridge.sv clearing apb_prdata in IDLE with PSEL low, workload
     - PRDATA changed from 42464e01 to 00000000 outside an access
   * - presetn clears the APB outputs
     - apb_bridge.sv without the reset of apb_prdata, presetn
     - APB outputs not clear in presetn: PREADY 0 PSLVERR 0 PRDATA 00000006

The gate-level check ran on its own as well (``--only gatesim``): all eleven runs pass on the synthesized and the
routed netlist, from three random starts and from all ones (22 of 22 items). The default draw's two missing
catches stay on the pending list.

Proof time of the survivors
---------------------------

A mutant that a proof shows to change no output is replaced by the next one drawn, and one whose proof is still
undecided stays a survivor. In the default draw the proof log of each of the six survivors was empty. The check
was therefore run once more on the same RTL and bench (commit 62f3cb4), with ``patience = 20`` in place of 3 in a
copy of signoff/bfn.toml: ``signoff run ... --only mutants -j 4``. A factor of about seven over the configuration's
3 was taken as a first, generous step, because the empty logs gave no measure of the time that the proofs need.
The result was the same as at patience 3, in 367 s::

   OPEN  mutants      1 of 2 items passed, 367 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The command files beside the proof logs (proofs/proofN.log.cmd) show why. Each proof runs under ``prlimit
--cpu=20``, 20 s of CPU time, at patience 20 exactly as at patience 3, so patience does not reach the proofs'
limit. Each survivor's proof was then run alone with the same command and no CPU limit, from the proof files of a
run of the default draw, under a wall limit of one hour.

.. list-table::
   :header-rows: 1
   :widths: 12 40 20 28

   * - Survivor
     - Change
     - CPU time
     - Outcome
   * - 0
     - bist_clear decoded outside IDLE
     - 414 s
     - undecided, the prover gave up
   * - 3
     - fft_engine pipe_stage never reset
     - 669 s
     - undecided, the prover gave up
   * - 9
     - access_address loaded with the synchronized request inverted
     - 408 s
     - not equivalent, an output differs in cycle 8
   * - 20
     - drain_unit pipe_port never reset
     - 1,748 s
     - undecided, the prover gave up
   * - 22
     - BIST_EN of bank 9 stuck at 1
     - 33 s
     - not equivalent, an output differs in cycle 0
   * - 23
     - fft_engine count bit 2 inverted while idle
     - 550 s
     - equivalent
   * - 91 (control)
     - access_data loaded in every state while the synchronized request is high
     - 55 s
     - not equivalent, an output differs in cycle 5

Only survivor 23 is proved equivalent, and only after 550 s, which the 20 s limit cannot give at any patience.
Even with it replaced by a mutant that the bench catches, the default draw would read 25 of 30, so proofs alone
cannot bring it to the bar of 26. The proof cuts the macros out and compares their inputs as outputs, so the
counterexamples of 9, 22 and 91 need not show at a port. Changes that reach only a RAM's pins while idle are set
aside by the check's own analysis, which on this design did not finish within its limit either. The
counterexamples were not traced further. No proof was decided in the check itself, so no survivor was replaced.
The one mutant proved equivalent in every run, default 24 (wait_count bit 2 stuck at 0), was replaced by 30,
which the workload run catches. In control logic, 104 and 105 were set aside by rule and replaced by 106 and 107,
which the scan and capture runs catch.

The RTL of release 1.1 adds the revision cells. The default draw over it, in the function sign-off of that RTL
(``--only design,bench,coverage,mutants``), is the same draw with the same six survivors and the same 24 of 30.

Release 1.2 RTL
---------------

Release 1.2 adds STATUS bit 12 (DRAIN_DROPPED) to config_regs, and the testbench adds the drain_status run and
expects bit 12 in every STATUS read. The mutants check ran alone on that RTL and testbench, once for each draw::

   signoff run signoff/bfn.toml --only mutants -j 4
   signoff run signoff/bfn.toml --only mutants --seed 1 -j 4
   signoff run signoff/bfn.toml --only mutants --seed 2 -j 4

The function sign-off of the same RTL and testbench (``--only lock,design,bench,coverage``) passed, with all twelve
runs and line and branch coverage of 98.5% and 97.6%.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Verdict
   * - default
     - 24 of 30 (1 proved equivalent)
     - 19 of 20 (2 set aside)
     - OPEN, bar 26 of 30
   * - seed 1
     - 26 of 30 (2 proved equivalent)
     - 18 of 20
     - PASS
   * - seed 2
     - 26 of 30 (2 proved equivalent)
     - 18 of 20 (2 proved equivalent, 1 set aside)
     - PASS

Each draw is the draw of release 1.1 with the same survivors, so the table of survivors above still holds. No mutant
of any of the three draws lies in the logic of the new bit. The report of the default draw reads::

   OPEN  mutants      1 of 2 items passed, 352 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Each new check was seen to fail on a copy of config_regs.sv (of bfn.sv for presetn) with the fault named, made for
the purpose and not kept. The faulty copies were run in the simulator, in the drain_status run unless another is
named.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Check
     - Faulty design, run
     - Message
   * - set by a drop
     - bit 12 never set
     - read of 004 returned 00000806, expected 00001806
   * - cleared by a write of one
     - bit 12 never cleared
     - read of 004 returned 00001806, expected 00000806
   * - kept by a write with bit 12 clear
     - bit 12 cleared by bit 11 of the write
     - read of 004 returned 00000006, expected 00001006
   * - kept by a write in the cycle of the drop
     - the clear taking precedence over the drop in one cycle
     - W1C write of bits 12 and 11 reaching the registers in the cycle of the drop: STATUS 00000806, expected
       00001806
   * - cleared by rst_n, first read after it
     - bit 12 without reset
     - first STATUS read taken after rst_n: PSLVERR 0 data 00001000, expected 00000000
   * - kept by presetn, first read after it
     - config_regs reset by presetn as well
     - read of 004 ended with PSLVERR, then read of 004 returned 00000000, expected 00000006
   * - set only by a drain drop
     - bit 12 also set by malformed and refused frames, malformed and rstn
     - read of 004 returned 00001806, expected 00000806

The drain_status run finds the collision cycle from the ports alone. The three writes around it were checked
against the design's own drop and decode cycles once, in a copy of the testbench that printed them, and met the
drop one cycle late, in the same cycle and one cycle early as intended.

Release 2.0 RTL
---------------

Release 2.0 moves the memory test onto the macros' BIST pins (bank_port, weight_unit, sram_1p, sram_2p and
bfn.sv) and adds assertions to the macro wrappers. The testbench is that of 1.2, fixed for this release, so a
survivor is listed here and not answered. The mutants check ran in each of the three sign-off runs of the release
(``make signoff`` on commit 9819076), which drew the same mutants from the same RTL::

   OPEN  mutants      1 of 2 items passed, 5111 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Verdict
   * - default, bfn, bfn_shift and bfn_150 alike
     - 24 of 30 (1 proved equivalent, 1 set aside)
     - 19 of 20
     - OPEN, bar 26 of 30

The draw moved with the RTL. The six survivors of the default draw:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Why no run sees it
   * - 0
     - mbist_ctrl.sv:87, state[2] stuck at 0 in the test's clear logic
     - of the kind of 1.1's survivor in the same logic (a clear decoded outside idle, where a start is refused
       while the test runs); not analysed further in this release
   * - 3
     - fft_engine.sv:134, pipe_stage never reset
     - a pipeline data register used only with its reset valid bit, as in 1.1
   * - 9
     - config_regs.sv:276, the case match of the synchronized request inverted in the held address
     - the core copy of the bridge's held address, reloaded with the same value, as in 1.1
   * - 20
     - drain_unit.sv:186, pipe_port never reset
     - a pipeline data register used only with its reset valid bit, as in 1.1
   * - 22
     - fft_engine.sv:117, count[2] inverted while idle
     - an idle engine counter bit, read only with a valid bit, as in 1.1
   * - 29
     - sram_2p.sv:30, '!disable_access' stuck at 1 on buffer2_bank3's port B enable
     - new in 2.0: the gate holds port B off in the scan modes alone, and no bench run enables a macro in those
       modes

Testbench answers on release 2.0
--------------------------------

The RTL of release 2.0 is unchanged. The saturation run now writes STATUS bits 9 and 10 in the cycle in which a
butterfly or a levelled transfer sets them again, as the drain_status run does for bits 11 and 12. Each event comes
from a frame that carries one sub-channel of a case frame and zeros elsewhere, so it occurs once, and the frame's
last beat is released at a chosen cycle. The capture run adds three frames whose sub-channels 4 to 7 are taken in
capture cycles after a memory test has left zeros in every macro, and expects zero beams for them. The check was run
with ``signoff run signoff/bfn.toml --only mutants -j 4`` before and after.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - default
     - 24 of 30
     - 25 of 30
     - 19 of 20
     - 19 of 20

Mutant 29 (port B enable of buffer2_bank3 held in the scan modes) is now caught by the capture run. Mutants 0, 3, 9,
20 and 22 and control 91 remain. The default draw stays one below the bar of 26.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Mutant
     - Why no input sequence shows it at a port
   * - 0
     - A start comes only from an MBIST write that config_regs accepts, and it refuses every start while
       mbist_running is high. RUNNING rises on the edge that leaves IDLE and falls only on the edge that returns to
       it, so a start is never high in MARCH, where the mutant also decodes the clear.
   * - 3
     - pipe_stage[0] loads the engine's stage on every edge and travels with pipe_valid, so an entry with its valid
       bit set was loaded at its issue after reset. Its uses reach the banks only through the engine's write valid,
       and STATUS only through the last valid bit.
   * - 9, control 91
     - The bridge's address and data registers have no reset and load only when a request starts, which needs the
       core's acknowledge low, so every extra load in the core takes the value that the aligned load takes. presetn
       cannot change those registers, and after rst_n an extra load is overwritten before the next decode.
   * - 20
     - pipe_port is read only in the port load and in the clear of port_pending, both with pipe_valid of the last
       stage, and pipe_port[0] loads port on every edge beside the valid bit.
   * - 22
     - start and flush clear the engine's count. While idle it reaches only the last-issue decode, which is gated by
       active, and the fields of pipeline entries whose valid bit is clear.

In the four-state simulator the capture run fails once: the memory test in capture cycles reads MBIST 0x0000_0002
and MBIST_FAIL 0 in place of 0x0000_0006 and 0x3FFF. No macro is read before that test, so the read data of every
macro is unknown, and the compares in bank_port and weight_unit take an unknown mismatch for none. With registers
started at zero the same run passes. Any known read data fails every macro, so the design meets the interface, and
the sign-off bench, which runs in two states, passes all twelve runs. The failure stays in the bench as a listed
miss (design review, row H10).

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Check
     - Faulty design, run
     - Message
   * - bit 9 kept by a write in the cycle of a butterfly saturation
     - config_regs.sv with the clear of bit 9 after its set, saturation
     - W1C write of the butterfly saturation bit reaching the registers in the cycle of the event: STATUS
       00000006, expected 00000206
   * - bit 10 kept by a write in the cycle of a level saturation
     - config_regs.sv with the clear of bit 10 after its set, saturation
     - W1C write of the level saturation bit reaching the registers in the cycle of the event: STATUS
       00000006, expected 00000406
   * - sub-channels taken in capture cycles are not written
     - default 29, capture
     - port 0 frame 2: expected sub-channel 4 data 00000000, got sub-channel 4 data fe5701d0
   * - the result of the memory test in capture cycles holds in functional mode
     - reset_sync.sv clearing its stages in test mode, capture
     - MBIST reads 00000000 in functional mode after the test in capture cycles, 00000002 in them

Release 2.1 RTL
---------------

The check drew its mutants from the patched RTL of release 2.1 with the patched bench, in
``signoff run signoff/bfn_eco.toml --only lock,design,bench,coverage,mutants``: 25 of 30 (1 proved equivalent, 1
set aside) and 19 of 20 in the control logic, OPEN against the bar of 26. The survivors are those of the 2.0 draw
above, 0, 3, 9, 20 and 22 and control 91, in the same logic, and none of them lies in the changed drain sequence or
the receiver's new branch.

The three sign-off runs of ``make signoff`` on commit 41e183e (bfn_eco, bfn_eco_shift and bfn_eco_150) drew the
same mutants and came to the same figure each::

   OPEN  mutants      1 of 2 items passed, 4188 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The bar of 26 stays one short on both draws. For each of the six survivors the table under "Testbench answers on
release 2.0" gives the reason, read from the RTL and not proved, why no input sequence shows it at a port, so no
bench run was added for them.

The bench gained two parts of run backpressure after the release (random phases and a sink that stops,
runs/release_2.1.rst). In CI on commit e33c546 (``make ci`` in a fresh clone), the mutants checks of
signoff/bfn.toml (RTL of 2.0) and signoff/bfn_eco.toml (patched RTL and bench) drew the same mutants and came to
25 of 30 each, with the same survivors.

Release 3.0 RTL
---------------

Release 3.0 changes the RTL for power (commits 395bd2a and 08a02ef). It adds clock gates to the bank ports, the
drain, the configuration registers, the weight read data, the memory test controller and the test bus copies, and
writes back only the sent beams in stage 3. The testbench is that of release 2.1 and has not changed since commit
4820d0c, so a survivor is listed here and not answered. The mutants check ran alone on the RTL of commit 08a02ef,
once for each clock grade::

   signoff run signoff/bfn.toml --only mutants --out /var/cache/bfn/mut30/run -j 4
   signoff run signoff/bfn_150.toml --only mutants --out /var/cache/bfn/mut30/run150 -j 4

The input hashes in both reports (RTL, bench and design file) match the files of commit 08a02ef. The scan groups
of four units then changed in rtl/bfn.sv (commit 180e8ca), and the check ran once more on that RTL, which is the
release's, with the pending list empty::

   signoff run signoff/bfn.toml --only mutants --out /var/cache/bfn/mut30/run2 -j 4
   PASS  mutants      2 of 2 items passed, 767 s

It drew the same mutants, caught the same 26 and left the same four survivors, so the proofs below hold for it.
Both runs drew the same mutants and gave each the same verdict, and the 150 MHz run differs only in the bench run
that caught a mutant first. signoff/bfn_shift.toml reads the same design.json and bench as signoff/bfn.toml, and
its mutants check was not run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - All modules (bar 26)
     - Control logic (bar 14)
     - Time
   * - bfn
     - 26 of 30 (1 proved equivalent)
     - 20 of 20 (1 proved equivalent, 1 set aside)
     - 827 s
   * - bfn-150
     - 26 of 30 (1 proved equivalent)
     - 20 of 20 (1 proved equivalent, 1 set aside)
     - 798 s

Both bars are met. The run of signoff/bfn.toml still found the row of release 2.1 in signoff/pending, and its only
failed item asks for that row to go::

   FAIL  mutants      2 of 3 items passed, 827 s
           fail pending/*: nothing fails under the pending row bfn*:mutants: remove the row

The row has since been removed, and the run of signoff/bfn_150.toml, made without it, reads
``PASS  mutants      2 of 2 items passed, 798 s``. Its items read::

   all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

The figure rises from 25 to 26 because the draw moved with the RTL, not because the bench improved. The new clock
gates change the text of config_regs, drain_unit and bank_port, so the draw no longer picks the held address and
data of config_regs (2.1 mutant 9 and control 91) or the drain's pipe_port (2.1 mutant 20), and it picks
a_read_done, a register new in 3.0. Mutant 22 (wait_count bit 2 stuck at 0) was proved equivalent, as in
2.1. In the control logic, 92 (the map gate's enable with '!active' stuck at 1) was proved equivalent, and 104
(macro_b_write of bank port 3 never reset) was set aside by rule.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Why no run sees it
   * - 0
     - mbist_ctrl.sv:98, state[2] stuck at 0 in the IDLE decode of bist_clear, so the clear is also decoded in
       MARCH
     - As in 2.0. A start comes only from an MBIST write that config_regs accepts while mbist_running is low, and
       RUNNING is high in every state but IDLE, so no start reaches MARCH. The controller's new clock gate is open
       in MARCH and on a start, so it changes nothing here.
   * - 3
     - fft_engine.sv:147, pipe_stage never reset
     - As in 2.0. Every use of pipe_stage that reaches the banks or STATUS goes with the valid bit of its own
       stage, which is reset.
   * - 19
     - bank_port.sv:147, a_read_done of bank port 9 (buffer 2, bank 1) never reset
     - New in 3.0. a_read_done only opens the clock gate of read_data, which the same reset clears. In functional
       mode the core reset spans at least two clk edges, at which macro_a_enable is held at 0, so the mutant's
       a_read_done is 0 again before the release. In the scan modes rst_n acts directly, and a pulse between two
       capture edges leaves it at 1, so read_data takes the disabled macro's output at the next edge while the
       design keeps 0. The engine and the drain take read_data only in stages whose valid bits the reset cleared,
       and every read that sets one again reloads read_data first. Once the chains are stitched, read_data is a
       scan register, but scan_out is tied to 0 in the RTL and the bench does not check it.
   * - 21
     - fft_engine.sv:130, count[2] inverted while the engine is idle
     - Proved equivalent by the longer proof below. As in 2.0, start and flush clear count, and while idle it
       reaches only fields that are used with a valid bit.

Proof time of the survivors
^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the check, each of the four proofs ran under ``prlimit --cpu=20``. Its log ends with no verdict, after the
first bounded search (``No output failed in 7 frames``) for 0, 3 and 21 and during register correspondence for
19. The check deletes each mutant's model (proofN.blif) after its proof. The four models were therefore made
again from the run's proof.blif by setting the mutant's select (onN) to 1. Made in the same way, the models of
mutants 11 to 16, which had been copied while the run went, were identical byte for byte to the check's own.

Each proof then ran alone with its command file from the run (proofs/proofN.log.cmd), without the prlimit prefix
and in a folder beside the run that holds proof.aig and the models, under a wall limit of 45 minutes. The four
ran side by side, one thread each::

   cd /var/cache/bfn/mut30/alone && timeout 2700 yosys-abc -c 'read_blif proofN.blif; strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

.. list-table::
   :header-rows: 1
   :widths: 10 42 14 34

   * - Survivor
     - Change
     - CPU time
     - Outcome
   * - 0
     - bist_clear decoded in MARCH as well as IDLE
     - 280 s
     - undecided, the prover gave up
   * - 3
     - fft_engine pipe_stage never reset
     - 463 s
     - undecided, the prover gave up
   * - 19
     - a_read_done of bank port 9 never reset
     - 79 s
     - undecided, the prover gave up
   * - 21
     - fft_engine count bit 2 inverted while idle
     - 288 s
     - equivalent

No proof reached the wall limit. The three undecided proofs ended on the prover's own limit of 60 s for its last
step, as the log of survivor 0 shows::

   Reached timeout (60 seconds) in frame 319.
   Networks are UNDECIDED.   Time =   267.53 sec

and that of survivor 21 ends with::

   Verification of invariant with 154 clauses was successful.  Time =     0.00 sec
   Networks are equivalent.  Time =   260.89 sec

No proof found a counterexample, so there is none to trace to the ports or to an idle macro. Survivor 21 is kept
a survivor by the check's CPU limit alone, because its proof needs about 288 s. With that time the check would have
replaced 21 by the next mutant drawn. The draw meets its bar without that, so no pending row is needed for it.
In release 1.1 the proofs of the like changes to bist_clear and pipe_stage were undecided as well, after 414 s
and 669 s.

Release 3.2 RTL
---------------

Release 3.2 changes the core reset (rtl/core_reset_sync.sv, new) and the macro pin registers of the bank ports, the
weight unit and the test bus copies, and the bench adds the run rstn_macros, which every sign-off configuration runs
as an extra bench. The check ran in make signoff of the wide outline on commit 799d12d, whose bfn_150 run reads::

   FAIL  mutants      1 of 2 items passed, 3979 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The six configurations of make signoff on commit 299f017, both outlines, drew the same mutants and gave each the
same verdict (signoff/pending then listing the check, so each reads OPEN). The draw moved with the RTL again and now
holds 32 mutants, of which 23 (a synchronous reset stuck in a write
gate's enable) was set aside by rule and 24 (wait_count bit 2 stuck at 0) proved equivalent, as before. Four of
the five survivors are those of release 3.0 under new numbers, and none of the runs can see them:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no run sees it
   * - 0
     - mbist_ctrl.sv:98, state[2] stuck at 0 in the IDLE decode of bist_clear
     - the clear would also fire on a start during the March test, which the configuration refuses while the test
       runs
   * - 4
     - fft_engine pipe_stage never reset
     - read only with pipe_valid, which is reset
   * - 20
     - a_read_done of bank port 9 never reset
     - loads macro_a_enable every cycle, which the synchronous reset clears, and read data is read only with a valid
       bit
   * - 22
     - fft_engine count bit 2 inverted while idle
     - count is loaded with 0 at every start (proved equivalent in 288 s under release 3.0)
   * - 16
     - reset_sync.sv:22, presetn stuck at 1 through the scan bypass into the APB bridge's acknowledge synchronizer
     - in the scan modes presetn then leaves that synchronizer as it was, which shortens the first access after
       presetn in capture cycles; the interface chapter gives no access length in capture cycles and the capture
       run checks none

Mutant 16 is new in the draw. A capture run that pulses presetn alone and checks the length of the next access
would see it, once the interface chapter states that length. Until then signoff/pending lists the check for every
configuration, as it did in release 2.1, and the check still runs and prints its figures.

Release 3.3
-----------

Release 3.3 keeps the RTL of 3.2, so the draw is the same 32 mutants. The capture run now times APB accesses in
capture cycles, plain and after presetn pulses (interface chapter, Test), and mutant 16 fails it: with the bridge's
acknowledge synchronizer left as it was by presetn in the scan modes, the six accesses whose setup cycle follows a
pulse at once take 16 and 20 scan cycles where the chapter gives 17 and 21. make test-capture-presetn shows the same
six failures on a copy of the bridge with that change, and none on the RTL. The three configurations of make signoff
of the wide outline on commit 99da69a read::

   PASS  mutants      2 of 2 items passed, 3639 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

with 16 caught by test=capture; the three tall configurations read the same. Survivors 0, 4, 20 and 22 stay as the table of Release 3.2 RTL gives them: none
changes a port in any run that the ports can drive. Mutant 0 needs a memory test start while the controller is in
its March state, which the configuration refuses while a test runs and which only a scan load could set up; 4 and 20 are
registers without reset that are read only under a valid bit or loaded in every cycle of the reset; 22 changes a
count that every start loads with 0.

After release 3.3 the capture run counts an access from its setup cycle to its apb_pready cycle, both counted, as
the interface chapter does (runs/release_3.3.rst, Correction after release 3.3). Under that count mutant 16's six
accesses take 17 and 21 scan cycles where 18 and 22 are due; the run printed 16 and 20 against 17 and 21 above.
The draw and the catch are unchanged.
