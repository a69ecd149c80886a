# Synthesis with gatesyn and equivalence with eqcheck, one level at a time

SYNTH_BUILD   ?= $(BUILD)/synth
SYNTH_THREADS ?= 4
SYNTH_NLDM    := $(realpath $(FLOW_HOME))/platforms/asap7/lib/NLDM

# RTL files of a level: SYNTH_SOURCES_<level> if given, else its design JSON, else the slice's own three files
synth_json    = designs/$(1).json
synth_listed  = $(if $(wildcard $(call synth_json,$(1))),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call synth_json,$(1))))
synth_sources = $(or $(SYNTH_SOURCES_$(1)),$(call synth_listed,$(1)),$(SYNTH_DEFAULT_SOURCES_$(1)))
SYNTH_DEFAULT_SOURCES_helm_slice := rtl/helm_slice.v rtl/helm_sram_64x256.v rtl/helm_clock_gate.v

SYNTH_CLOCKS_helm_slice := clk
SYNTH_CLOCKS_helm_cfg   := clk apb_clk
SYNTH_MACROS_helm_slice := fakeram7_64x256
SYNTH_MACROS_helm_cfg   := fakeram_256x128 fakeram_256x64
SYNTH_EQCHECK_WALL_helm_slice := 3600
SYNTH_EQCHECK_WALL_helm_cfg   := 7200

# The slice's slow view, once layout has written it; until then the slice is a black box to the top
SYNTH_BLOCK_LIBS_helm_cfg ?=

SYNTH_CELL_LIBS := $(foreach vt,RVT LVT,\
  $(SYNTH_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYNTH_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(SYNTH_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

comma := ,
synth_yaml_list = [$(subst $() ,$(comma) ,$(foreach item,$(1),'$(item)'))]

define synth_level
$(SYNTH_BUILD)/$(1)/$(1).sdc: constraints/$(1)/$(1).sdc
	mkdir -p $$(@D)
	{ echo 'set sdc_mode func'; cat $$<; } > $$@

$(SYNTH_BUILD)/$(1)/$(1).shift.sdc: constraints/$(1)/$(1).sdc
	mkdir -p $$(@D)
	{ echo 'set sdc_mode shift'; cat $$<; } > $$@

$(SYNTH_BUILD)/$(1)/$(1).views.sdc: constraints/$(1)/$(1).sdc
	mkdir -p $$(@D)
	{ echo 'set sdc_mode func'; echo 'set port_drivers 0'; cat $$<; } > $$@

# The RTL is copied first, because synthesis and the reference read it at different times
$(SYNTH_BUILD)/$(1)/$(1).v: $(call synth_sources,$(1)) rtl/helm_config.vh tools/synth.tcl $(SYNTH_BLOCK_LIBS_$(1)) \
    $(SYNTH_BUILD)/$(1)/$(1).sdc $(SYNTH_BUILD)/$(1)/$(1).shift.sdc $(SYNTH_BUILD)/$(1)/$(1).views.sdc
	rm -rf $(SYNTH_BUILD)/$(1)/stages $(SYNTH_BUILD)/$(1)/rtl
	mkdir -p $(SYNTH_BUILD)/$(1)/rtl
	cp $(call synth_sources,$(1)) rtl/helm_config.vh $(SYNTH_BUILD)/$(1)/rtl/
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLOCK_LIBS="$(SYNTH_BLOCK_LIBS_$(1))" gatesyn tools/synth.tcl $(1) $(SYNTH_BUILD)/$(1) $(SYNTH_BUILD)/$(1)/$(1).sdc \
	  $(addprefix $(SYNTH_BUILD)/$(1)/rtl/,$(notdir $(call synth_sources,$(1)))) > $(SYNTH_BUILD)/$(1)/gatesyn.log 2>&1 \
	  || (tail -20 $(SYNTH_BUILD)/$(1)/gatesyn.log; exit 1)
	grep -h 'FLOW-040\|PROOF-001\|Warning' $(SYNTH_BUILD)/$(1)/gatesyn.log || true
	cat $(SYNTH_BUILD)/$(1)/summary.txt

# eqcheck refuses symbolic links and inputs in its own folder, so it runs in the real folder with inputs below it
$(SYNTH_BUILD)/$(1)/eqcheck/verdict.txt: $(SYNTH_BUILD)/$(1)/$(1).v
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	cp -r $(SYNTH_BUILD)/$(1)/reference.v $(SYNTH_BUILD)/$(1)/reference.v.boxes $(SYNTH_BUILD)/$(1)/stages $$< $$(@D)/in/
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
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(SYNTH_EQCHECK_WALL_$(1))"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) && { time eqcheck --config job.yaml; } > run.txt 2>&1; \
	  status=$$$$?; { echo "exit $$$$status"; grep -h 'Verdict' run.txt; grep -h '^real' run.txt; } | tee verdict.next; \
	  test $$$$status -eq 0 && mv verdict.next verdict.txt

.PHONY: synth-$(1) eqcheck-$(1)
synth-$(1): $(SYNTH_BUILD)/$(1)/$(1).v
eqcheck-$(1): $(SYNTH_BUILD)/$(1)/eqcheck/verdict.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth eqcheck
synth: $(foreach level,$(LEVELS),synth-$(level))
eqcheck: $(foreach level,$(LEVELS),eqcheck-$(level))
