SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

include tools/tools.mk
include tools/sim.mk
include tools/handoff.mk

# flow settings, read here for the stamps and the synthesis step and passed to the flow by file alone
# make's own variables %D and %F would act as patterns below and keep every name ending in D or F exported
VARIABLES_BEFORE := $(subst %,,$(.VARIABLES))
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk
include $(PLATFORM_DIR)/config.mk
unexport $(filter-out $(VARIABLES_BEFORE) VARIABLES_BEFORE,$(.VARIABLES))

# BUILD lets a second work area run beside the main one
BUILD ?= build

# sign-off configurations of the outline (bfn.toml and its twins, or bfn_tall.toml and its twins), and the
# folders that their runs write
SIGNOFF_BASE = $(if $(filter tall,$(OUTLINE)),bfn_tall,bfn)
SIGNOFF_BUILD = $(if $(filter tall,$(OUTLINE)),build_tall,build)
signoff_out = $(BUILD)/signoff/$(subst _,-,$(basename $(notdir $(1))))
PICTURE_NAME = $(SIGNOFF_BASE)
WORK_HOME = $(CURDIR)/$(BUILD)/layout
RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LOGS = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
STAMPS = $(BUILD)/stamps

# the power recovery's variant of the final layout (make recover)
RECOVER_VARIANT = recover
RECOVER_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(RECOVER_VARIANT)
RECOVER_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(RECOVER_VARIANT)

# the layout that is signed off and handed off, and the folder of the reports written on it
FINAL_RESULTS = $(RECOVER_RESULTS)
FINAL_REPORTS ?= $(subst /results/,/reports/,$(FINAL_RESULTS))

# A functional ECO is a patch on the routed database that is signed off, in a variant of its own. The variant is
# not named eco, which the repair of the routed design (make eco) writes.
ECO_BASE_RESULTS ?= $(FINAL_RESULTS)
PATCH_DIR = $(BUILD)/eco
PATCH_VARIANT = patch
PATCH_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(PATCH_VARIANT)
PATCH_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(PATCH_VARIANT)
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/bfn.v
SYNTH_SDC = $(SYNTH_DIR)/bfn.sdc

# sources: the RTL's own file list, else every SystemVerilog file in rtl/
RTL_FILE_LIST ?= $(if $(wildcard rtl/files.f),rtl/files.f,$(SYNTH_DIR)/files.f)
RTL_INPUTS = $(sort $(RTL_FILE_LIST) $(wildcard $(dir $(RTL_FILE_LIST))*.sv $(dir $(RTL_FILE_LIST))*.svh) \
             $(wildcard $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(RTL_FILE_LIST) 2>/dev/null)))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) BUILD=$(BUILD) OUTLINE=$(OUTLINE) NUM_CORES=$(NUM_CORES) SDC_FILE=$(abspath $(SDC_FILE)) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# settings and scripts that each stage reads
SYNTH_VARS = CORE_PERIOD SYNTH_MARGIN DESIGN_NAME TECH_LEF SLOW_LIB_FILES DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
FLOORPLAN_VARS = CORE_PERIOD RESET_REMOVAL_GROUPS PLATFORM ADDITIONAL_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES DIE_AREA CORE_AREA CHANNEL_HEIGHTS \
                 MACRO_HALO SCAN_ENABLE_NET SCAN_CLOCK_PORT MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_HORIZONTAL_LAYERS PIN_VERTICAL_LAYERS \
                 MACRO_PLACE_HALO DONT_USE_CELLS PLACE_SITE CORNER_CAPACITANCE_SCALES REVISION_CELLS
PLACE_VARS = PIN_EDGE_REGISTERS PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SETUP_SLACK_MARGIN PLACE_SETUP_MARGIN SLEW_MARGIN CAP_MARGIN SCAN_CHAIN_COUNT SCAN_GROUP_COUNT \
             SCAN_CLOCK_MUX_PATTERNS SCAN_SYNC_FIRST_STAGE SPARE_CELL_KINDS SPARE_GROUPS_NEAR SPARE_GROUPS_SPREAD \
             SPARE_TIE_CELL SPARE_TIE_FANOUT SCAN_ENABLE_FANOUT SCAN_ENABLE_LEAF_BUFFER SCAN_ENABLE_TRUNK_BUFFER
CTS_VARS = CTS_CLUSTER_SIZE CTS_BUF_DISTANCE CTS_MAX_SKEW CTS_ARGS SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN PORT_BUFFER_CELL
GRT_VARS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ROUTE_VARS = FILL_CELLS ROUTE_HOLD_MARGIN ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN ROUTE_PIN_BUFFER CORNER_CAPACITANCE_SCALES
FINAL_VARS = ADDITIONAL_GDS
FLOORPLAN_FILES = $(SYNTH_NETLIST) $(SYNTH_SDC) $(LAYER_PARASITICS_FILE) $(MAKE_TRACKS) $(FASTROUTE_TCL) $(PRE_FLOORPLAN_TCL) \
                  $(POST_FLOORPLAN_TCL) \
                  $(FLOW_DIR)/floorplan_common.tcl $(MACRO_PLACEMENT_TCL) $(FLOW_DIR)/pins_common.tcl $(POST_MACRO_PLACE_TCL) $(PIN_ORDER_FILE) $(POST_TAPCELL_TCL) \
                  $(PDN_TCL) $(POST_PDN_TCL)
PLACE_FILES = $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/pin_edge_registers.tcl $(POST_RESIZE_TCL) $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spare_cells.tcl $(FLOW_DIR)/scan_enable_tree.tcl
CTS_FILES = $(POST_CTS_TCL)
GRT_FILES = $(FASTROUTE_TCL)
ROUTE_FILES = $(POST_DETAIL_ROUTE_TCL) $(FLOW_DIR)/route_repair.tcl $(FLOW_DIR)/extract_corners.tcl $(LAYER_PARASITICS_FILE)
FINAL_FILES =

.PHONY: all synth floorplan place cts grt route final eco picture-routed picture-spares picture-patch check test-floorplan-check test-scan-enable-check picture timing clean FORCE
all: place

# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage reruns when the content of its inputs changes and never on a date alone.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's@ .*/@ @'; printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@ls rtl/*.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(STAMPS)/synth.hash: $(filter $(SYNTH_DIR)/files.f,$(RTL_FILE_LIST)) FORCE
	$(call write_stamp,$(RTL_INPUTS) $(SYNTH_SCRIPT) $(SYNTH_CONSTRAINTS) $(SDC_FILE),$(SYNTH_VARS) RTL_FILE_LIST)

# synthesize: file list, netlist, constraints written beside it, folder
define synthesize
	@mkdir -p $(4)
	env CORE_PERIOD=$(CORE_PERIOD) DESIGN_NAME=$(DESIGN_NAME) NUM_CORES=$(NUM_CORES) RTL_FILE_LIST=$(1) SDC_FILE=$(SYNTH_CONSTRAINTS) \
	  TECH_LEF=$(TECH_LEF) SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" SYNTH_DONT_USE_CELLS="$(DONT_USE_CELLS)" SYNTH_MARGIN=$(SYNTH_MARGIN) \
	  TIEHI_CELL_AND_PORT="$(TIEHI_CELL_AND_PORT)" TIELO_CELL_AND_PORT="$(TIELO_CELL_AND_PORT)" \
	  SYNTH_NETLIST=$(2) SYNTH_SDC=$(3) SYNTH_STAGES_DIR=$(4)/stages \
	  $(SYNTH_COMMAND) 2>&1 | tee $(4)/synth.log
	cp $(SDC_FILE) $(3)
endef

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(STAMPS)/synth.hash
	$(call synthesize,$(RTL_FILE_LIST),$(SYNTH_NETLIST),$(SYNTH_SDC),$(SYNTH_DIR))

# layout stages of the flow: name, stage before it, the flow's target, its result
define layout_stage
$(1): $(RESULTS)/$(4)

$(STAMPS)/$(1).hash: $(STAMPS)/$(2).hash $(if $(filter synth,$(2)),$(SYNTH_NETLIST),$(RESULTS)/$(5)) FORCE
	$$(call write_stamp,$(STAMPS)/$(2).hash $$($(call upper,$(1))_FILES),$$($(call upper,$(1))_VARS))

$(RESULTS)/$(4): $(STAMPS)/$(1).hash
	$(3)
endef
upper = $(shell echo $(1) | tr a-z A-Z)

$(eval $(call layout_stage,floorplan,synth,@mkdir -p $(RESULTS) && cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v && cp $(SYNTH_SDC) $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth do-floorplan,2_floorplan.odb,))
$(eval $(call layout_stage,place,floorplan,$(ORFS) do-place,3_place.odb,2_floorplan.odb))
$(eval $(call layout_stage,cts,place,$(ORFS) do-cts,4_cts.odb,3_place.odb))
$(eval $(call layout_stage,grt,cts,$(ORFS) do-5_1_grt,5_1_grt.odb,4_cts.odb))
$(eval $(call layout_stage,route,grt,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb,5_1_grt.odb))
$(eval $(call layout_stage,final,route,$(ORFS) do-finish do-gds,6_final.gds,5_route.odb))

# the final DEF is written from the final database, ahead of extraction
$(RESULTS)/6_final.def: $(RESULTS)/6_final.gds

# Functional ECO on the final database. Every patch in eco/ is applied to copies of rtl/ and tb/, the patched RTL
# is synthesized with the settings of the base, the cones that changed are written as a list of cells and joins,
# and flow/eco_layout.tcl puts them into the final database of the base. With no patch the copies equal rtl/ and
# tb/, and the ECO's database must equal the base's (make check-eco-null).
.PHONY: patch-sources patch-synth patch-cones patch-layout
PATCH_RTL_FILE_LIST = $(PATCH_DIR)/rtl/files.f
PATCH_SYNTH_DIR = $(PATCH_DIR)/synth
PATCH_NETLIST = $(PATCH_SYNTH_DIR)/bfn.v
PATCH_CONES = $(PATCH_DIR)/cones.txt
PATCH_BRANCH_DISTANCE = 100
PATCH_VARS = SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS CTS_CLUSTER_SIZE SCAN_ENABLE_FANOUT ROUTE_HOLD_MARGIN ROUTE_SETUP_MARGIN \
             ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS CORNER_CAPACITANCE_SCALES \
             PLATFORM_DIR RCX_RULES TECH_LEF PATCH_BRANCH_DISTANCE
PATCH_FILES = flow/eco_layout.tcl flow/extract_corners.tcl flow/layer_rc.tcl

patch-sources: $(PATCH_RTL_FILE_LIST)

