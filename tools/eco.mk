# B0 of the slice: ECO rounds on A0's routed database in laypnr, the GDS
# merged by the stock flow, each round proved equal to A0 by eqcheck

ECO_B0         := $(BUILD)/eco/helm_slice_b0
ECO_B0_START   := $(call layout_results,helm_slice)/6_final.odb
ECO_B0_RESULTS := $(ECO_B0)/results/asap7/helm_slice/base
ECO_B0_ROUNDS  := round1
ECO_B0_PERIOD  := 1017.25
ECO_B0_SDC     := constraints/helm_slice/func.sdc

# Every Vt, since a round may swap a cell to SLVT
eco_libs = $(foreach vt,RVT LVT SLVT,\
  $(LAYOUT_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LAYOUT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LAYOUT_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LAYOUT_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LAYOUT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(LAYOUT_LIBS_helm_slice)
ECO_B0_SLOW_LIBS    := $(call eco_libs,SS)
ECO_B0_FAST_LIBS    := $(call eco_libs,FF)
ECO_B0_TYPICAL_LIBS := $(call eco_libs,TT)
ECO_B0_LEFS := $(LAYOUT_LEFS) $(LAYOUT_ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(LAYOUT_LEFS_helm_slice)

ECO_B0_ENV := PLATFORM_DIR=$(LAYOUT_ASAP7) CORE_PERIOD_PS=$(ECO_B0_PERIOD)

# A0's routed netlist, the golden side of every round's proof
$(ECO_B0)/equiv/a0.v: $(ECO_B0_START)
	mkdir -p $(@D)
	PLACED_ODB=$(abspath $<) PLACED_NETLIST=$(abspath $@) \
	  $(LAYOUT_PNR) -exit -no_splash tools/placed_netlist.tcl > $(ECO_B0)/equiv/a0.log 2>&1

# One round: its script on the database before it, then its netlist proved
# equal to A0's register by register, scan included
define eco_b0_round
$(ECO_B0)/$(1).odb: $(2) eco/helm_slice_b0_$(1).tcl eco/helm_slice_b0_common.tcl \
    $(wildcard constraints/helm_slice/*.sdc) $(LAYOUT_EXTRACT)
	mkdir -p $$(@D)
	$(ECO_B0_ENV) ECO_SLOW_LIBS="$(ECO_B0_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_B0_FAST_LIBS)" \
	  ECO_DB=$$< ECO_SDC=$(ECO_B0_SDC) ECO_SPEF=$(ECO_B0)/$(1).spef ECO_REPORT=$(ECO_B0)/$(1).txt ECO_OUT=$$@ \
	  $(LAYOUT_PNR) -exit -no_splash -threads $(LAYOUT_CORES) eco/helm_slice_b0_$(1).tcl > $(ECO_B0)/$(1).log 2>&1 \
	  || (tail -20 $(ECO_B0)/$(1).log; exit 1)
	head -6 $(ECO_B0)/$(1).txt

$(ECO_B0)/equiv/$(1)/verdict.txt: $(ECO_B0)/$(1).odb $(ECO_B0)/equiv/a0.v
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	cp $(ECO_B0)/equiv/a0.v $$(@D)/in/a0.v
	PLACED_ODB=$$(abspath $$<) PLACED_NETLIST=$$(abspath $$(@D))/in/$(1).v \
	  $(LAYOUT_PNR) -exit -no_splash tools/placed_netlist.tcl > $$(@D)/netlist.log 2>&1
	{ echo "input_paths: ['in/a0.v', 'in/$(1).v']"; \
	  echo "verilog_design1_top: 'helm_slice'"; \
	  echo "verilog_design2_top: 'helm_slice'"; \
	  echo "liberty_files: $(call synth_yaml_list,$(ECO_B0_SLOW_LIBS))"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "clock: ['clk']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(SYNTH_EQCHECK_WALL_helm_slice)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) && { time eqcheck --config job.yaml; } > run.txt 2>&1; \
	  status=$$$$?; { echo "exit $$$$status"; grep -h 'Verdict' run.txt; grep -h '^real' run.txt; } | tee verdict.next; \
	  test $$$$status -eq 0 && mv verdict.next verdict.txt
endef

$(eval $(call eco_b0_round,round1,$(ECO_B0_START)))

# The last round is B0's database; the stock flow streams its GDS with every Vt's cells
$(ECO_B0_RESULTS)/6_final.odb: $(ECO_B0)/$(lastword $(ECO_B0_ROUNDS)).odb
	mkdir -p $(@D)
	cp $< $@

$(ECO_B0_RESULTS)/6_final.def: $(ECO_B0_RESULTS)/6_final.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYOUT_PNR) -exit -no_splash flow/common/write_def.tcl > $(ECO_B0)/write_def.log 2>&1

$(ECO_B0_RESULTS)/6_final.gds: $(ECO_B0_RESULTS)/6_final.def
	mkdir -p $(ECO_B0)/logs/asap7/helm_slice/base
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/helm_slice/config.mk \
	  WORK_HOME=$(abspath $(ECO_B0)) OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_CORES) \
	  ASAP7_USE_VT="RVT LVT SLVT" do-gds > $(ECO_B0)/gds.log 2>&1 || (tail -20 $(ECO_B0)/gds.log; exit 1)

# Files for sign-off
$(ECO_B0)/final.def: $(ECO_B0_RESULTS)/6_final.gds
	cp $(ECO_B0_RESULTS)/6_final.def $@
	cp $(ECO_B0_RESULTS)/6_final.gds $(ECO_B0)/final.gds

# Setup and hold at both corners at the B0 period
$(ECO_B0)/final_timing.txt: $(ECO_B0_RESULTS)/6_final.odb flow/common/final_timing.tcl $(LAYOUT_EXTRACT)
	$(ECO_B0_ENV) LAYOUT_SLOW_LIBS="$(ECO_B0_SLOW_LIBS)" LAYOUT_FAST_LIBS="$(ECO_B0_FAST_LIBS)" \
	  LAYOUT_DB=$< LAYOUT_SDC=$(ECO_B0_SDC) LAYOUT_REPORT=$@ \
	  $(LAYOUT_PNR) -exit -no_splash flow/common/final_timing.tcl > $(ECO_B0)/final_timing.log 2>&1 \
	  || (tail -20 $(ECO_B0)/final_timing.log; exit 1)
	head -2 $@

# Views for the top at the B0 period, one corner a session
$(ECO_B0)/views/helm_slice_%.lib: $(ECO_B0_RESULTS)/6_final.odb $(wildcard constraints/helm_slice/*.sdc) \
    flow/common/abstract.tcl $(LAYOUT_EXTRACT)
	mkdir -p $(@D)
	$(ECO_B0_ENV) PORT_DRIVERS=0 \
	  LAYOUT_LIBS="$(if $(filter slow,$*),$(ECO_B0_SLOW_LIBS),$(if $(filter typical,$*),$(ECO_B0_TYPICAL_LIBS),$(ECO_B0_FAST_LIBS)))" \
	  LAYOUT_DB=$< LAYOUT_SDC=$(ECO_B0_SDC) LAYOUT_VIEWS=$(@D) LAYOUT_CORNER=$* \
	  $(LAYOUT_PNR) -exit -no_splash flow/common/abstract.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)

$(ECO_B0)/views/helm_slice.lef: $(ECO_B0)/views/helm_slice_slow.lib

$(ECO_B0)/helm_slice_b0_route.png: $(ECO_B0)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(ECO_B0_LEFS)" LAYOUT_DEF=$< LAYOUT_PNG=$@ \
	  $(LAYOUT_VIEWER) -exit -no_splash flow/common/picture.tcl > $(ECO_B0)/picture.log 2>&1

.PHONY: eco-helm_slice-b0 eco-helm_slice-b0-views eco-helm_slice-b0-equiv
eco-helm_slice-b0: $(ECO_B0)/final.def $(ECO_B0)/final_timing.txt $(ECO_B0)/helm_slice_b0_route.png eco-helm_slice-b0-equiv
eco-helm_slice-b0-equiv: $(foreach round,$(ECO_B0_ROUNDS),$(ECO_B0)/equiv/$(round)/verdict.txt)
eco-helm_slice-b0-views: $(foreach corner,slow typical fast,$(ECO_B0)/views/helm_slice_$(corner).lib)

# B0 of the top: A0's routed top meets the B0 period against the slice's B0
# views with no round of its own. Its B0 layout is A0's database, streamed
# again by the stock flow with the B0 slice's GDS in place of A0's.
ECO_TOP_B0         := $(BUILD)/eco/helm_cfg_b0
ECO_TOP_B0_RESULTS := $(ECO_TOP_B0)/results/asap7/helm_cfg/base

$(ECO_TOP_B0_RESULTS)/6_final.def: $(call layout_results,helm_cfg)/6_final.odb
	mkdir -p $(@D)
	cp $(call layout_results,helm_cfg)/6_final.odb $(call layout_results,helm_cfg)/6_final.def $(@D)/

$(ECO_TOP_B0_RESULTS)/6_final.gds: $(ECO_TOP_B0_RESULTS)/6_final.def $(ECO_B0)/final.def
	mkdir -p $(ECO_TOP_B0)/logs/asap7/helm_cfg/base
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/helm_cfg/config.mk \
	  WORK_HOME=$(abspath $(ECO_TOP_B0)) OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_CORES) \
	  SLICE_VIEWS=$(abspath $(ECO_B0)/views) SLICE_GDS=$(abspath $(ECO_B0)/final.gds) do-gds > $(ECO_TOP_B0)/gds.log 2>&1 || (tail -20 $(ECO_TOP_B0)/gds.log; exit 1)

$(ECO_TOP_B0)/final.def: $(ECO_TOP_B0_RESULTS)/6_final.gds
	cmp $(ECO_TOP_B0_RESULTS)/6_final.def $(call layout_results,helm_cfg)/6_final.def
	cp $(ECO_TOP_B0_RESULTS)/6_final.def $@
	cp $(ECO_TOP_B0_RESULTS)/6_final.gds $(ECO_TOP_B0)/final.gds

.PHONY: eco-helm_cfg-b0
eco-helm_cfg-b0: $(ECO_TOP_B0)/final.def
