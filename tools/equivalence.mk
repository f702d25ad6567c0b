# equivalence of the placed netlist to the RTL, in functional mode
EQ_DIR = $(BUILD)/eqcheck
EQ_LIBS = $(SLOW_LIB_FILES)

equivalence: $(RESULTS)/3_place.odb
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	echo 'read_db $(abspath $<); write_verilog $(abspath $(EQ_DIR))/in/placed.v' > $(EQ_DIR)/write_netlist.tcl
	$(LAYOUT_COMMAND) $(EQ_DIR)/write_netlist.tcl > $(EQ_DIR)/write_netlist.log
	python3 tools/strip_ports.py $(EQ_DIR)/in/placed.v $(EQ_DIR)/in/netlist.v scan_out
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(shell sed -e 's@//.*@@' $(RTL_FILE_LIST)) > $(EQ_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	{ echo 'input_paths:'; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo 'verilog_design1_top: $(DESIGN_NAME)'; \
	  echo 'verilog_design2_top: $(DESIGN_NAME)'; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo 'mode: replace'; \
	  echo 'golden_x: free'; \
	  echo 'coarse_cells: true'; \
	  echo "clock: ['clk', 'pclk', 'scan_clk']"; \
	  echo 'reset: {rst_n: 0, presetn: 0}'; \
	  echo 'reset_cycles: 4'; \
	  echo 'constants: {scan_en: 0, test_mode: 0}'; \
	  echo 'control_rule: off'; \
	  echo "hints: ['in/stages']"; \
	  echo 'threads: $(NUM_CORES)'; \
	  echo 'budget_wall_s: 1800'; \
	  echo 'report_json: report.json'; \
	  echo 'log_file: eqcheck.log'; } > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml 2>&1 | tail -20

comma = ,