PATCHES = $(sort $(wildcard eco/*.patch))

$(STAMPS)/patch_sources.hash: FORCE
	$(call write_stamp,$(sort $(wildcard rtl/*.sv)) rtl/files.f tb/bfn_tb.sv $(PATCHES),PATCHES)

# the patches must apply exactly, so a change of rtl/ or tb/ under them stops here
$(PATCH_RTL_FILE_LIST): $(STAMPS)/patch_sources.hash
	rm -rf $(PATCH_DIR)/rtl $(PATCH_DIR)/tb && mkdir -p $(PATCH_DIR)/rtl $(PATCH_DIR)/tb
	cp rtl/*.sv $(PATCH_DIR)/rtl/ && cp tb/bfn_tb.sv $(PATCH_DIR)/tb/
	$(foreach patch,$(PATCHES),patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(PATCH_DIR) < $(patch) && ) true
	sed 's@^rtl/@$(PATCH_DIR)/rtl/@' rtl/files.f > $@

patch-synth: $(PATCH_NETLIST)

$(STAMPS)/patch_synth.hash: $(PATCH_RTL_FILE_LIST) FORCE
	$(call write_stamp,$(PATCH_RTL_FILE_LIST) $(sort $(wildcard $(PATCH_DIR)/rtl/*.sv)) $(SYNTH_SCRIPT) $(SYNTH_CONSTRAINTS) $(SDC_FILE),$(SYNTH_VARS))

$(PATCH_NETLIST): $(STAMPS)/patch_synth.hash
	$(call synthesize,$(PATCH_RTL_FILE_LIST),$(PATCH_NETLIST),$(PATCH_SYNTH_DIR)/bfn.sdc,$(PATCH_SYNTH_DIR))

patch-cones: $(PATCH_CONES)

$(STAMPS)/patch_cones.hash: $(SYNTH_NETLIST) $(PATCH_NETLIST) FORCE
	$(call write_stamp,$(SYNTH_NETLIST) $(PATCH_NETLIST) flow/eco_cones.py,SLOW_LIB_FILES)

$(PATCH_CONES): $(STAMPS)/patch_cones.hash
	$(PYTHON) flow/eco_cones.py $(SYNTH_NETLIST) $(PATCH_NETLIST) --liberty $(SLOW_LIB_FILES) --patch $@ | tee $(PATCH_DIR)/cones.log

patch-layout: $(PATCH_RESULTS)/6_final.gds

# the base is known by its final database, whichever variant holds it
$(STAMPS)/patch_layout.hash: $(ECO_BASE_RESULTS)/6_final.gds $(PATCH_CONES) FORCE
	$(call write_stamp,$(ECO_BASE_RESULTS)/6_final.odb $(PATCH_CONES) $(PATCH_FILES),$(PATCH_VARS) ECO_BASE_RESULTS)

$(PATCH_RESULTS)/6_final.gds: $(STAMPS)/patch_layout.hash
	rm -rf $(PATCH_RESULTS) $(PATCH_REPORTS) && mkdir -p $(PATCH_RESULTS) $(PATCH_REPORTS)
	cp $(ECO_BASE_RESULTS)/1_* $(ECO_BASE_RESULTS)/2_* $(ECO_BASE_RESULTS)/3_* $(ECO_BASE_RESULTS)/4_* $(ECO_BASE_RESULTS)/5_* $(PATCH_RESULTS)/
	env ECO_BASE_DB=$(ECO_BASE_RESULTS)/6_final.odb ECO_BASE_SDC=$(ECO_BASE_RESULTS)/6_final.sdc ECO_PATCH=$(PATCH_CONES) \
	  ECO_SCAN_CHAINS=$(ECO_BASE_RESULTS)/scan_chains.txt ECO_SCAN_CHAINS_OUT=$(PATCH_RESULTS)/scan_chains.txt \
	  ECO_OUTPUT_DB=$(PATCH_RESULTS)/6_1_fill.odb ECO_OUTPUT_SDC=$(PATCH_RESULTS)/6_1_fill.sdc ECO_REPORTS=$(PATCH_REPORTS) \
	  ECO_BRANCH_DISTANCE=$(PATCH_BRANCH_DISTANCE) NUM_CORES=$(NUM_CORES) \
	  $(foreach v,$(filter-out PATCH_BRANCH_DISTANCE,$(PATCH_VARS)),$(v)="$($(v))") \
	  $(LAYOUT_COMMAND) flow/eco_layout.tcl 2>&1 | tee $(PATCH_REPORTS)/eco_layout.log
	$(ORFS) FLOW_VARIANT=$(PATCH_VARIANT) do-6_report do-gds
	cp $(PATCH_RESULTS)/6_1_fill.sdc $(PATCH_RESULTS)/6_final.sdc

$(PATCH_RESULTS)/6_final.def $(PATCH_RESULTS)/6_final.odb $(PATCH_RESULTS)/scan_chains.txt: $(PATCH_RESULTS)/6_final.gds ;

# With no patch in eco/, the ECO's final DEF must equal the base's: every cell's master, status, place and
# orientation, every port, and every net's connections and wires.
.PHONY: check-eco-null test-check-eco-null
ECO_NULL_DIR = $(BUILD)/eco_null
ECO_NULL_DEF ?= $(PATCH_RESULTS)/6_final.def
check-eco-null: $(ECO_NULL_DEF)
	@test -z "$(PATCHES)" || { echo "check-eco-null FAIL: eco/ holds $(PATCHES)"; exit 1; }
	$(call checked_run,check-eco-null,$(PYTHON) flow/compare_def.py $(ECO_BASE_RESULTS)/6_final.def $(ECO_NULL_DEF),$(ECO_NULL_DIR)/compare_def.log,ECO NULL PASS)

# the comparison must fail on a copy of the ECO's DEF with one cell moved by a site
test-check-eco-null: $(PATCH_RESULTS)/6_final.def
	@mkdir -p $(ECO_NULL_DIR)
	awk '$$2 == "scan_enable_buffer_0_0" && $$4 == "+" { $$7 += 480 } { print }' $< > $(ECO_NULL_DIR)/moved_cell.def
	! cmp -s $< $(ECO_NULL_DIR)/moved_cell.def
	! $(MAKE) --no-print-directory check-eco-null ECO_NULL_DEF=$(ECO_NULL_DIR)/moved_cell.def ECO_NULL_DIR=$(ECO_NULL_DIR)/moved_cell \
	  > $(ECO_NULL_DIR)/moved_cell.log 2>&1
	grep '^ECO NULL FAIL: 1 cells, 0 ports and 0 nets differ, first cell scan_enable_buffer_0_0 moved from PLACED ([0-9]* [0-9]*) [A-Z]* to' \
	  $(ECO_NULL_DIR)/moved_cell/compare_def.log
	@echo "test-check-eco-null PASS: the comparison fails on a copy with one cell moved"

# The frozen table of an ECO's sign-off, written from the patch's report, and the check that it still matches. An
# ECO commits its own table beside its sign-off configurations and names it here.
.PHONY: frozen-table check-frozen-table test-frozen-table
FROZEN_TABLE ?= $(PATCH_DIR)/frozen.toml
FROZEN_REASON ?= eco/frozen_reason.txt
PATCH_REPORT = $(PATCH_REPORTS)/eco_patch.txt
frozen_table = $(PYTHON) flow/eco_frozen.py --start '$$build/layout/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(notdir $(ECO_BASE_RESULTS))/6_final.def' \
               --reason-file $(FROZEN_REASON)
frozen-table: $(PATCH_RESULTS)/6_final.gds
	$(frozen_table) $(PATCH_REPORT) $(FROZEN_TABLE)

check-frozen-table:
	$(call checked_run,check-frozen-table,$(frozen_table) $(PATCH_REPORT) $(FROZEN_TABLE) --check,$(PATCH_DIR)/frozen_table.log,FROZEN TABLE PASS)

# The GDS of the ECO against that of its base, mask by mask: the layers that changed, through placements and through
# wires, with the logic placements held to the counts of the patch report.
.PHONY: compare-masks test-compare-masks
MASK_COMPARE_DIR = $(BUILD)/compare_masks
compare-masks:
	$(call checked_run,compare-masks,$(PYTHON_EXE) flow/compare_masks.py $(ECO_BASE_RESULTS)/6_final.gds $(PATCH_RESULTS)/6_final.gds \
	  --report $(PATCH_REPORT),$(MASK_COMPARE_DIR)/compare_masks.log,MASK COMPARE PASS)

# the comparison must fail on a report that counts one more added cell
test-compare-masks:
	@mkdir -p $(MASK_COMPARE_DIR)
	sed 's/^# cells apart from fill: \([0-9]*\) added/echo "# cells apart from fill: $$((\1 + 1)) added"/e' $(PATCH_REPORT) \
	  > $(MASK_COMPARE_DIR)/one_more.txt
	grep -q '^# cells apart from fill' $(MASK_COMPARE_DIR)/one_more.txt
	! $(PYTHON_EXE) flow/compare_masks.py $(ECO_BASE_RESULTS)/6_final.gds $(PATCH_RESULTS)/6_final.gds --report $(MASK_COMPARE_DIR)/one_more.txt \
	  > $(MASK_COMPARE_DIR)/one_more.log
	grep '^MISS  logic placements .* the patch report gives' $(MASK_COMPARE_DIR)/one_more.log
	@echo "test-compare-masks PASS: the comparison fails on a report with one more added cell"

# the check must fail on a report that sweeps one more cell
test-frozen-table:
	@mkdir -p $(BUILD)/tests
	{ cat $(PATCH_REPORT); echo 'swept _00000_ sg13g2_inv_1'; } > $(BUILD)/tests/eco_patch_more.txt
	! $(frozen_table) $(BUILD)/tests/eco_patch_more.txt $(FROZEN_TABLE) --check > $(BUILD)/tests/frozen_table.log 2>&1
	grep '^FROZEN TABLE FAIL: .* differs from the exceptions' $(BUILD)/tests/frozen_table.log
	@echo "test-frozen-table PASS: the check fails on a report with one more removed cell"

# floorplan and scan targets on the placed design
CHECK_DB ?= $(RESULTS)/3_place.odb
CHECK_VARS = OUTLINE PIN_ORDER_FILE DIE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO UTILIZATION_TARGET UTILIZATION_TOLERANCE \
             SCAN_CHAIN_COUNT SCAN_GROUP_COUNT SCAN_CLOCK_MUX_PATTERNS SCAN_SYNC_FIRST_STAGE \
             SCAN_ENABLE_LEAF_BUFFER SCAN_ENABLE_TRUNK_BUFFER
check: $(CHECK_DB)
	env CHECK_DB=$(CHECK_DB) $(foreach v,$(CHECK_VARS),$(v)="$($(v))") $(LAYOUT_COMMAND) flow/check_floorplan.tcl
	$(MAKE) --no-print-directory utilization UTILIZATION_DIR=$(abspath $(dir $(CHECK_DB)))

# constraints, placement and supplies of the placed design: the flow stops on what reading them would only warn about
check-flow: $(CHECK_DB)
	env CHECK_DB=$(CHECK_DB) CHECK_SDC=$(SDC_FILE) SLOW_LIB_FILES="$(SLOW_LIB_FILES)" $(LAYOUT_COMMAND) flow/check_flow.tcl

# the flow check must fail on constraints that name a port the design lacks
test-check-flow: $(CHECK_DB)
	@mkdir -p $(BUILD)/tests
	{ cat $(SDC_FILE); echo 'set_false_path -to [get_ports missing_port]'; } > $(BUILD)/tests/missing_port.sdc
	! env CHECK_DB=$(CHECK_DB) CHECK_SDC=$(BUILD)/tests/missing_port.sdc SLOW_LIB_FILES="$(SLOW_LIB_FILES)" \
	  $(LAYOUT_COMMAND) flow/check_flow.tcl > $(BUILD)/tests/missing_port.log 2>&1
	grep 'matches nothing: get_ports missing_port' $(BUILD)/tests/missing_port.log
	grep '^FLOW CHECK FAIL' $(BUILD)/tests/missing_port.log

# setup at the slow corner after placement
timing: $(RESULTS)/3_place.odb
	env TIMING_DB=$< TIMING_SDC=$(RESULTS)/3_place.sdc SLOW_LIB_FILES="$(SLOW_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_COMMAND) flow/report_timing.tcl | tee $(REPORTS)/3_place_slow_timing.rpt

# the check must fail on a copy with one pin on the wrong edge
test-floorplan-check: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/tests
	env SOURCE_DB=$< BROKEN_DB=$(CURDIR)/$(BUILD)/tests/moved_pin.odb $(LAYOUT_COMMAND) tests/floorplan/move_pin.tcl
	! $(MAKE) --no-print-directory check CHECK_DB=$(CURDIR)/$(BUILD)/tests/moved_pin.odb > $(BUILD)/tests/moved_pin.log 2>&1
	grep '^MISS .*pins off their edge or layer.*elem_tdata\[0\]' $(BUILD)/tests/moved_pin.log

# the tall outline's check must fail on a copy with two east pins swapped and a south pin moved beside the gap
.PHONY: test-pin-order-check
test-pin-order-check: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/tests
	env SOURCE_DB=$< BROKEN_DB=$(CURDIR)/$(BUILD)/tests/swapped_pins.odb $(LAYOUT_COMMAND) tests/floorplan/swap_pins.tcl
	! $(MAKE) --no-print-directory check CHECK_DB=$(CURDIR)/$(BUILD)/tests/swapped_pins.odb > $(BUILD)/tests/swapped_pins.log 2>&1
	grep '^MISS  1 south pins outside the gap between the lowest banks' $(BUILD)/tests/swapped_pins.log
	grep '^MISS  328 pins of the east edge in the order of the wide outline, first difference at' $(BUILD)/tests/swapped_pins.log
	@echo "test-pin-order-check PASS: the check fails on swapped east pins and on a south pin outside the gap"

# the check must fail on a copy with a buffer between a leaf of the scan enable tree and one clock gate
test-scan-enable-check: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/tests
	env SOURCE_DB=$< BROKEN_DB=$(CURDIR)/$(BUILD)/tests/extra_enable_buffer.odb GATE_FILE=$(CURDIR)/$(BUILD)/tests/extra_enable_buffer.txt \
	  $(LAYOUT_COMMAND) tests/scan_enable/insert_buffer.tcl
	! $(MAKE) --no-print-directory check CHECK_DB=$(CURDIR)/$(BUILD)/tests/extra_enable_buffer.odb > $(BUILD)/tests/extra_enable_buffer.log 2>&1
	grep '^MISS  1 of [0-9]* test enables .* not on a leaf of the scan enable tree' $(BUILD)/tests/extra_enable_buffer.log \
	  | grep -F "$$(cat $(BUILD)/tests/extra_enable_buffer.txt)/SCE (extra_test_enable_buffer sg13g2_buf_1)"
	@echo "test-scan-enable-check PASS: the check fails on a clock gate behind a buffer outside the tree"

# clock skew, hold buffers and utilization, on the final layout unless LAYOUT_STAGE names another;
# they read what is built and rebuild nothing
.PHONY: skew scan-enable-report hold-buffers utilization test-skew test-hold-buffers test-utilization
LAYOUT_STAGE ?= 6_final
SKEW_DB ?= $(FINAL_RESULTS)/$(LAYOUT_STAGE).odb
SKEW_SDC ?= $(SKEW_DB:.odb=.sdc)
HOLD_DB ?= $(FINAL_RESULTS)/$(LAYOUT_STAGE).odb
UTILIZATION_DIR ?= $(FINAL_RESULTS)
UTILIZATION_STAGES = 1_synth 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final

skew:
	@mkdir -p $(FINAL_REPORTS)
	env CHECK_DB=$(SKEW_DB) CHECK_SDC=$(SKEW_SDC) SKEW_CLOCKS="$(SKEW_CLOCKS)" SKEW_LIMIT=$(SKEW_LIMIT) \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(RCX_RULES) \
	  TECH_LEF=$(TECH_LEF) CORNER_CAPACITANCE_SCALES="$(CORNER_CAPACITANCE_SCALES)" $(LAYOUT_COMMAND) flow/clock_skew.tcl | tee $(FINAL_REPORTS)/$(notdir $(SKEW_DB:.odb=))_clock_skew.rpt

# slew of each level of the scan enable tree, and anything else on the enable, at the slow corner in capture
scan-enable-report:
	@mkdir -p $(FINAL_REPORTS)
	env REPORT_DB=$(SKEW_DB) REPORT_SDC=constraints/$(DESIGN_NAME)_capture.sdc SLOW_LIB_FILES="$(SLOW_LIB_FILES)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(RCX_RULES) TECH_LEF=$(TECH_LEF) CORNER_CAPACITANCE_SCALES="$(CORNER_CAPACITANCE_SCALES)" \
	  $(LAYOUT_COMMAND) flow/scan_enable_report.tcl | tee $(FINAL_REPORTS)/$(notdir $(SKEW_DB:.odb=))_scan_enable.rpt

hold-buffers:
	@mkdir -p $(FINAL_REPORTS)
	env CHECK_DB=$(HOLD_DB) HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) $(LAYOUT_COMMAND) flow/hold_buffers.tcl \
	  | tee $(FINAL_REPORTS)/$(notdir $(HOLD_DB:.odb=))_hold_buffers.rpt

# Activity of the shift power window, from the power run of the shift configuration: every chain shifting,
# each register toggling on about half its shifts, and no macro enabled.
SHIFT_ACTIVITY ?= $(call signoff_out,$(SIGNOFF_BASE)_shift)/activity/activity.tcl
SHIFT_DESCRIPTION ?= $(FINAL_RESULTS)/scan_chains.txt
shift-activity:
	python3 tests/power/shift_activity.py $(SHIFT_ACTIVITY) $(SHIFT_DESCRIPTION)

# the check must fail on a copy of the activity in which chain 5 stands still
test-shift-activity:
	@mkdir -p $(BUILD)/tests
	python3 tests/power/quiet_chain.py $(SHIFT_ACTIVITY) $(SHIFT_DESCRIPTION) 5 $(BUILD)/tests/quiet_chain_activity.tcl
	! python3 tests/power/shift_activity.py $(BUILD)/tests/quiet_chain_activity.tcl $(SHIFT_DESCRIPTION) > $(BUILD)/tests/quiet_chain.log
	grep '^MISS  chain 5:' $(BUILD)/tests/quiet_chain.log
	@echo "test-shift-activity PASS: a chain that stands still fails the check"

# every stage that is built, judged at the start; a missing netlist is a miss
utilization:
	@mkdir -p $(FINAL_REPORTS)
	@misses=0; \
	[ -f $(UTILIZATION_DIR)/1_synth.odb ] || { echo 'MISS  no synthesized netlist in $(UTILIZATION_DIR)'; exit 1; }; \
	for stage in $(UTILIZATION_STAGES); do \
	  [ -f $(UTILIZATION_DIR)/$$stage.odb ] || continue; \
	  env CHECK_DB=$(UTILIZATION_DIR)/$$stage.odb CHECK_STAGE=$$stage UTILIZATION_START_STAGE=1_synth CORE_AREA="$(CORE_AREA)" \
	    UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	    $(LAYOUT_COMMAND) flow/utilization.tcl > $(FINAL_REPORTS)/utilization_$$stage.log 2>&1 || misses=$$((misses + 1)); \
	  grep -E '^(pass|MISS| )' $(FINAL_REPORTS)/utilization_$$stage.log || { cat $(FINAL_REPORTS)/utilization_$$stage.log; misses=$$((misses + 1)); }; \
	done; \
	exit $$misses

# Decoupling cells of the final layout, with each cell's capacitance at 1.2 V from tests/power/decap_capacitance.sp
DECAP_CAPACITANCE_FF = sg13g2_decap_4 17.92 sg13g2_decap_8 35.47
.PHONY: decap-report
decap-report:
	env DECAP_DB=$(FINAL_RESULTS)/$(LAYOUT_STAGE).odb DECAP_CAPACITANCE_FF="$(DECAP_CAPACITANCE_FF)" $(LAYOUT_COMMAND) flow/decap_report.tcl \
	  | tee $(FINAL_REPORTS)/$(LAYOUT_STAGE)_decap.rpt

# each check must fail on a broken copy of a real layout
test-skew:
	@mkdir -p $(BUILD)/tests
	env SOURCE_DB=$(FINAL_RESULTS)/4_cts.odb BROKEN_DB=$(CURDIR)/$(BUILD)/tests/late_clock.odb REGISTER_FILE=$(CURDIR)/$(BUILD)/tests/late_clock.txt \
	  $(LAYOUT_COMMAND) tests/clock_skew/delay_clock.tcl
	! $(MAKE) --no-print-directory skew SKEW_DB=$(CURDIR)/$(BUILD)/tests/late_clock.odb SKEW_SDC=$(FINAL_RESULTS)/4_cts.sdc \
	  > $(BUILD)/tests/late_clock.log 2>&1
	grep -A2 '^MISS  clk ' $(BUILD)/tests/late_clock.log | grep -F "latest   $$(cat $(BUILD)/tests/late_clock.txt)"

test-hold-buffers:
	@mkdir -p $(BUILD)/tests
	env SOURCE_DB=$(FINAL_RESULTS)/4_cts.odb BROKEN_DB=$(CURDIR)/$(BUILD)/tests/hold_heavy.odb $(LAYOUT_COMMAND) tests/hold_buffers/add_hold_buffers.tcl
	! $(MAKE) --no-print-directory hold-buffers HOLD_DB=$(CURDIR)/$(BUILD)/tests/hold_heavy.odb > $(BUILD)/tests/hold_heavy.log 2>&1
	grep '^MISS  hold buffer area' $(BUILD)/tests/hold_heavy.log

test-utilization:
	@mkdir -p $(BUILD)/tests/grown
	env SOURCE_DB=$(FINAL_RESULTS)/1_synth.odb BROKEN_DB=$(CURDIR)/$(BUILD)/tests/grown/1_synth.odb CORE_AREA="$(CORE_AREA)" \
	  $(LAYOUT_COMMAND) tests/utilization/grow_netlist.tcl
	! $(MAKE) --no-print-directory utilization UTILIZATION_DIR=$(CURDIR)/$(BUILD)/tests/grown FINAL_REPORTS=$(CURDIR)/$(BUILD)/tests/grown > $(BUILD)/tests/grown.log 2>&1
	grep '^MISS  1_synth .*not within' $(BUILD)/tests/grown.log

# repair of the routed design: incremental global route, repair, detailed route, fill, supply connections
ECO_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
ECO_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
eco:
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	env ECO_INPUT_DB=$(RESULTS)/6_final.odb ECO_INPUT_SDC=$(RESULTS)/6_final.sdc \
	  ECO_OUTPUT_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_OUTPUT_SDC=$(ECO_RESULTS)/6_1_fill.sdc ECO_REPORTS=$(ECO_REPORTS) \
	  $(if $(ECO_SPEF_SLOW),ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST)) \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(RCX_RULES) \
	  TECH_LEF=$(TECH_LEF) CORNER_CAPACITANCE_SCALES="$(CORNER_CAPACITANCE_SCALES)" DONT_USE_CELLS="$(DONT_USE_CELLS)" FILL_CELLS="$(FILL_CELLS)" ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) \
	  NUM_CORES=$(NUM_CORES) $(LAYOUT_COMMAND) flow/eco.tcl 2>&1 | tee $(ECO_REPORTS)/eco.log
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Power recovery on the routed database: the timer's recovery sizes cells down where setup keeps its margin at the
# slow corner, and the script sizes back every cell that costs hold at the fast corner or breaks a slew or load
# limit, before and after the resized cells' nets are routed again (flow/recover.tcl). The scan modes are timed on
# the base layout first, and their slack lists bound the choice of cells. recover_report.txt holds the figures of
# both layouts.
.PHONY: recover
RECOVER_SCAN_MODES = shift capture
RECOVER_LIBRARIES = SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
                    RCX_RULES=$(RCX_RULES) TECH_LEF=$(TECH_LEF) NUM_CORES=$(NUM_CORES)
RECOVER_FIGURE_SETS = $(foreach period,$(RECOVER_REPORT_PERIODS),func_$(period)) $(RECOVER_SCAN_MODES)
RECOVER_VARS = RECOVER_RESTORE_MOVED RECOVER_SETUP_MARGIN RECOVER_HOLD_MARGIN RECOVER_HOLD_GUARD RECOVER_SCAN_SETUP_GUARD RECOVER_ROUTE_ROUNDS \
               RECOVER_KEEP_CELLS RECOVER_KEEP_MASTERS RECOVER_REPORT_PERIODS RECOVER_ACTIVITY SLOW_LIB_FILES FAST_LIB_FILES \
               DONT_USE_CELLS FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORNER_CAPACITANCE_SCALES CORE_PERIOD RCX_RULES
RECOVER_FILES = flow/recover.tcl flow/recover_report.tcl flow/extract_corners.tcl flow/layer_rc.tcl $(FASTROUTE_TCL) \
                constraints/$(DESIGN_NAME)_func.sdc $(foreach mode,$(RECOVER_SCAN_MODES),constraints/$(DESIGN_NAME)_$(mode).sdc)

# standard-cell area by channel, the nets that cross each row of banks against the tracks of the gap between the
# columns, and the longest nets, on the placed design unless CHANNEL_DB names another
.PHONY: channel-report
CHANNEL_DB ?= $(RESULTS)/3_place.odb
channel-report:
	@mkdir -p $(REPORTS)
	env CHANNEL_DB=$(CHANNEL_DB) MACRO_HALO=$(MACRO_HALO) $(LAYOUT_COMMAND) flow/channel_report.tcl 2>&1 | grep FLW | tee $(REPORTS)/channel_report.txt

# the worst paths of the final layout in one mode, setup at the slow corner or hold at the fast one, on the flow's
# own extraction: make worst-paths WORST_MODE=capture WORST_DELAY=min
.PHONY: worst-paths
WORST_MODE ?= func
WORST_DELAY ?= max
WORST_COUNT ?= 20
WORST_PERIOD ?= $(CORE_PERIOD)
WORST_DB ?= $(FINAL_RESULTS)/6_final.odb
worst-paths:
	@mkdir -p $(BUILD)/paths
	env REPORT_DB=$(WORST_DB) REPORT_SDC=$(CURDIR)/constraints/$(DESIGN_NAME)_$(WORST_MODE).sdc REPORT_DELAY=$(WORST_DELAY) CORE_PERIOD=$(WORST_PERIOD) \
	  REPORT_COUNT=$(WORST_COUNT) CORNER_CAPACITANCE_SCALES="$(CORNER_CAPACITANCE_SCALES)" $(RECOVER_LIBRARIES) \
	  $(LAYOUT_COMMAND) flow/worst_paths.tcl > $(BUILD)/paths/worst_$(WORST_MODE)_$(WORST_DELAY).log 2>&1
	grep -v '^read \|generated-by' $(BUILD)/paths/worst_$(WORST_MODE)_$(WORST_DELAY).log

# figures of one layout in one mode: database, before or after, mode, period, name of the set, further settings
recover_figures = env REPORT_DB=$(1) REPORT_SDC=$(CURDIR)/constraints/$(DESIGN_NAME)_$(3).sdc CORE_PERIOD=$(4) REPORT_PREFIX=$(5) \
  REPORT_FIGURES=$(RECOVER_REPORTS)/$(2)_$(5).txt REPORT_POWER=0 CORNER_CAPACITANCE_SCALES="$(CORNER_CAPACITANCE_SCALES)" \
  $(RECOVER_LIBRARIES) $(6) $(LAYOUT_COMMAND) flow/recover_report.tcl > $(RECOVER_REPORTS)/$(2)_$(5).log 2>&1

# all figures of one layout: database, before or after, the router's DRC report
define recover_layout_figures
	$(call recover_figures,$(1),$(2),func,$(firstword $(RECOVER_REPORT_PERIODS)),func_$(firstword $(RECOVER_REPORT_PERIODS)),\
	  REPORT_POWER=1 TYP_LIB_FILES="$(LIB_FILES_typ)" FILL_CELLS="$(FILL_CELLS)" RECOVER_ACTIVITY=$(RECOVER_ACTIVITY) REPORT_DRC=$(3) \
	  CORNER_CAPACITANCE_SCALES="$(CORNER_CAPACITANCE_SCALES) typ 1.0")
	$(foreach period,$(wordlist 2,$(words $(RECOVER_REPORT_PERIODS)),$(RECOVER_REPORT_PERIODS)),
	$(call recover_figures,$(1),$(2),func,$(period),func_$(period)))
	$(foreach mode,$(RECOVER_SCAN_MODES),
	$(call recover_figures,$(1),$(2),$(mode),$(CORE_PERIOD),$(mode),$(if $(filter before,$(2)),REPORT_SLACKS=$(RECOVER_REPORTS)/$(mode)_slacks.txt)))
	cat $(foreach set,$(RECOVER_FIGURE_SETS),$(RECOVER_REPORTS)/$(2)_$(set).txt) > $(RECOVER_REPORTS)/$(2).txt
endef

recover: $(RECOVER_RESULTS)/6_final.gds

$(STAMPS)/recover.hash: $(RESULTS)/6_final.gds FORCE
	$(call write_stamp,$(RESULTS)/6_final.odb $(RESULTS)/route.guide $(RECOVER_FILES),$(RECOVER_VARS))

# The variant takes the base's earlier stages and scan chains, which the recovery leaves as they are, so that every
# target that reads FINAL_RESULTS finds them there too.
$(RECOVER_RESULTS)/6_final.gds: $(STAMPS)/recover.hash
	rm -rf $(RECOVER_RESULTS) $(RECOVER_REPORTS) && mkdir -p $(RECOVER_RESULTS) $(RECOVER_REPORTS)
	cp $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/scan_chains.txt $(RECOVER_RESULTS)/
	date +%s > $(RECOVER_REPORTS)/start_time
	$(call recover_layout_figures,$(RESULTS)/6_final.odb,before,$(REPORTS)/5_route_drc.rpt)
	env RECOVER_INPUT_DB=$(RESULTS)/6_final.odb RECOVER_GUIDES=$(RESULTS)/route.guide RECOVER_SDC=$(CURDIR)/constraints/$(DESIGN_NAME)_func.sdc \
	  RECOVER_OUTPUT_DB=$(RECOVER_RESULTS)/6_1_fill.odb RECOVER_REPORTS=$(RECOVER_REPORTS) \
	  RECOVER_SCAN_SLACKS="$(foreach mode,$(RECOVER_SCAN_MODES),$(mode) $(RECOVER_REPORTS)/$(mode)_slacks.txt)" \
	  $(foreach v,$(RECOVER_VARS),$(v)="$($(v))") PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) NUM_CORES=$(NUM_CORES) \
	  $(LAYOUT_COMMAND) flow/recover.tcl 2>&1 | tee $(RECOVER_REPORTS)/recover.log
	cp $(RESULTS)/6_final.sdc $(RECOVER_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(RECOVER_VARIANT) do-6_report do-gds
	cp $(RECOVER_RESULTS)/6_1_fill.sdc $(RECOVER_RESULTS)/6_final.sdc
	echo $$(( $$(date +%s) - $$(cat $(RECOVER_REPORTS)/start_time) )) > $(RECOVER_REPORTS)/stage_seconds
	$(call recover_layout_figures,$(RECOVER_RESULTS)/6_final.odb,after,$(RECOVER_REPORTS)/recover_route_drc.rpt)
	{ echo "figure before after"; paste -d' ' $(RECOVER_REPORTS)/before.txt $(RECOVER_REPORTS)/after.txt | awk '{ print $$1, $$2, $$4 }'; \
	  echo; echo "resized from to cells"; awk '{ print $$2, $$3 }' $(RECOVER_REPORTS)/recover_cells.txt | sort | uniq -c | awk '{ print "resized", $$2, $$3, $$1 }'; \
	  echo; echo "stage seconds $$(cat $(RECOVER_REPORTS)/stage_seconds) activity $(RECOVER_ACTIVITY)"; } \
	  | column -t | tee $(RECOVER_REPORTS)/recover_report.txt

$(RECOVER_RESULTS)/6_final.def $(RECOVER_RESULTS)/6_final.odb $(RECOVER_RESULTS)/6_final.v $(RECOVER_RESULTS)/scan_chains.txt: $(RECOVER_RESULTS)/6_final.gds ;

# picture of the routed design
picture-routed: doc/images/$(PICTURE_NAME)_routed.png

doc/images/$(PICTURE_NAME)_routed.png: $(FINAL_RESULTS)/6_final.def flow/save_routed_image.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" DEF_FILE=$< IMAGE_FILE=$(CURDIR)/$@ \
	  $(PICTURE_COMMAND) flow/save_routed_image.tcl

# picture of the final layout with the spare and revision cells marked, drawn from its GDS
picture-spares: doc/images/$(PICTURE_NAME)_spares.png

doc/images/$(PICTURE_NAME)_spares.png: $(FINAL_RESULTS)/6_final.gds $(BUILD)/handoff/spare_cells.txt flow/spare_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/spare_picture.py $(FINAL_RESULTS)/6_final.gds $(BUILD)/handoff/spare_cells.txt $(FINAL_RESULTS)/6_final.def $@

# picture of the patched layout with the cells that the patch added and removed marked, drawn from its GDS
picture-patch: doc/images/$(PICTURE_NAME)_patch.png

doc/images/$(PICTURE_NAME)_patch.png: $(PATCH_RESULTS)/6_final.gds flow/patch_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/patch_picture.py $(PATCH_RESULTS)/6_final.gds $(ECO_BASE_RESULTS)/6_final.def $(PATCH_RESULTS)/6_final.def $@

# picture of the placed design, drawn from a DEF
picture: doc/images/$(PICTURE_NAME)_placed.png

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	echo 'read_db $<; write_def $@' > $(RESULTS)/write_def.tcl
	$(LAYOUT_COMMAND) $(RESULTS)/write_def.tcl

doc/images/$(PICTURE_NAME)_placed.png: $(RESULTS)/3_place.def flow/save_image.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" DEF_FILE=$< IMAGE_FILE=$(CURDIR)/$@ \
	  $(PICTURE_COMMAND) flow/save_image.tcl

# netlist simulations and the chain check, on the placed netlist unless SIM_DB or SIM_NETLIST names another
.PHONY: sim-scan test-sim-scan sim-mbist test-sim-mbist sim-xcheck test-sim-xcheck check-chains test-check-chains test-bist-switch test-reset-macro-pins \
        test-capture-presetn
SIM_DB ?= $(RESULTS)/3_place.odb
SIM_NETLIST ?= $(SIM_DB:.odb=.v)
SCAN_DESCRIPTION ?= $(RESULTS)/scan_chains.txt
SIM_DIR = $(BUILD)/sim
PYTHON ?= python3
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(m).v) \
             $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RTL_SOURCES = $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(RTL_FILE_LIST))

# runs a check into its log and ends on one line: name, command, log, the line that a pass prints
define checked_run
	@mkdir -p $(dir $(3))
	@status=0; $(2) 2>&1 | tee $(3) || status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^$(4)' $(3); then echo "$(1) PASS"; else echo "$(1) FAIL (exit $$status, log $(3))"; exit 1; fi
endef

$(SIM_DB:.odb=.v): $(SIM_DB)
	echo 'read_db $<; write_verilog $@' > $(@D)/write_verilog.tcl
	$(LAYOUT_COMMAND) $(@D)/write_verilog.tcl

# the flow writes the scan description at placement
$(RESULTS)/scan_chains.txt: $(RESULTS)/3_place.odb ;

# scan shift through every chain of the description
SCAN_LOG ?= $(SIM_DIR)/scan_shift.log
sim-scan: $(SIM_NETLIST) $(SCAN_DESCRIPTION)
	$(call checked_run,sim-scan,$(call simulate,scan_shift_tb,tests/scan/scan_shift_tb.sv $(SIM_NETLIST) $(KIT_MODELS),,+scan_chains=$(abspath $(SCAN_DESCRIPTION))),$(SCAN_LOG),SCAN SHIFT PASS)

# the shift simulation must fail on a copy with one register of one chain bypassed
BROKEN_CHAIN ?= 5
BROKEN_POSITION ?= 200
test-sim-scan: $(SIM_DB) $(SCAN_DESCRIPTION)
	@mkdir -p $(BUILD)/tests
	env SOURCE_DB=$(SIM_DB) SCAN_CHAINS=$(SCAN_DESCRIPTION) BROKEN_CHAIN=$(BROKEN_CHAIN) BROKEN_POSITION=$(BROKEN_POSITION) \
	  BROKEN_NETLIST=$(CURDIR)/$(BUILD)/tests/broken_chain.v $(LAYOUT_COMMAND) tests/scan/break_chain.tcl
	! $(MAKE) --no-print-directory sim-scan SIM_NETLIST=$(BUILD)/tests/broken_chain.v SCAN_LOG=$(BUILD)/tests/broken_chain.log \
	  > $(BUILD)/tests/broken_chain.make.log 2>&1
	grep '^ERROR: chain $(BROKEN_CHAIN) ' $(BUILD)/tests/broken_chain.log
	grep '^SCAN SHIFT FAIL: 1 of ' $(BUILD)/tests/broken_chain.log
	@echo "test-sim-scan PASS: the shift simulation fails on chain $(BROKEN_CHAIN) alone"

# memory test over APB, with good macros and with one read-data bit stuck in FAULT_MACRO
FAULT_MACRO ?= buffer1_bank2
MBIST_SOURCES = tests/mbist/mbist_tb.sv $(SIM_NETLIST) $(KIT_MODELS)
# the ID that the design reads, from the revision cells of the RTL
DESIGN_ID ?= 42464e13
$(SIM_DIR)/macro_faults.svh: $(SIM_NETLIST) tests/mbist/macro_faults.py
	@mkdir -p $(@D)
	$(PYTHON) tests/mbist/macro_faults.py $(SIM_NETLIST) $@

sim-mbist: $(SIM_NETLIST) $(SIM_DIR)/macro_faults.svh
	$(call checked_run,sim-mbist good macros,$(call simulate,mbist_tb,$(MBIST_SOURCES),$(SIM_DIR),+id=$(DESIGN_ID)),$(SIM_DIR)/mbist_good.log,MBIST PASS)
	$(call checked_run,sim-mbist $(FAULT_MACRO) faulty,$(call simulate,mbist_tb,$(MBIST_SOURCES),$(SIM_DIR),+id=$(DESIGN_ID) +fault=$(FAULT_MACRO) +expect_fail=$(FAULT_MACRO)),$(SIM_DIR)/mbist_fault.log,MBIST PASS)
	@echo "sim-mbist PASS"

# a run that expects good macros must fail on the faulty one and name it alone
test-sim-mbist: $(SIM_NETLIST) $(SIM_DIR)/macro_faults.svh
	@mkdir -p $(BUILD)/tests
	! $(call simulate,mbist_tb,$(MBIST_SOURCES),$(SIM_DIR),+id=$(DESIGN_ID) +fault=$(FAULT_MACRO)) > $(BUILD)/tests/mbist_fault_unexpected.log 2>&1
	grep '^MBIST FAIL' $(BUILD)/tests/mbist_fault_unexpected.log
	test "$$(grep -c '^MBIST_FAIL bit .* set' $(BUILD)/tests/mbist_fault_unexpected.log)" = 1
	grep '^MBIST_FAIL bit [0-9]* set: $(FAULT_MACRO)$$' $(BUILD)/tests/mbist_fault_unexpected.log
	@echo "test-sim-mbist PASS: the memory test fails on $(FAULT_MACRO) and names it alone"

# no control output unknown after reset, on the RTL and on the netlist
sim-xcheck: $(SIM_NETLIST)
	$(call checked_run,sim-xcheck RTL,$(call simulate,xcheck_tb,tests/xcheck/xcheck_tb.sv $(RTL_SOURCES) $(KIT_MODELS),,+id=$(DESIGN_ID)),$(SIM_DIR)/xcheck_rtl.log,X CHECK PASS)
	$(call checked_run,sim-xcheck netlist,$(call simulate,xcheck_tb,tests/xcheck/xcheck_tb.sv $(SIM_NETLIST) $(KIT_MODELS),,+id=$(DESIGN_ID)),$(SIM_DIR)/xcheck_netlist.log,X CHECK PASS)
	@echo "sim-xcheck PASS"

# the X check must fail on a copy whose beam_tlast[0] register has no reset
test-sim-xcheck: $(SIM_DB)
	@mkdir -p $(BUILD)/tests
	env SOURCE_DB=$(SIM_DB) BROKEN_OUTPUT='beam_tlast[0]' BROKEN_NETLIST=$(CURDIR)/$(BUILD)/tests/no_reset.v \
	  $(LAYOUT_COMMAND) tests/xcheck/drop_reset.tcl
	! $(call simulate,xcheck_tb,tests/xcheck/xcheck_tb.sv $(BUILD)/tests/no_reset.v $(KIT_MODELS),,+id=$(DESIGN_ID)) > $(BUILD)/tests/no_reset.log 2>&1
	grep '^ERROR: .* beam_tlast is 0000000x' $(BUILD)/tests/no_reset.log
	grep '^X CHECK FAIL' $(BUILD)/tests/no_reset.log
	@echo "test-sim-xcheck PASS: the X check fails on beam_tlast[0] without reset"

# chains of the scan description against the scan targets
check-chains: $(SCAN_DESCRIPTION)
	$(call checked_run,check-chains,$(PYTHON) tests/scan/check_chains.py $(SCAN_DESCRIPTION),$(SIM_DIR)/check_chains.log,CHAIN CHECK PASS)

# the chain check passes on a balanced description and fails on one with a chain 3% short
test-check-chains:
	@mkdir -p $(BUILD)/tests
	$(PYTHON) tests/scan/check_chains.py tests/cases/scan_chains_balanced.txt
	! $(PYTHON) tests/scan/check_chains.py tests/cases/scan_chains_unbalanced.txt > $(BUILD)/tests/unbalanced.log
	grep '^MISS lengths 97 to 100, 3.0% apart .* shortest chains \[13\]' $(BUILD)/tests/unbalanced.log
	@echo "test-check-chains PASS: the chain check fails on a chain 3% short"

# the scan enable register's load condition, on which the capture mode's multicycle path rests, holds in the
# generator, and its assertion fails on a copy that loads scan_en in every slot
KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
test-scan-clock:
	@mkdir -p $(BUILD)/tests
	$(call simulate,scan_clock_gen_tb,tests/scan_clock/scan_clock_gen_tb.sv rtl/scan_clock_gen.sv rtl/clock_gate.sv $(KIT_CELL_MODELS)) \
	  > $(BUILD)/tests/scan_clock.log 2>&1
	grep '^SCAN CLOCK PASS' $(BUILD)/tests/scan_clock.log
	sed 's/if (slot == 2.d3) begin/if (1) begin/' rtl/scan_clock_gen.sv > $(BUILD)/tests/scan_clock_gen_every_slot.sv
	! $(call simulate,scan_clock_gen_tb,tests/scan_clock/scan_clock_gen_tb.sv $(BUILD)/tests/scan_clock_gen_every_slot.sv \
	  rtl/clock_gate.sv $(KIT_CELL_MODELS)) > $(BUILD)/tests/scan_clock_every_slot.log 2>&1
	grep -i 'sampled_at_slot_3' $(BUILD)/tests/scan_clock_every_slot.log

# The macro wrappers assert that no access meets a change of BIST_EN. The bench's memory test must fail them on a copy
# of the controller that issues its first read together with the enable.
test-bist-switch:
	@mkdir -p $(BUILD)/tests/bist_switch
	sed 's/bist_enable <= 1.b1;/bist_enable <= 1'"'"'b1; bist_read <= 1'"'"'b1;/' rtl/mbist_ctrl.sv > $(BUILD)/tests/bist_switch/mbist_ctrl.sv
	! $(call simulate,bfn_tb,tb/bfn_tb.sv $(filter-out rtl/mbist_ctrl.sv,$(RTL_SOURCES)) $(BUILD)/tests/bist_switch/mbist_ctrl.sv \
	  $(KIT_MODELS),,+test=mbist) > $(BUILD)/tests/bist_switch/mbist.log 2>&1
	grep -E 'quiet_at_bist_switch' $(BUILD)/tests/bist_switch/mbist.log
	@echo "test-bist-switch PASS: the wrappers' assertion fails when a test read meets the change of BIST_EN"

# The wrappers also check that every macro pin changes only at a rising clock edge. The bench's run with rst_n in
# the memory test and in traffic must fail that check and the BIST_EN assertion on the RTL of c6c83d2 with the
# current wrappers, since its core reset cleared the macro pins when rst_n fell, and pass on the current RTL.
RESET_PINS_COMMIT ?= c6c83d2
RESET_PINS_DIR = $(BUILD)/tests/reset_macro_pins
test-reset-macro-pins:
	rm -rf $(RESET_PINS_DIR) && mkdir -p $(RESET_PINS_DIR)/base
	git archive $(RESET_PINS_COMMIT) rtl | tar -x -C $(RESET_PINS_DIR)/base
	cp rtl/sram_1p.sv rtl/sram_2p.sv $(RESET_PINS_DIR)/base/rtl/
	! $(call simulate,bfn_tb,tb/bfn_tb.sv $$(sed -e 's@//.*@@' -e '/^ *$$/d' -e 's@^@$(RESET_PINS_DIR)/base/@' $(RESET_PINS_DIR)/base/rtl/files.f) \
	  $(KIT_MODELS),,+test=rstn_macros) > $(RESET_PINS_DIR)/base.log 2>&1
	grep -m 1 'pin_change_at_clock_edge: .* changed at' $(RESET_PINS_DIR)/base.log
	grep -m 1 'quiet_before_bist_switch' $(RESET_PINS_DIR)/base.log
	$(call checked_run,test-reset-macro-pins current RTL,$(call simulate,bfn_tb,tb/bfn_tb.sv $(RTL_SOURCES) $(KIT_MODELS),,+test=rstn_macros),$(RESET_PINS_DIR)/current.log,BENCH PASS)
	@echo "test-reset-macro-pins PASS: the pin check and the BIST_EN assertion fail on the RTL of $(RESET_PINS_COMMIT) alone"

# The capture run times APB accesses in capture cycles, after presetn too (interface chapter, Test). It must fail on
# a copy of the bridge whose acknowledge synchronizer presetn leaves as it was in the scan modes, on the four register
# and two weight accesses that follow a pulse at once, and the current RTL must give no such failure. Both runs keep
# the capture run's four-state listed miss, so neither can end with BENCH PASS.
CAPTURE_PRESETN_DIR = $(BUILD)/tests/capture_presetn
test-capture-presetn:
	rm -rf $(CAPTURE_PRESETN_DIR) && mkdir -p $(CAPTURE_PRESETN_DIR)
	sed '/u_acknowledge_sync (/,/reset_n/s/[.]reset_n (presetn)/.reset_n (presetn | bfn_tb.dut.test_mode)/' rtl/apb_bridge.sv \
	  > $(CAPTURE_PRESETN_DIR)/apb_bridge.sv
	test "$$(grep -c 'presetn | bfn_tb.dut.test_mode' $(CAPTURE_PRESETN_DIR)/apb_bridge.sv)" = 1
	$(call simulate,bfn_tb,tb/bfn_tb.sv $(filter-out rtl/apb_bridge.sv,$(RTL_SOURCES)) $(CAPTURE_PRESETN_DIR)/apb_bridge.sv \
	  $(KIT_MODELS),,+test=capture) > $(CAPTURE_PRESETN_DIR)/copy.log 2>&1 & \
	$(call simulate,bfn_tb,tb/bfn_tb.sv $(RTL_SOURCES) $(KIT_MODELS),,+test=capture) > $(CAPTURE_PRESETN_DIR)/current.log 2>&1; \
	wait $$!
	grep '^run capture: ' $(CAPTURE_PRESETN_DIR)/copy.log
	grep '^run capture: ' $(CAPTURE_PRESETN_DIR)/current.log
	test "$$(grep -c 'in capture cycles took 17 scan cycles, expected 18' $(CAPTURE_PRESETN_DIR)/copy.log)" = 4
	test "$$(grep -c 'in capture cycles took 21 scan cycles, expected 22' $(CAPTURE_PRESETN_DIR)/copy.log)" = 2
	! grep -E 'scan cycles, expected|after presetn fell|not answered' $(CAPTURE_PRESETN_DIR)/current.log
	@echo "test-capture-presetn PASS: the access lengths after presetn in capture cycles fail on the copy alone"

# the scan description of the final layout, a hand-off view kept in the repository
scan-description: doc/scan_chains.txt

doc/scan_chains.txt: $(FINAL_RESULTS)/6_final.odb
	{ echo '# generated by flow/scan_stitch.tcl in the layout and flow/eco_layout.tcl in the patch, copied by make scan-description'; \
	  cat $(FINAL_RESULTS)/scan_chains.txt; } > $@

# continuous integration: function sign-off, the flow through placement with its checks, the netlist simulations,
# equivalence and the early sign-off of the placed design, then the tall outline through placement
.PHONY: ci
ci:
	$(MAKE) --no-print-directory check-grade-design test-grade-design
	signoff run signoff/$(SIGNOFF_BASE).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
	$(MAKE) --no-print-directory compare-release test-compare-release
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-flow test-check-flow
	$(MAKE) --no-print-directory check test-floorplan-check test-scan-enable-check
	$(MAKE) --no-print-directory check-chains test-check-chains test-scan-clock test-bist-switch test-reset-macro-pins test-capture-presetn
	$(MAKE) --no-print-directory sim-scan sim-mbist sim-xcheck SIM_DB=$(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory $(RESULTS)/3_place.def
	signoff run signoff/$(SIGNOFF_BASE).toml --early $(RESULTS)/3_place.def --out $(call signoff_out,$(SIGNOFF_BASE))-early
	$(MAKE) --no-print-directory OUTLINE=tall ci-outline

# the tall outline through placement with its floorplan and chain checks and the early sign-off of the placed design
.PHONY: ci-outline
ci-outline:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check test-floorplan-check test-pin-order-check check-chains
	$(MAKE) --no-print-directory $(RESULTS)/3_place.def
	signoff run signoff/$(SIGNOFF_BASE).toml --early $(RESULTS)/3_place.def --out $(call signoff_out,$(SIGNOFF_BASE))-early

# The platform's own fill, decap cells included, on a copy of the routed database, then its DRC and a table of
# the markers. A failing DRC (exit 1) still goes on to the table, and a sign-off error (exit 2) stops the target.
.PHONY: platform-fill-trial
TRIAL_VARIANT = platform_fill
TRIAL_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(TRIAL_VARIANT)
TRIAL_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(TRIAL_VARIANT)
TRIAL_SIGNOFF = $(BUILD)/signoff/$(TRIAL_VARIANT)
platform-fill-trial: $(TRIAL_RESULTS)/6_final.gds
	signoff run signoff/$(SIGNOFF_BASE).toml --only drc -D variant=$(TRIAL_VARIANT) -j $(NUM_CORES) --out $(TRIAL_SIGNOFF) || test $$? -eq 1
	env MARKER_DB=$(TRIAL_RESULTS)/6_final.odb MARKER_DIR=$(TRIAL_SIGNOFF)/drc \
	  MARKER_TABLE=$(TRIAL_REPORTS)/drc_markers.txt $(LAYOUT_COMMAND) flow/drc_markers.tcl

$(TRIAL_RESULTS)/6_final.gds: $(RESULTS)/5_2_route.odb
	@mkdir -p $(@D)
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_1_grt.sdc $(@D)/
	$(ORFS) FLOW_VARIANT=$(TRIAL_VARIANT) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8" \
	  do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# hand-off views of the final layout
.PHONY: handoff check-handoff test-handoff test-handoff-views
HANDOFF_DIR = $(BUILD)/handoff
VIEW_WORK = $(BUILD)/views
# corners from the slowest to the fastest
VIEW_CORNERS = slow typ fast
LIB_FILES_slow = $(SLOW_LIB_FILES)
LIB_FILES_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
LIB_FILES_fast = $(FAST_LIB_FILES)
# the typical corner takes the nominal extraction
VIEW_CAPACITANCE_SCALES = $(CORNER_CAPACITANCE_SCALES) typ 1.0
# func_150 is the functional mode of the 150 MHz grade
MODES = func func_150 shift capture
SCAN_VIEW_MODES = shift capture
TIMING_VIEWS = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(mode)_$(corner).lib))
HANDOFF_VIEWS = $(DESIGN_NAME).gds $(DESIGN_NAME).lef $(DESIGN_NAME).v scan_chains.txt spare_cells.txt $(TIMING_VIEWS) \
                $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner).spef) \
                $(foreach mode,$(MODES),$(DESIGN_NAME)_$(mode).sdc)
VIEW_ENV = VIEW_DB=$(FINAL_RESULTS)/6_final.odb VIEW_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
           RCX_RULES=$(RCX_RULES) VIEW_CAPACITANCE_SCALES="$(VIEW_CAPACITANCE_SCALES)" NUM_CORES=$(NUM_CORES)

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	$(MAKE) --no-print-directory check-handoff

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# the flow writes the final netlist with the database, without fill and tap cells
$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(FINAL_RESULTS)/6_final.v $@

$(HANDOFF_DIR)/scan_chains.txt: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(FINAL_RESULTS)/scan_chains.txt $@

$(HANDOFF_DIR)/spare_cells.txt: $(FINAL_RESULTS)/6_final.gds flow/write_spares.tcl
	@mkdir -p $(@D)
	env VIEW_DB=$(FINAL_RESULTS)/6_final.odb SPARE_LIST=$@ $(LAYOUT_COMMAND) flow/write_spares.tcl

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: constraints/$(DESIGN_NAME)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# the functional constraints of the 150 MHz grade: the same file with the core period set ahead of it
$(HANDOFF_DIR)/$(DESIGN_NAME)_func_150.sdc: constraints/$(DESIGN_NAME)_func.sdc
	@mkdir -p $(@D)
	{ echo 'set ::CORE_PERIOD 6.667'; cat $<; } > $@

$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(FINAL_RESULTS)/6_final.gds flow/write_abstract.tcl
	@mkdir -p $(@D) $(VIEW_WORK)
	env $(VIEW_ENV) $(LAYOUT_COMMAND) flow/write_abstract.tcl 2>&1 | tee $(VIEW_WORK)/abstract.log

# write_timing_model counts the driving cell of the inputs into every arc of the view, the clock port's included. The
# chip drives the ports with its own cells and times those again, so hold at the chip would read better than it is.
# The views are therefore written from a copy of each mode's constraints without set_driving_cell.
$(VIEW_WORK)/$(DESIGN_NAME)_%_view.sdc: constraints/$(DESIGN_NAME)_%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -n 'set_driving_cell' $@

$(VIEW_WORK)/$(DESIGN_NAME)_func_150_view.sdc: $(HANDOFF_DIR)/$(DESIGN_NAME)_func_150.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -n 'set_driving_cell' $@

# The hand-off carries sign-off's own parasitics of the final layout, one file a corner, which the sign-off run of
# outline's functional configuration writes. The views are written from them too, so that they agree with sign-off
# timing.
SIGNOFF_SPEF_DIR ?= $(call signoff_out,$(SIGNOFF_BASE))/parasitics
SIGNOFF_SPEF_slow = $(SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef
SIGNOFF_SPEF_typ = $(SIGNOFF_SPEF_DIR)/typ_1p20V_25C.spef
SIGNOFF_SPEF_fast = $(SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	@test -s $(SIGNOFF_SPEF_$*) || { echo "no sign-off parasitics $(SIGNOFF_SPEF_$*): run the sign-off of signoff/$(SIGNOFF_BASE).toml first"; exit 1; }
	cp $(SIGNOFF_SPEF_$*) $@

# One session for each view, with its own corner alone: with several corners loaded, a fast view takes times of the
# slow corner (the scan clock's minimum period here).
define mode_view
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_%.lib: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef $(VIEW_WORK)/$(DESIGN_NAME)_$(1)_view.sdc flow/write_timing_view.tcl
	@mkdir -p $$(@D) $(VIEW_WORK)
	env $(VIEW_ENV) VIEW_MODE=$(1) VIEW_CORNER=$$* VIEW_LIB_FILES="$$(LIB_FILES_$$*)" VIEW_SDC=$(VIEW_WORK)/$(DESIGN_NAME)_$(1)_view.sdc \
	  VIEW_SPEF=$$< $(LAYOUT_COMMAND) flow/write_timing_view.tcl 2>&1 | tee $(VIEW_WORK)/timing_view_$(1)_$$*.log
endef
$(foreach mode,$(MODES),$(eval $(call mode_view,$(mode))))
.SECONDARY: $(foreach mode,$(MODES),$(VIEW_WORK)/$(DESIGN_NAME)_$(mode)_view.sdc) \
            $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)

# each view present and not empty, the abstract against the final DEF, the scan description against the layout,
# every timing view and SPEF file read back, and the scan arcs of the shift and capture views
VIEW_CHECK_DIR ?= $(HANDOFF_DIR)
VIEW_CHECK_LOG ?= $(VIEW_WORK)/check_handoff.log
check-handoff:
	$(call checked_run,check-handoff,env HANDOFF_DIR=$(VIEW_CHECK_DIR) HANDOFF_VIEWS="$(HANDOFF_VIEWS)" HANDOFF_DEF=$(FINAL_RESULTS)/6_final.def \
	  VIEW_MODES="$(MODES)" SCAN_VIEW_MODES="$(SCAN_VIEW_MODES)" SCAN_CLOCK_PORT=$(SCAN_CLOCK_PORT) \
	  VIEW_CORNERS="$(VIEW_CORNERS)" $(foreach corner,$(VIEW_CORNERS),LIB_FILES_$(corner)="$(LIB_FILES_$(corner))") \
	  VIEW_CAPACITANCE_SCALES="$(VIEW_CAPACITANCE_SCALES)" TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	  SCAN_CHAIN_COUNT=$(SCAN_CHAIN_COUNT) $(VIEW_CHECK_COMMAND) flow/check_handoff.tcl,$(VIEW_CHECK_LOG),HANDOFF CHECK PASS)

# Each timing view against the final layout timed flat, in the view's mode and at the view's corner alone, with the
# parasitics that sign-off extracts at that corner (make signoff writes them), in one session for each view.
# The tolerance holds 5 ps for the views' load tables, which is all that the views differ by against their own
# parasitics, and 20 ps, about 1% of the clock latency at the slow corner, for two extractions of one layout by the
# same rules. A view that is off by more would take half of the 50 ps hold uncertainty at the chip.
.PHONY: compare-views test-compare-views
VIEW_COMPARE_VIEWS ?= $(HANDOFF_DIR)
VIEW_COMPARE_DIR ?= $(BUILD)/compare_views
VIEW_COMPARE_SPEF_slow ?= $(SIGNOFF_SPEF_slow)
VIEW_COMPARE_SPEF_typ ?= $(SIGNOFF_SPEF_typ)
VIEW_COMPARE_SPEF_fast ?= $(SIGNOFF_SPEF_fast)
VIEW_COMPARE_TOLERANCE = 0.025
VIEW_COMPARE_THREADS = 4
VIEW_COMPARE_TABLES = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_COMPARE_DIR)/flat_$(mode)_$(corner).tsv))

# The constraints are the copies that make handoff wrote the views from, read as they stand. A session that
# fails leaves no table, and the comparison then fails on that view.
define compare_view_table
$(VIEW_COMPARE_DIR)/flat_$(1)_$(2).tsv: FORCE
	@mkdir -p $$(@D) && rm -f $$@
	env COMPARE_THREADS=$(VIEW_COMPARE_THREADS) VIEW_DB=$(FINAL_RESULTS)/6_final.odb VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	  VIEW_LIB_FILES="$(LIB_FILES_$(2))" VIEW_SDC=$(VIEW_WORK)/$(DESIGN_NAME)_$(1)_view.sdc \
	  VIEW_SPEF="$(VIEW_COMPARE_SPEF_$(2))" COMPARE_TABLE=$$@ \
	  $(LAYOUT_COMMAND) flow/compare_views.tcl > $$(@:.tsv=.log) 2>&1 || tail -3 $$(@:.tsv=.log)
endef
$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call compare_view_table,$(mode),$(corner)))))

compare-views: $(VIEW_COMPARE_TABLES)
	$(call checked_run,compare-views,$(PYTHON) flow/compare_views.py --design $(DESIGN_NAME) --views $(VIEW_COMPARE_VIEWS) \
	  --tables $(VIEW_COMPARE_DIR) --modes "$(MODES)" --corners "$(VIEW_CORNERS)" \
	  --tolerance $(VIEW_COMPARE_TOLERANCE),$(VIEW_COMPARE_DIR)/compare_views.log,VIEW COMPARE PASS)

# the check must fail on a copy of the views with one Liberty file empty, the scan description missing and one
# SPEF file cut short
HANDOFF_TESTS ?= $(BUILD)/tests
test-handoff:
	@rm -rf $(HANDOFF_TESTS)/handoff && mkdir -p $(HANDOFF_TESTS)/handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_TESTS)/handoff/
	: > $(HANDOFF_TESTS)/handoff/$(DESIGN_NAME)_func_typ.lib
	rm $(HANDOFF_TESTS)/handoff/scan_chains.txt
	! $(MAKE) --no-print-directory check-handoff VIEW_CHECK_DIR=$(HANDOFF_TESTS)/handoff VIEW_CHECK_LOG=$(HANDOFF_TESTS)/handoff_empty.log \
	  > $(HANDOFF_TESTS)/handoff_empty.make.log 2>&1
	grep '^MISS  $(DESIGN_NAME)_func_typ.lib is empty' $(HANDOFF_TESTS)/handoff_empty.log
	grep '^MISS  scan_chains.txt is missing' $(HANDOFF_TESTS)/handoff_empty.log
	cp $(HANDOFF_DIR)/$(DESIGN_NAME)_func_typ.lib $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_TESTS)/handoff/
	head -c 100000 $(HANDOFF_DIR)/$(DESIGN_NAME)_fast.spef > $(HANDOFF_TESTS)/handoff/$(DESIGN_NAME)_fast.spef
	! $(MAKE) --no-print-directory check-handoff VIEW_CHECK_DIR=$(HANDOFF_TESTS)/handoff VIEW_CHECK_LOG=$(HANDOFF_TESTS)/handoff_short.log \
	  > $(HANDOFF_TESTS)/handoff_short.make.log 2>&1
	grep '^MISS  $(DESIGN_NAME)_fast.spef' $(HANDOFF_TESTS)/handoff_short.log
	@echo "test-handoff PASS: the check fails on an empty, a missing and a truncated view"

# the read-back must fail on a copy of the views with a fault in each of seven files (tests/handoff/README.rst),
# each with its own miss and no other
BROKEN_VIEWS = $(HANDOFF_TESTS)/broken_views
test-handoff-views: $(VIEW_WORK)/$(DESIGN_NAME)_capture_view.sdc
	@rm -rf $(BROKEN_VIEWS) && mkdir -p $(BROKEN_VIEWS)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(BROKEN_VIEWS)/
	tclsh tests/handoff/drop_arc.tcl $(HANDOFF_DIR)/$(DESIGN_NAME)_shift_fast.lib 'scan_in[5]' hold_rising \
	  > $(BROKEN_VIEWS)/$(DESIGN_NAME)_shift_fast.lib
	tclsh tests/handoff/drop_arc.tcl $(HANDOFF_DIR)/$(DESIGN_NAME)_capture_slow.lib 'scan_out[9]' rising_edge \
	  > $(BROKEN_VIEWS)/$(DESIGN_NAME)_capture_slow.lib
	env VIEW_CORNERS="slow fast" LIB_FILES_slow="$(LIB_FILES_slow)" LIB_FILES_fast="$(LIB_FILES_fast)" \
	  SPEF_slow=$(HANDOFF_DIR)/$(DESIGN_NAME)_slow.spef SPEF_fast=$(HANDOFF_DIR)/$(DESIGN_NAME)_fast.spef VIEW_DB=$(FINAL_RESULTS)/6_final.odb \
	  VIEW_SDC=$< VIEW_MODE=capture VIEW_FILE=$(BROKEN_VIEWS)/$(DESIGN_NAME)_capture_fast.lib \
	  $(LAYOUT_COMMAND) tests/handoff/write_mixed_view.tcl > $(BROKEN_VIEWS).mixed.log 2>&1
	sed -i "s/^ *area *:.*/$$(grep -m1 '^ *area *:' $(HANDOFF_DIR)/$(DESIGN_NAME)_capture_fast.lib)/" $(BROKEN_VIEWS)/$(DESIGN_NAME)_capture_fast.lib
	sed 's/^\( *area *: *\)[0-9.]*;/\11000.000;/' $(HANDOFF_DIR)/$(DESIGN_NAME)_func_slow.lib > $(BROKEN_VIEWS)/$(DESIGN_NAME)_func_slow.lib
	sed '/pin("apb_pready")/,/direction/s/direction : output/direction : input/' $(HANDOFF_DIR)/$(DESIGN_NAME)_func_typ.lib \
	  > $(BROKEN_VIEWS)/$(DESIGN_NAME)_func_typ.lib
	sed '0,/^  [^ ]/s/^  [^ ].*/  u_missing_register/' $(HANDOFF_DIR)/scan_chains.txt > $(BROKEN_VIEWS)/scan_chains.txt
	awk '!/^#/ && !moved { $$3 = "0.000"; moved = 1 } $$1 == "spare_0_10_dfrbp_1" { $$NF = "free" } { print }' \
	  $(HANDOFF_DIR)/spare_cells.txt > $(BROKEN_VIEWS)/spare_cells.txt
	! $(MAKE) --no-print-directory check-handoff VIEW_CHECK_DIR=$(BROKEN_VIEWS) VIEW_CHECK_LOG=$(BROKEN_VIEWS).log \
	  > $(BROKEN_VIEWS).make.log 2>&1
	grep '^MISS  $(DESIGN_NAME)_shift_fast.lib lacks 1 scan arcs .* scan_in\[5\] hold' $(BROKEN_VIEWS).log
	grep '^MISS  $(DESIGN_NAME)_capture_slow.lib lacks 1 scan arcs .* scan_out\[9\] Reg Clk to Q' $(BROKEN_VIEWS).log
	grep '^MISS  $(DESIGN_NAME)_capture: 1 of [0-9]* times at fast not below typ, such as scan_clk minimum period' $(BROKEN_VIEWS).log
	grep '^MISS  $(DESIGN_NAME)_func_slow.lib gives an area of 1000' $(BROKEN_VIEWS).log
	grep '^MISS  $(DESIGN_NAME)_func_typ.lib has 1 ports whose direction differs .*apb_pready input output' $(BROKEN_VIEWS).log
	grep '^MISS  scan_chains.txt chain 0 lists 1 registers that the layout lacks, such as u_missing_register' $(BROKEN_VIEWS).log
	grep '^MISS  spare_cells.txt gives spare_0_0_[a-z0-9_]* as sg13g2_[a-z0-9_]* at 0.000 ' $(BROKEN_VIEWS).log
	grep '^MISS  spare_cells.txt gives spare_0_10_dfrbp_1 as free, the layout has it used' $(BROKEN_VIEWS).log
	test "$$(grep -c '^MISS' $(BROKEN_VIEWS).log)" = 8
	@echo "test-handoff-views PASS: the read-back fails on each broken view and on nothing else"

# The comparison must fail on a copy of the views in which one setup table of one input is 0.1 ns late, and on that
# arc alone. It runs against the views' own parasitics, which every view follows within 5 ps.
SHIFTED_VIEWS = $(HANDOFF_TESTS)/shifted_views
test-compare-views:
	@rm -rf $(SHIFTED_VIEWS) && mkdir -p $(SHIFTED_VIEWS)
	cp $(addprefix $(HANDOFF_DIR)/,$(TIMING_VIEWS)) $(SHIFTED_VIEWS)/
	$(PYTHON) tests/handoff/shift_arc.py $(HANDOFF_DIR)/$(DESIGN_NAME)_capture_typ.lib 'elem_tdata[7]' setup_rising rise_constraint 0.1 \
	  > $(SHIFTED_VIEWS)/$(DESIGN_NAME)_capture_typ.lib
	! $(MAKE) --no-print-directory compare-views VIEW_COMPARE_VIEWS=$(SHIFTED_VIEWS) VIEW_COMPARE_DIR=$(SHIFTED_VIEWS)/flat \
	  $(foreach corner,$(VIEW_CORNERS),VIEW_COMPARE_SPEF_$(corner)=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef) \
	  > $(SHIFTED_VIEWS).make.log 2>&1
	grep -E '^MISS  $(DESIGN_NAME)_capture_typ.lib elem_tdata\[7\] scan_clk setup_rising rise: .* -0\.(09[5-9]|10[0-5]) ns$$' \
	  $(SHIFTED_VIEWS)/flat/compare_views.log
	test "$$(grep -c '^MISS' $(SHIFTED_VIEWS)/flat/compare_views.log)" = 1
	test "$$(grep -c ' PASS$$' $(SHIFTED_VIEWS)/flat/compare_views.log)" = 11
	@echo "test-compare-views PASS: the comparison fails on the shifted arc and on nothing else"

# Sign-off from a clean checkout: the layout, the sign-off command for each configuration,
# then the project's own scripts on the final layout. An open sign-off, whose misses all stand in signoff/pending,
# exits 0, so the scripts still run. The first step that fails ends the target with the summary of the
# steps run so far. The configurations read build/ (build_tall/ with OUTLINE=tall), so another BUILD is refused
# unless SIGNOFF_CONFIGS is emptied, and a run without them never ends signed off.
.PHONY: signoff
SIGNOFF_CONFIGS ?= signoff/$(SIGNOFF_BASE).toml signoff/$(SIGNOFF_BASE)_shift.toml signoff/$(SIGNOFF_BASE)_150.toml
# the configurations run side by side, each on a share of the cores; SIGNOFF_OPTIONS=--record writes their figures
# into runs/signoff.csv, against which the release runs compare theirs
SIGNOFF_THREADS ?= 5
SIGNOFF_OPTIONS ?=
SIGNOFF_SCRIPTS = skew hold-buffers utilization decap-report check check-flow handoff compare-views check-chains sim-scan sim-mbist sim-xcheck \
                  shift-activity check-eco-null compare-release power-breakdown
# the floorplan and flow checks read the final database, the chain check and the netlist simulations the
# netlist and the scan description that the hand-off carries
SIGNOFF_SCRIPT_VARS = CHECK_DB=$(FINAL_RESULTS)/6_final.odb SIM_DB=$(FINAL_RESULTS)/6_final.odb \
                      SIM_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v SCAN_DESCRIPTION=$(HANDOFF_DIR)/scan_chains.txt
SIGNOFF_STEPS = $(BUILD)/signoff_steps
SIGNOFF_SUMMARY = $(SIGNOFF_STEPS)/summary.txt

# one step: name, then its command, whose output goes to the step's log
signoff_step = step() { \
  name=$$1; shift; log=$(SIGNOFF_STEPS)/$$name.log; status=0; mkdir -p $(SIGNOFF_STEPS); \
  echo "$$name: $$*"; "$$@" > $$log 2>&1 || status=$$?; \
  verdict=$$(grep -h '^SIGNOFF ' $$log | tail -1 | cut -d' ' -f1,2); \
  if [ $$status -eq 0 ]; then result="pass"; else result="FAIL (exit $$status)"; fi; \
  printf '%-16s %-16s %-18s %s\n' "$$name" "$$result" "$$verdict" "$$log" >> $(SIGNOFF_SUMMARY); \
  [ $$status -eq 0 ] || { echo; echo "make signoff stopped at $$name"; cat $(SIGNOFF_SUMMARY); exit 1; }; \
}; step

signoff:
	@if [ -n "$(SIGNOFF_CONFIGS)" ] && [ "$(BUILD)" != $(SIGNOFF_BUILD) ]; then echo "the sign-off configurations read $(SIGNOFF_BUILD)/, not $(BUILD)"; exit 1; fi
	@rm -rf $(SIGNOFF_STEPS)
	@$(signoff_step) layout $(MAKE) --no-print-directory $(FINAL_RESULTS)/6_final.gds
	@pids=; for config in $(SIGNOFF_CONFIGS); do \
	  ( $(signoff_step) $$(basename $$config .toml) signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) $$config \
	    --out $(BUILD)/signoff/$$(basename $$config .toml | tr _ -) ) & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@for script in $(SIGNOFF_SCRIPTS); do \
	  $(signoff_step) $$script $(MAKE) --no-print-directory $$script $(SIGNOFF_SCRIPT_VARS) || exit 1; \
	done
	@echo; echo "make signoff"; cat $(SIGNOFF_SUMMARY)
	@if [ -z "$(SIGNOFF_CONFIGS)" ]; then echo "NOT SIGNED OFF: the sign-off command was not run"; exit 1; fi
	@if [ $$(grep -c ' SIGNOFF PASS ' $(SIGNOFF_SUMMARY)) -eq $(words $(SIGNOFF_CONFIGS)) ]; then \
	  echo "SIGNED OFF: every configuration passes and every script passes"; \
	else \
	  echo "NOT SIGNED OFF: sign-off is open, see signoff/pending"; \
	fi

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(WORK_HOME)

# equivalence of the placed netlist
include tools/equivalence.mk

# The bench's runs on the RTL of release 2.1 (commit 4820d0c, rtl/ of 41e183e with its patch applied) and on
# the current RTL: the outputs must change alike, at the same times, in every run but those left out below.
.PHONY: compare-release test-compare-release
COMPARE_COMMIT ?= 4820d0c
COMPARE_DIR = $(BUILD)/compare_release
# From release 3.2 the core enters reset two clk edges after rst_n falls and leaves it one edge later than before,
# so the run rstn, which reads the counters in the first cycles after a release, is left out.
COMPARE_LEFT_OUT = rstn
BENCH_RUNS = $(filter-out $(COMPARE_LEFT_OUT),$(sort $(shell $(PYTHON) -c "import json; print(' '.join(a.split('=', 1)[1] for a in json.load(open('design.json'))['bench']['plusargs']))") staggered random_sinks sink_stop random_phases mbist_midframe))
COMPARE_SOURCES = tb/bfn_tb.sv tests/compare/port_trace.sv
COMPARE_CURRENT ?= $(RTL_SOURCES)
compare-release:
	rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)/base
	git archive $(COMPARE_COMMIT) rtl | tar -x -C $(COMPARE_DIR)/base
	@misses=0; for run in $(BENCH_RUNS); do \
	  $(call simulate_two_tops,bfn_tb,port_trace,$(COMPARE_SOURCES) $$(sed -e 's@//.*@@' -e '/^ *$$/d' -e 's@^@$(COMPARE_DIR)/base/@' $(COMPARE_DIR)/base/rtl/files.f) $(KIT_MODELS),+test=$$run +trace=$(COMPARE_DIR)/$$run.base) \
	    > $(COMPARE_DIR)/$$run.base.log 2>&1; \
	  $(call simulate_two_tops,bfn_tb,port_trace,$(COMPARE_SOURCES) $(COMPARE_CURRENT) $(KIT_MODELS),+test=$$run +trace=$(COMPARE_DIR)/$$run.current) \
	    > $(COMPARE_DIR)/$$run.current.log 2>&1; \
	  $(PYTHON) tests/compare/compare_traces.py $$run $(COMPARE_DIR)/$$run.base $(COMPARE_DIR)/$$run.current || misses=$$((misses + 1)); \
	done; \
	if [ $$misses -eq 0 ]; then echo "COMPARE RELEASE PASS: $(words $(BENCH_RUNS)) runs alike, left out: $(COMPARE_LEFT_OUT)"; else echo "COMPARE RELEASE FAIL: $$misses runs differ"; exit 1; fi

