Paths of release 1.2 at 150 MHz
===============================

The routed layout of release 1.2 (commit 1a24fea, the release build) was timed in functional mode at the slow
corner with the core clock at 6.667 ns, on the parasitics that its sign-off run extracted, with 5% derates and
0.2 ns of setup uncertainty. ``make path-classes`` wrote the worst path into every endpoint within 1 ns of failing
(flow/failing_paths.tcl) and sorted the endpoints into classes by their start and end registers
(flow/path_classes.py). Each endpoint goes to the first class that matches, in the order of the table.

.. code-block:: sh

   make path-classes PATH_DB=<1.2 build>/layout/results/ihp-sg13g2/bfn/eco_1_2/6_final.odb \
     PATH_SPEF=<1.2 build>/release_bfn/parasitics/slow_1p08V_125C.spef

.. list-table:: Endpoints by class at 6.667 ns, slow corner
   :header-rows: 1
   :widths: 28 10 12 12 12 12 12

   * - Class
     - Failing
     - Worst (ns)
     - TNS (ns)
     - 0 to 0.3 ns
     - 0.3 to 0.6 ns
     - 0.6 to 1.0 ns
   * - ports
     - 16
     - -0.450
     - -6.186
     - 0
     - 2
     - 9
   * - reset recovery
     - 0
     -
     - 0
     - 0
     - 0
     - 0
   * - memory test
     - 0
     -
     - 0
     - 2
     - 8
     - 65
   * - configuration
     - 0
     -
     - 0
     - 3
     - 2
     - 14
   * - macro read and write
     - 0
     -
     - 0
     - 0
     - 26
     - 795
   * - complex multipliers
     - 0
     -
     - 0
     - 25
     - 66
     - 80
   * - bank and operand select
     - 0
     -
     - 0
     - 0
     - 3
     - 19
   * - drain level
     - 0
     -
     - 0
     - 4
     - 25
     - 43
   * - other
     - 0
     -
     - 0
     - 0
     - 3
     - 22

Every failing endpoint is the first register of a scan chain, timed from its scan_in port in functional mode with
the 3.75 ns budget that the sign-off configuration gives the scan ports there. Each of these paths carries five to
eight delay cells, for example::

   -0.450  scan_in[15] -> gen_bank_port[7].u_bank_port.macro_a_write$_DFF_PP0_/SCD
           input_buffer_9 hold10721 hold10726 hold20834 hold10722 hold15172 hold10723 hold10724 rebuffer7848 hold20385

They are hold buffers for shift. The flow's SDC counted the scan ports from the ideal edge of the group clocks,
whereas the shift and capture modes count them from the clocks' mean arrival at the registers, so hold repair
delayed each scan input by most of the group clock's latency. The same path is the worst of release 1.2 at
133 MHz too, at +0.374 ns in its sign-off run (this script reads +0.401 ns on it at 7.518 ns).

No path of the logic fails at 6.667 ns. The complex multipliers of the weight unit and the butterflies hold the
thinnest margins (25 endpoints within 0.3 ns, the worst from ``u_weight_unit.data_4`` into the products), then the
drain's level select from the tag (4), the register read data (3) and the memory test enable into the bank ports'
address selects (2).

What the report decided:

- The flow's SDC counts the scan ports from the mean arrival of their group clocks, as the scan modes do.
- The memory test moves onto the macros' BIST pins, which takes its enable out of the bank ports' address and
  data selects.
- No class of the logic needs another pipeline stage. The layout is built for 6.667 ns, so that repair keeps its
  0.3 ns margin against the shorter period.

Trial placements at 6.667 ns
----------------------------

Placed timing (slow corner, wires estimated from placement, scan flops in, ideal clocks) of the first trials, sorted
the same way:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Trial
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - RTL of 1.2, synthesis with the flow's constraints
     - -1.512
     - -35.07
     - complex multipliers 71 (-1.512), drain level 12 (-0.661), memory test 2
   * - memory test on the BIST pins, synthesis with the functional constraints
     - -0.625
     - -6.00
     - bank and operand select 7 (-0.625, the drain's target bank and row), reset recovery 6 (-0.433),
       configuration 1, memory test 2

The multipliers of the first trial had passed in the routed layout of 1.2. Its synthesis log gave the cause:
the clock is out of reach, the worst path from ``u_drain_unit.port[0]`` into a bank port's
``macro_a_address``, missed by 1.49 ns. With the flow's constraints, synthesis also times the functional logic
between the staggered group clocks of shift, and that path crosses from the drain's group to a bank port's group
in one slot. Synthesis then aims every path at a looser clock. Read with the functional SDC alone, synthesis meets
its aim within 0.02 ns and builds the multipliers for the core clock.
