FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = bfn
export DESIGN_NICKNAME = bfn
export NUM_CORES ?= 8

# macros, taken from the kit in place
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# corners, macro views last
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# The core clock period of the layout in ns. Release 2.0 is laid out for the 150 MHz grade, and the same layout is
# signed off at the specification's 133 MHz (7.518 ns) as well. The flow's SDC reads it.
export CORE_PERIOD = 6.667

# synthesis
# Synthesis is timed in functional mode alone. With the flow's constraints it also timed the functional logic
# between the staggered group clocks of shift, where a bank port's address missed its slot by 1.5 ns. It then took
# the core clock for out of reach and aimed every path at a looser one.
# The block has two outlines of one netlist: wide (4:3, the default) and tall (3:4), each in a build folder of its own.
OUTLINE ?= wide
ifeq ($(filter wide tall,$(OUTLINE)),)
$(error OUTLINE is wide or tall, not $(OUTLINE))
endif
BUILD ?= $(if $(filter tall,$(OUTLINE)),build_tall,build)

export SYNTH_CONSTRAINTS = $(PROJECT_DIR)/constraints/bfn_func.sdc
export SDC_FILE ?= $(PROJECT_DIR)/constraints/bfn_flow.sdc
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(BUILD)/synth/bfn.v
export DONT_USE_CELLS += sg13g2_IOPad*
# margin inside the core clock that synthesis aims for, in ns
export SYNTH_MARGIN = 1.2

# wire parasitics for estimates, as sign-off extracts them at its slow and fast corners
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export CORNER_CAPACITANCE_SCALES = slow 1.12 fast 0.88

# floorplan
# The outline is set here alone, and the floorplan, pin and grid scripts derive every position from the die.
# Frozen RTL: 0.574 mm2 of synthesized cells and 1.254 mm2 of macros need a core of 3.265 mm2 for 56%, which
# a 4:3 core of 2,090 by 1,562 um gives inside a 10 um margin.
export BLOCK_MARGIN = 10
ifeq ($(OUTLINE),tall)
# The tall outline has the same core, turned upright. Its banks stand in the same three pairs of rows, and the
# columns leave a gap of 156 um between them, so the engine, the butterflies, the weights and the drain take a
# full-width channel 2 between the pairs and channels 1 and 3 hold little beyond their bank ports.
export BLOCK_WIDTH = 1582
export BLOCK_HEIGHT = 2110
export CHANNEL_HEIGHTS = 200 818 250
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan_tall.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins_tall.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order_3.0.txt
# The core reset synchronizer hangs on group 3 here, so the flow times the resets' removal in capture against the
# arrival of every group (see the flow's constraints).
export RESET_REMOVAL_GROUPS = 1 2 3
# The placer pulled some of the macros' read-data registers away from the pin edges toward their loads in the
# channel, which cost the macro read path up to 0.3 ns at 6.667 ns, so they are put back at the pins after global
# placement.
export PIN_EDGE_REGISTERS = 1
export POST_TAPCELL_TCL = $(FLOW_DIR)/gap_rows.tcl
else
export BLOCK_WIDTH = 2110
export BLOCK_HEIGHT = 1582
export CHANNEL_HEIGHTS = 250 300 170
export PIN_EDGE_REGISTERS = 0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
endif
export DIE_AREA = 0 0 $(BLOCK_WIDTH) $(BLOCK_HEIGHT)
export CORE_AREA = $(BLOCK_MARGIN) $(BLOCK_MARGIN) $(shell expr $(BLOCK_WIDTH) - $(BLOCK_MARGIN)) $(shell expr $(BLOCK_HEIGHT) - $(BLOCK_MARGIN))
export UTILIZATION_TARGET = 0.56
export UTILIZATION_TOLERANCE = 0.03
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export SCAN_ENABLE_NET = scan_enable
export SCAN_CLOCK_PORT = scan_clk
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export REVISION_CELLS = *u_revision_bit.u_*
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PIN_HORIZONTAL_LAYERS = Metal3 Metal5
export PIN_VERTICAL_LAYERS = Metal2 Metal4
export IO_PLACER_H = $(PIN_HORIZONTAL_LAYERS)
export IO_PLACER_V = $(PIN_VERTICAL_LAYERS)

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAIN_COUNT = 16
export SCAN_GROUP_COUNT = 4
export SCAN_CLOCK_MUX_PATTERNS = clock_mux_core_ clock_mux_apb_
export SCAN_SYNC_FIRST_STAGE = *sync*stage_0*
export SCAN_CHAINS_FILE = $(RESULTS_DIR)/scan_chains.txt
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
export PLACE_SETUP_MARGIN = 0.3
# The scan enable gets a buffer tree of its own after stitching, eight loads a buffer as the kit's fanout limit
# allows.
export SCAN_ENABLE_FANOUT = 8
export SCAN_ENABLE_LEAF_BUFFER = sg13g2_buf_2
export SCAN_ENABLE_TRUNK_BUFFER = sg13g2_buf_4
# Spare cells for later fixes in the metal layers, 308 cells or about 1% of the logic cells, in 28 groups of the
# kinds below. Half of the groups stand beside the registers that small fixes usually touch, the rest on a grid.
export SPARE_CELL_KINDS = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
                          sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_1 sg13g2_dfrbp_1