# the comparison must fail on a copy of the current RTL whose drain sends beam words with one bit inverted
test-compare-release:
	@mkdir -p $(BUILD)/tests/compare_release
	sed 's/assign beam_tdata\[32 \* p +: 32\] = data;/assign beam_tdata[32 * p +: 32] = data ^ 32'"'"'h1;/' rtl/drain_unit.sv > $(BUILD)/tests/compare_release/drain_unit.sv
	! cmp -s rtl/drain_unit.sv $(BUILD)/tests/compare_release/drain_unit.sv
	! $(MAKE) --no-print-directory compare-release BENCH_RUNS=workload COMPARE_DIR=$(BUILD)/tests/compare_release/run \
	  COMPARE_CURRENT="$(filter-out rtl/drain_unit.sv,$(RTL_SOURCES)) $(BUILD)/tests/compare_release/drain_unit.sv" \
	  > $(BUILD)/tests/compare_release/run.log 2>&1
	grep '^TRACE FAIL workload: line [0-9]* differs' $(BUILD)/tests/compare_release/run.log
	@echo "test-compare-release PASS: the comparison fails on a drain that inverts one bit of each beam word"

# Power by group, unit and macro, with the clock gates' enable ratios, from a sign-off run's power and activity
# (flow/power_breakdown.py). The candidates of the power work name registers of release 2.1, so they are printed
# only for a run of that release (POWER_OPTIONS empty).
.PHONY: power-breakdown test-power-breakdown
POWER_RUN ?= $(call signoff_out,$(SIGNOFF_BASE))
POWER_DIR ?= $(BUILD)/power
POWER_OPTIONS ?= --no-candidates
power-breakdown:
	$(call checked_run,power-breakdown,$(PYTHON) flow/power_breakdown.py $(POWER_RUN) $(POWER_DIR) $(POWER_OPTIONS),$(POWER_DIR)/power_breakdown.log,power_breakdown: )

