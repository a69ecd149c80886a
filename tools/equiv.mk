# eqcheck of the last netlist of the CI layout flow (placed, scan stitched) against the RTL

EQUIV_BUILD := $(BUILD)/equiv
EQUIV_CONSTANTS_helm_slice := {scan_en: 0}
EQUIV_CONSTANTS_helm_cfg   := {scan_en: 0, test_mode: 0}

# The stitched chains drive scan_out, which the RTL ties low: the port leaves both sides
define equiv_placed
$(EQUIV_BUILD)/$(1)/verdict.txt: $(call layout_results,$(1))/3_6_place_repair_timing.odb $(call synth_sources,$(1)) rtl/helm_config.vh
	rm -rf $(EQUIV_BUILD)/$(1)
	mkdir -p $(EQUIV_BUILD)/$(1)/in
	PLACED_ODB=$$(abspath $$<) PLACED_NETLIST=$$(abspath $(EQUIV_BUILD)/$(1)/placed.v) \
	  $(LAYOUT_PNR) -exit -no_splash tools/placed_netlist.tcl > $(EQUIV_BUILD)/$(1)/netlist.log 2>&1
	python3 -c 'import re,sys; s=open(sys.argv[1]).read(); \
	  s=re.sub(r"(module $(1)\s*\()([^;]*?)\);", lambda m: m.group(1)+re.sub(r",\s*scan_out\b|\bscan_out\s*,","",m.group(2))+");", s, count=1); \
	  s=re.sub(r"\boutput (\[\d+:0\] )?scan_out;", r"wire \1scan_out;", s); open(sys.argv[2],"w").write(s)' \
	  $(EQUIV_BUILD)/$(1)/placed.v $(EQUIV_BUILD)/$(1)/in/$(1).v
	gatesyn ref --top $(1) $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(foreach macro,$(SYNTH_MACROS_$(1)),$(SYNTH_NLDM)/$(macro).lib)) \
	  $(if $(filter helm_cfg,$(1)),--blackbox helm_slice) --remove-port scan_out --ignore-assertions \
	  -o $(EQUIV_BUILD)/$(1)/in/reference.v -I rtl $(call synth_sources,$(1)) > $(EQUIV_BUILD)/$(1)/reference.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/$(1).v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call synth_yaml_list,$(SYNTH_CELL_LIBS) $(foreach macro,$(SYNTH_MACROS_$(1)),$(SYNTH_NLDM)/$(macro).lib))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call synth_yaml_list,$(SYNTH_CLOCKS_$(1)))"; \
	  $(if $(word 2,$(SYNTH_CLOCKS_$(1))),echo "control_rule: off";) \
	  echo "constants: $(EQUIV_CONSTANTS_$(1))"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(SYNTH_EQCHECK_WALL_$(1))"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_BUILD)/$(1)/job.yaml
	cd $$$$(realpath $(EQUIV_BUILD)/$(1)) && { time eqcheck --config job.yaml; } > run.txt 2>&1; \
	  status=$$$$?; { echo "exit $$$$status"; grep -h 'Verdict' run.txt; grep -h '^real' run.txt; } | tee verdict.next; \
	  test $$$$status -eq 0 && mv verdict.next verdict.txt

.PHONY: equiv-placed-$(1)
equiv-placed-$(1): $(EQUIV_BUILD)/$(1)/verdict.txt
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_placed,$(level))))
