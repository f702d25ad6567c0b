Placement timing of the first full RTL
======================================

The first full RTL was placed on the plan's floorplan and timed at the slow corner with scan flops, clock gates,
5% derates and 0.2 ns of setup uncertainty, from ``make place`` and ``make timing``. Five runs took the worst
setup slack from -4.66 ns to -0.29 ns. Each was read path by path, and each fix went into the RTL or the synthesis
settings, never into the constraints.

Drain level select (P1)
-----------------------

The worst endpoints were the drain's level registers, 11.6 ns after the clock against a 7.5 ns period::

   u_drain_unit.port[0]/Q -> ... 24 levels ... -> u_drain_unit.target_level[8]/D   slack -4.658

The drain chose the next port from its drop and issue conditions, then selected that port's beam from the frame's
map and the beam's level from the frame's 256 level bits, all in one cycle. The level is needed only three stages
later, at the multiplier, so it is now looked up there from the frame's tag and beam number, carried down the
pipeline. The drop comparison is registered for the sub-channel held and the next one. A first fix that copied a
port table from the tag at the drain's start met timing but cost a ready slot a frame when every port takes one
transfer in 16 cycles, which the bench run backpressure showed (latency rising 16 cycles every second frame), so
it was replaced.

Butterfly and weighting partial products (P2, P3)
-------------------------------------------------

With the drain fixed the worst paths were the 17 x 7 and 12 x 9 bit partial products, built as ripple adders::

   gen_butterfly[1].u_butterfly.twiddle_imag_1[2]/Q -> ... a21oi chain ... -> imag_by_imag_low_2[23]/D   slack -1.529

Synthesis times these paths with wires estimated from fan-out and no scan flops, and built the smallest adders
that met its estimate. It now aims 1.2 ns inside the clock at high effort, which gave -1.00 ns. Its estimate
then named the memory test compare as its latest path: 32 expected-data bits fanned out from the top to the
fourteen macros' compares. The march data is all zeros or all ones, so one bit now carries it, and every bank port
registers the compare controls before it uses them.

Register read and tag select (P4, P5)
-------------------------------------

The remaining misses were in config_regs::

   u_config_regs.access_address[1]/Q -> decode -> level select -> read_data[9]/D    slack -0.892
   u_elem_rx.state[1]/Q -> commit apply -> tag select (292 loads) -> tag[2].levels[185]/D   slack -0.679

The address is now decoded from the bridge's held address register as it is taken, and each frame tag loads a
cycle after its cause. Neither changes what is seen at the ports, and all ten bench runs pass.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - P1
     - -4.658
     - -136.1
     - drain level register
   * - P2
     - -1.529
     - -53.6
     - butterfly partial product
   * - P3
     - -1.002
     - -7.1
     - butterfly partial product
   * - P4
     - -0.892
     - -7.1
     - register read data
   * - P5
     - -0.288
     - -3.3
     - butterfly partial product

The last run is within the 5% of the period that was set as the goal at placement. Its remaining endpoints are
butterfly partial products, which the repair after the clock tree is expected to close. Hold was not judged at
placement, and the scan groups were rebalanced between runs, so the chains hold 402 to 410 registers in P5.