# the breakdown must fail on a copy of the run whose instance table lacks rows
test-power-breakdown:
	rm -rf $(BUILD)/tests/power_run && mkdir -p $(BUILD)/tests/power_run/power
	for entry in $(abspath $(POWER_RUN))/*; do [ "$$(basename $$entry)" = power ] || ln -s $$entry $(BUILD)/tests/power_run/; done
	for entry in $(abspath $(POWER_RUN))/power/*; do ln -s $$entry $(BUILD)/tests/power_run/power/; done
	rm $(BUILD)/tests/power_run/power/instances.tsv
	head -n 100000 $(POWER_RUN)/power/instances.tsv > $(BUILD)/tests/power_run/power/instances.tsv
	! $(PYTHON) flow/power_breakdown.py $(BUILD)/tests/power_run $(BUILD)/tests/power_out $(POWER_OPTIONS) > $(BUILD)/tests/power_run.log 2>&1
	grep 'have no row in instances.tsv' $(BUILD)/tests/power_run.log
	@echo "test-power-breakdown PASS: the breakdown fails on an instance table with rows missing"

# Setup paths of the core clock at the slow corner on sign-off's parasitics, at PATH_PERIOD, each failing endpoint
# sorted into a path class (flow/path_classes.py)
.PHONY: path-classes
PATH_PERIOD ?= 6.667
PATH_DB ?= $(FINAL_RESULTS)/6_final.odb
PATH_SPEF ?= $(SIGNOFF_SPEF_slow)
PATH_DIR = $(BUILD)/paths
PATH_SLACK_MAX ?= 1.0
path-classes:
	@mkdir -p $(PATH_DIR)
	env NUM_CORES=$(NUM_CORES) PATH_LIB_FILES="$(LIB_FILES_slow)" PATH_DB=$(PATH_DB) PATH_SDC=constraints/$(DESIGN_NAME)_func.sdc \
	  PATH_SPEF=$(PATH_SPEF) CORE_PERIOD=$(PATH_PERIOD) PATH_SLACK_MAX=$(PATH_SLACK_MAX) PATH_TABLE=$(PATH_DIR)/func_slow_$(PATH_PERIOD).tsv \
	  $(LAYOUT_COMMAND) flow/failing_paths.tcl | tee $(PATH_DIR)/func_slow_$(PATH_PERIOD).log
	$(PYTHON) flow/path_classes.py $(PATH_DIR)/func_slow_$(PATH_PERIOD).tsv --bands 0.3,0.6,$(PATH_SLACK_MAX) \
	  | tee $(PATH_DIR)/func_slow_$(PATH_PERIOD)_classes.txt

# the design description of the 150 MHz grade, written from design.json
.PHONY: grade-design check-grade-design test-grade-design
grade_design = $(PYTHON) flow/grade_design.py design.json
grade-design:
	$(grade_design) design_150.json --period 6.667

check-grade-design:
	$(grade_design) design_150.json --period 6.667 --check

# the check must fail on a copy whose bench runs at another period
test-grade-design:
	@mkdir -p $(BUILD)/tests
	sed 's/"period_ns": 6.667/"period_ns": 6.6/' design_150.json > $(BUILD)/tests/design_150_other.json
	! $(PYTHON) flow/grade_design.py design.json $(BUILD)/tests/design_150_other.json --period 6.667 --check \
	  > $(BUILD)/tests/grade_design.log 2>&1
	grep '^GRADE FAIL: .*design_150_other.json differs from design.json with clk at 6.667 ns' $(BUILD)/tests/grade_design.log
	@echo "test-grade-design PASS: the check fails on a description at another period"