export SPARE_GROUPS_NEAR = u_config_regs 4 u_apb_bridge 2 u_drain_unit 4 u_fft_engine 2 u_elem_rx 2
export SPARE_GROUPS_SPREAD = 14
export SPARE_TIE_CELL = sg13g2_tielo L_LO
export SPARE_TIE_FANOUT = 8

# clock tree
# The tree is built from the two root ports through the five clock multiplexers, so the four group clocks share the
# leaves of the functional ones. The kit's fanout limit of 8 binds clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
# Without a bound the tree builder trades skew for slack. 0.45 ns keeps room under the 0.6 ns limit for routing.
export CTS_MAX_SKEW = 0.45
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -max_skew $(CTS_MAX_SKEW)
# Ports are timed against the built tree, so repair waits for the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Hold into the macros needs the extra margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
export PORT_BUFFER_CELL = sg13g2_buf_2

# repair
# Routed setup came out up to 0.8 ns below the global route's estimate on the read-back paths of the
# configuration registers, so every setup repair keeps 0.3 ns in hand.
export SETUP_SLACK_MARGIN = 0.3
# Long wires behind small drivers reached the Liberty slew limit of 2.5 ns at sign-off's slow corner, so repair
# keeps a share of each slew and load limit in hand. At 20% four pins still read 2.61 ns and one load 304 fF
# after routing, at sign-off.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# clock and repair targets
export SKEW_CLOCKS = clk group_clk0 group_clk1 group_clk2 group_clk3
export SKEW_LIMIT = 0.6
export HOLD_BUFFER_LIMIT = 0.10

# routing and fill
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl
# The flow drops the repair margins of earlier stages before routing, so the routed repair gets its own names.
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
# Slew and load are repaired once more on the extracted wires, with a smaller share in hand than before routing.
export ROUTE_SLEW_MARGIN = 10
export ROUTE_PIN_BUFFER = sg13g2_buf_4
export ROUTE_CAP_MARGIN = 10
# Decoupling cells fill every gap of four sites or more, and filler cells the rest. Placed after detailed routing,
# as the platform places them, they passed the sign-off DRC on the release 1.0 layout (the decap fill trial).
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1

# power recovery
# The timer's recovery sizes cells down where setup at the slow corner keeps the margin. Cells that then cost hold
# at the fast corner or break a slew or load limit go back to their size, before routing and after each route.
export RECOVER_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export RECOVER_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# Routed again, the resized nets can take longer ways than their estimate, so the routed layout is timed once more
# and the cells that it blames go back to their size, for at most this many rounds of routing.
export RECOVER_ROUTE_ROUNDS = 3
# The recovery may shift a cell that it does not resize, and in the tall outline such a cell overlapped a resized
# one put back. There every cell that the recovery moved goes back. Release 3.0's recovery left one such cell where
# it was moved, legally, and its layout is kept as it was built.
export RECOVER_RESTORE_MOVED = $(if $(filter tall,$(OUTLINE)),1,0)
# The scan modes are timed in sessions of their own ahead of the stage. A cell is resized only where it keeps this
# much setup beyond the margin in both scan modes.
export RECOVER_SCAN_SETUP_GUARD = 0.5
# A smaller input speeds up the cell that drives it. A cell is resized only where every cell that drives its inputs
# keeps this much hold beyond the margin, at the fast corner in every mode.
export RECOVER_HOLD_GUARD = 0.05
export RECOVER_KEEP_CELLS = clkbuf_* clkload* scan_enable_buffer_* spare_* *u_revision_bit* hold* port_buffer_* input_buffer_*
export RECOVER_KEEP_MASTERS = sg13g2_antennanp sg13g2_tie* sg13g2_dlygate* sg13g2_*lgcp_* $(FILL_CELLS)
# the report's periods: the layout's own and the specification's 133 MHz
export RECOVER_REPORT_PERIODS = $(CORE_PERIOD) 7.518
# toggles per clock period at every input, for the typical-corner power of the report
export RECOVER_ACTIVITY = 0.1
