SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

include tools/tools.mk

# flow settings, read here for the stamps and the synthesis step and passed to the flow by file alone
VARIABLES_BEFORE := $(.VARIABLES)
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk
include $(PLATFORM_DIR)/config.mk
unexport $(filter-out $(VARIABLES_BEFORE) VARIABLES_BEFORE,$(.VARIABLES))

# BUILD lets a second work area run beside the main one
BUILD ?= build
WORK_HOME = $(CURDIR)/$(BUILD)/layout
RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LOGS = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
STAMPS = $(BUILD)/stamps
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/bfn.v
SYNTH_SDC = $(SYNTH_DIR)/bfn.sdc

# sources: the RTL's own file list, else every SystemVerilog file in rtl/
RTL_FILE_LIST ?= $(if $(wildcard rtl/files.f),rtl/files.f,$(SYNTH_DIR)/files.f)
RTL_INPUTS = $(sort $(RTL_FILE_LIST) $(wildcard $(dir $(RTL_FILE_LIST))*.sv $(dir $(RTL_FILE_LIST))*.svh) \
             $(wildcard $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(RTL_FILE_LIST) 2>/dev/null)))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) SDC_FILE=$(abspath $(SDC_FILE)) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# settings and scripts that each stage reads
SYNTH_VARS = DESIGN_NAME TECH_LEF SLOW_LIB_FILES DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
FLOORPLAN_VARS = PLATFORM ADDITIONAL_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES DIE_AREA CORE_AREA CHANNEL_HEIGHTS \
                 MACRO_HALO SCAN_ENABLE_NET SCAN_CLOCK_PORT MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_HORIZONTAL_LAYERS PIN_VERTICAL_LAYERS \
                 MACRO_PLACE_HALO DONT_USE_CELLS PLACE_SITE
PLACE_VARS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SCAN_CHAIN_COUNT SCAN_GROUP_COUNT \
             SCAN_CLOCK_MUX_PATTERNS SCAN_SYNC_FIRST_STAGE
CTS_VARS = CTS_CLUSTER_SIZE CTS_BUF_DISTANCE SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN
ROUTE_VARS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS
FINAL_VARS = ADDITIONAL_GDS
FLOORPLAN_FILES = $(SYNTH_NETLIST) $(SYNTH_SDC) $(MAKE_TRACKS) $(FASTROUTE_TCL) $(POST_FLOORPLAN_TCL) \
                  $(MACRO_PLACEMENT_TCL) $(POST_MACRO_PLACE_TCL) $(PDN_TCL) $(POST_PDN_TCL)
PLACE_FILES = $(POST_GLOBAL_PLACE_TCL)
CTS_FILES = $(POST_CTS_TCL)
ROUTE_FILES =
FINAL_FILES =

.PHONY: all synth floorplan place cts route final check test-floorplan-check picture timing clean FORCE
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
	$(call write_stamp,$(RTL_INPUTS) $(SYNTH_SCRIPT) $(SDC_FILE),$(SYNTH_VARS) RTL_FILE_LIST)

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	env DESIGN_NAME=$(DESIGN_NAME) NUM_CORES=$(NUM_CORES) RTL_FILE_LIST=$(RTL_FILE_LIST) SDC_FILE=$(SDC_FILE) \
	  TECH_LEF=$(TECH_LEF) SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" SYNTH_DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  TIEHI_CELL_AND_PORT="$(TIEHI_CELL_AND_PORT)" TIELO_CELL_AND_PORT="$(TIELO_CELL_AND_PORT)" \
	  SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_SDC=$(SYNTH_SDC) SYNTH_STAGES_DIR=$(SYNTH_DIR)/stages \
	  $(SYNTH_COMMAND) 2>&1 | tee $(SYNTH_DIR)/synth.log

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
$(eval $(call layout_stage,route,cts,$(ORFS) do-route,5_route.odb,4_cts.odb))
$(eval $(call layout_stage,final,route,$(ORFS) do-finish,6_final.odb,5_route.odb))

# floorplan and scan targets on the placed design
CHECK_DB ?= $(RESULTS)/3_place.odb
CHECK_VARS = DIE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO UTILIZATION_TARGET UTILIZATION_TOLERANCE \
             SCAN_CHAIN_COUNT SCAN_GROUP_COUNT SCAN_CLOCK_MUX_PATTERNS SCAN_SYNC_FIRST_STAGE
check: $(CHECK_DB)
	env CHECK_DB=$(CHECK_DB) $(foreach v,$(CHECK_VARS),$(v)="$($(v))") $(LAYOUT_COMMAND) flow/check_floorplan.tcl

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

# picture of the placed design, drawn from a DEF
picture: doc/images/bfn_placed.png

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	echo 'read_db $<; write_def $@' > $(RESULTS)/write_def.tcl
	$(LAYOUT_COMMAND) $(RESULTS)/write_def.tcl

doc/images/bfn_placed.png: $(RESULTS)/3_place.def flow/save_image.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" DEF_FILE=$< IMAGE_FILE=$(CURDIR)/$@ \
	  $(PICTURE_COMMAND) flow/save_image.tcl

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(WORK_HOME)
