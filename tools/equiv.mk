# equivalence of the placed netlist with the RTL
# The checker refuses inputs in its working folder and paths through a
# symbolic link, so it runs in the real build folder with its inputs below.
EQUIV_DIR = $(shell mkdir -p $(BUILD_DIR)/equiv/in && realpath $(BUILD_DIR)/equiv)
EQUIV_LIBS = $(filter-out $(abspath $(GROUP_DIR))/%,$(LIBS_SS))
EQUIV_CLOCKS = $(if $(filter iquitos_cri,$(LEVEL)),clk reg_clk,clk)
comma := ,
quoted = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))

.PHONY: equiv
equiv: $(BUILD_DIR)/equiv/report.json

$(BUILD_DIR)/equiv/report.json: $(BUILD_DIR)/4_place.odb $(RTL_FILES) $(FLOW_DIR)/equiv_netlist.tcl $(TOOLS_DIR)/equiv.mk
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(BUILD_DIR)/equiv/ref.log 2>&1 || { tail -20 $(BUILD_DIR)/equiv/ref.log; exit 1; }
	INPUT_DB=$(BUILD_DIR)/4_place.odb OUTPUT_NETLIST=$(EQUIV_DIR)/in/net.v \
	  $(call run_pnr,$(FLOW_DIR)/equiv_netlist.tcl,$(BUILD_DIR)/equiv/netlist.log) || { tail -20 $(BUILD_DIR)/equiv/netlist.log; exit 1; }
	rm -rf $(EQUIV_DIR)/in/stages && cp -r $(BUILD_DIR)/1_synth/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(call quoted,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted,$(EQUIV_CLOCKS))]"; \
	  $(if $(filter iquitos_cri,$(LEVEL)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "report_json: 'report.new.json'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -i "verdict" $(EQUIV_DIR)/run.log; [ $$status -eq 0 ] && mv $(EQUIV_DIR)/report.new.json $(EQUIV_DIR)/report.json
