# Layout through placement: the stock flow on laypnr, pictures from openroad

LAYOUT_BUILD  ?= $(BUILD)/layout
LAYOUT_PNR    ?= /usr/local/bin/laypnr
LAYOUT_VIEWER ?= openroad
LAYOUT_CORES  ?= 8
LAYOUT_ASAP7  := $(FLOW_HOME)/platforms/asap7
LAYOUT_NLDM   := $(LAYOUT_ASAP7)/lib/NLDM

# Slow RVT and LVT views, macros last, for the quick netlist and the checks
LAYOUT_SLOW_LIBS := $(foreach vt,RVT LVT,\
  $(LAYOUT_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LAYOUT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LAYOUT_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LAYOUT_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LAYOUT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
LAYOUT_FAST_LIBS := $(foreach vt,RVT LVT,\
  $(LAYOUT_NLDM)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LAYOUT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LAYOUT_NLDM)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LAYOUT_NLDM)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LAYOUT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
LAYOUT_TYPICAL_LIBS := $(foreach vt,RVT LVT,\
  $(LAYOUT_NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LAYOUT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LAYOUT_NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LAYOUT_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LAYOUT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
LAYOUT_LEFS := $(LAYOUT_ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(LAYOUT_ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LAYOUT_ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Netlists: synthesis's when it exists, else a quick one of our own
layout_netlist = $(or $(LAYOUT_NETLIST_$(1)),$(if $(wildcard $(BUILD)/synth/$(1)/$(1).v),$(BUILD)/synth/$(1)/$(1).v,$(LAYOUT_BUILD)/$(1)/quick/$(1).v))
layout_sdc     = $(or $(LAYOUT_SDC_$(1)),constraints/$(1)/func.sdc)
layout_results = $(LAYOUT_BUILD)/$(1)/results/asap7/$(1)/base
layout_reports = $(LAYOUT_BUILD)/$(1)/reports/asap7/$(1)/base

# One stock-flow step list per call; the results' own dates decide what reruns
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(LAYOUT_BUILD)/$(1)) \
  OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(call layout_netlist,$(1))) \
  SDC_FILE=$(abspath $(call layout_sdc,$(1))) LEVEL_SDC_FILE=$(abspath $(call layout_sdc,$(1))) \
  LAYOUT_HOLD_TCL=$(CURDIR)/tools/layout_hold.tcl $(LAYOUT_HOOKS_$(1))

LAYOUT_SLICE_RTL := rtl/helm_slice.v rtl/helm_sram_64x256.v rtl/helm_clock_gate.v

$(LAYOUT_BUILD)/helm_slice/quick/helm_slice.v: $(LAYOUT_SLICE_RTL) rtl/helm_config.vh
	mkdir -p $(@D)
	gatesyn --top helm_slice $(addprefix --lib ,$(LAYOUT_SLOW_LIBS) $(LAYOUT_NLDM)/fakeram7_64x256.lib) \
	  --same-polarity --threads $(LAYOUT_CORES) --dont-use 'DFFHQx4*' \
	  $(if $(wildcard $(call layout_sdc,helm_slice)),--sdc $(call layout_sdc,helm_slice)) \
	  -I rtl -o $@ $(LAYOUT_SLICE_RTL) > $(@D)/gatesyn.log 2>&1 || (tail -20 $(@D)/gatesyn.log; exit 1)

# The top's quick netlist takes the placed slice as a cell
LAYOUT_SLICE_VIEWS := $(LAYOUT_BUILD)/helm_slice/views
LAYOUT_TOP_RTL := $(filter-out rtl/helm_slice.v rtl/helm_sram_64x256.v,$(wildcard rtl/*.v))

$(LAYOUT_BUILD)/helm_cfg/quick/helm_cfg.v: $(LAYOUT_TOP_RTL) rtl/helm_config.vh $(LAYOUT_SLICE_VIEWS)/helm_slice_slow.lib
	mkdir -p $(@D)
	gatesyn --top helm_cfg $(addprefix --lib ,$(LAYOUT_SLOW_LIBS) $(LAYOUT_NLDM)/fakeram_256x128.lib \
	    $(LAYOUT_NLDM)/fakeram_256x64.lib $(LAYOUT_SLICE_VIEWS)/helm_slice_slow.lib) \
	  --same-polarity --threads $(LAYOUT_CORES) --dont-use 'DFFHQx4*' \
	  $(if $(wildcard $(call layout_sdc,helm_cfg)),--sdc $(call layout_sdc,helm_cfg) --sdc-dir /opt/signoff) \
	  -I rtl -o $@ $(LAYOUT_TOP_RTL) > $(@D)/gatesyn.log 2>&1 || (tail -20 $(@D)/gatesyn.log; exit 1)

# Scripts of the stages after the floorplan, which must not rerun it
LAYOUT_LATE_SCRIPTS := %place_post.tcl %repair_post.tcl %/global_place_skip_io_post.tcl %/hop.tcl %/hop_check.tcl \
  %/repeaters.tcl %/global_route_pre.tcl %/cts_pre.tcl %/cts_post.tcl %/clock_groups.tcl %/final_report_pre.tcl \
  %/global_route_post.tcl

define layout_level
$(call layout_results,$(1))/1_2_yosys.v: $(call layout_netlist,$(1))
	mkdir -p $$(@D)
	cp $$< $$@

# The SDC sources its neighbours, so the flow gets a line that sources it in place
$(call layout_results,$(1))/1_2_yosys.sdc: $(call layout_sdc,$(1)) $(wildcard constraints/$(1)/*.sdc)
	mkdir -p $$(@D)
	echo "source $$(abspath $$<)" > $$@

$(call layout_results,$(1))/1_synth.odb: $(call layout_results,$(1))/1_2_yosys.v $(call layout_results,$(1))/1_2_yosys.sdc \
    $(LAYOUT_VIEWS_$(1))
	$(call layout_flow,$(1)) do-1_synth

$(call layout_results,$(1))/2_floorplan.odb: $(call layout_results,$(1))/1_synth.odb flow/$(1)/config.mk \
    $(filter-out $(LAYOUT_LATE_SCRIPTS),$(wildcard flow/$(1)/*.tcl)) flow/$(1)/pin_order.cfg \
    flow/common/scan_swap.tcl flow/common/tapcell.tcl flow/common/pins.tcl
	$(call layout_flow,$(1)) do-floorplan

$(call layout_results,$(1))/3_6_place_repair_timing.odb: $(call layout_results,$(1))/2_floorplan.odb \
    $(wildcard flow/$(1)/*place*_post.tcl flow/$(1)/hop.tcl \
      flow/$(1)/repeaters.tcl flow/common/*place*_post.tcl) \
    flow/common/scan_stitch.tcl flow/common/spare_cells.tcl flow/common/slack.tcl $(if $(LAYOUT_HOOKS_$(1)),tools/layout_ports.tcl) \
    $(if $(filter helm_cfg,$(1)),tools/layout_buses.tcl)
	$(call layout_flow,$(1)) do-place do-3_6_place_repair_timing
	cp $(call layout_results,$(1))/scan_chains.txt $(LAYOUT_BUILD)/$(1)/$(1).placed_scan_chains
	cp $(call layout_results,$(1))/scan_chains.txt $(LAYOUT_BUILD)/$(1)/$(1).scan_chains

$(LAYOUT_BUILD)/$(1)/$(1)_place.def: $(call layout_results,$(1))/3_6_place_repair_timing.odb
	LAYOUT_DB=$$< LAYOUT_DEF=$$@ \
	  $(LAYOUT_PNR) -exit -no_splash flow/common/write_def.tcl > $(LAYOUT_BUILD)/$(1)/write_def.log 2>&1

$(LAYOUT_BUILD)/$(1)/$(1)_place.png: $(LAYOUT_BUILD)/$(1)/$(1)_place.def
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS) $(LAYOUT_LEFS_$(1))" \
	  LAYOUT_DEF=$$< LAYOUT_PNG=$$@ \
	  $(LAYOUT_VIEWER) -exit -no_splash flow/common/picture.tcl > $(LAYOUT_BUILD)/$(1)/picture.log 2>&1

# Clock tree from the repaired placement, which the stock flow would skip
$(call layout_results,$(1))/4_cts.odb: $(call layout_results,$(1))/3_6_place_repair_timing.odb \
    flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/input_hold.tcl flow/common/scan_reorder.tcl \
    $(wildcard flow/$(1)/cts_*.tcl flow/$(1)/clock_groups.tcl) \
    $(if $(filter helm_cfg,$(1)),tools/layout_cts.tcl) tools/layout_hold.tcl
	cp $$< $(call layout_results,$(1))/3_place.odb
	$(call layout_flow,$(1)) do-cts
	cp $(call layout_results,$(1))/scan_chains.txt $(LAYOUT_BUILD)/$(1)/$(1).scan_chains

$(call layout_results,$(1))/5_1_grt.odb: $(call layout_results,$(1))/4_cts.odb $(wildcard flow/$(1)/global_route_*.tcl) tools/layout_hold.tcl \
    $(if $(filter helm_cfg,$(1)),tools/layout_grt.tcl)
	$(call layout_flow,$(1)) do-5_1_grt

LAYOUT_EXTRACT := flow/common/routed_wires.tcl flow/common/extract.tcl

$(call layout_results,$(1))/5_route.odb: $(call layout_results,$(1))/5_1_grt.odb flow/common/detail_route_post.tcl flow/common/input_hold.tcl flow/common/hold_recover.tcl $(LAYOUT_EXTRACT) \
    tools/layout_hold.tcl tools/layout_ports.tcl
	$(call layout_flow,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(call layout_results,$(1))/6_final.odb: $(call layout_results,$(1))/5_route.odb $(wildcard flow/$(1)/final_report_pre.tcl)
	$(call layout_flow,$(1)) do-finish do-gds

# Files for sign-off
$(LAYOUT_BUILD)/$(1)/final.def: $(call layout_results,$(1))/6_final.odb
	cp $(call layout_results,$(1))/6_final.def $$@
	cp $(call layout_results,$(1))/6_final.gds $(LAYOUT_BUILD)/$(1)/final.gds

# Views of the level as far as it has come, one corner a session: the routed
# level with its extracted wires, else the repaired placement
$(LAYOUT_BUILD)/$(1)/views/$(1)_%.lib: $(or $(wildcard $(call layout_results,$(1))/6_final.odb),$(call layout_results,$(1))/3_6_place_repair_timing.odb) \
    $(call layout_sdc,$(1)) flow/common/abstract.tcl $(LAYOUT_EXTRACT)
	mkdir -p $$(@D)
	LAYOUT_LIBS="$$(if $$(filter slow,$$*),$(LAYOUT_SLOW_LIBS),$$(if $$(filter typical,$$*),$(LAYOUT_TYPICAL_LIBS),$(LAYOUT_FAST_LIBS))) $(LAYOUT_LIBS_$(1))" \
	  LAYOUT_DB=$$< LAYOUT_SDC=$(call layout_sdc,$(1)) LAYOUT_VIEWS=$$(@D) LAYOUT_CORNER=$$* \
	  PLATFORM_DIR=$(LAYOUT_ASAP7) PORT_DRIVERS=0 \
	  $(LAYOUT_PNR) -exit -no_splash flow/common/abstract.tcl > $$(@D)/$$*.log 2>&1 || (tail -20 $$(@D)/$$*.log; exit 1)

$(LAYOUT_BUILD)/$(1)/views/$(1).lef: $(LAYOUT_BUILD)/$(1)/views/$(1)_slow.lib

# Setup and hold of the routed level at both corners
$(LAYOUT_BUILD)/$(1)/final_timing.txt: $(call layout_results,$(1))/6_final.odb flow/common/final_timing.tcl $(LAYOUT_EXTRACT)
	LAYOUT_SLOW_LIBS="$(LAYOUT_SLOW_LIBS) $(LAYOUT_LIBS_$(1))" \
	  LAYOUT_FAST_LIBS="$(LAYOUT_FAST_LIBS) $(or $(LAYOUT_FAST_LIBS_$(1)),$(LAYOUT_LIBS_$(1)))" \
	  LAYOUT_DB=$$< LAYOUT_SDC=$(call layout_sdc,$(1)) LAYOUT_REPORT=$$@ PLATFORM_DIR=$(LAYOUT_ASAP7) \
	  $(LAYOUT_PNR) -exit -no_splash flow/common/final_timing.tcl > $(LAYOUT_BUILD)/$(1)/final_timing.log 2>&1 \
	  || (tail -20 $(LAYOUT_BUILD)/$(1)/final_timing.log; exit 1)
	head -2 $$@

$(LAYOUT_BUILD)/$(1)/$(1)_route.png: $(LAYOUT_BUILD)/$(1)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS) $(LAYOUT_LEFS_$(1))" \
	  LAYOUT_DEF=$$< LAYOUT_PNG=$$@ \
	  $(LAYOUT_VIEWER) -exit -no_splash flow/common/picture.tcl > $(LAYOUT_BUILD)/$(1)/picture_route.log 2>&1

.PHONY: layout-$(1)-floorplan layout-$(1)-place layout-$(1)-check layout-$(1)-picture layout-$(1)-views
.PHONY: layout-$(1)-cts layout-$(1)-grt layout-$(1)-route layout-$(1)-final
layout-$(1)-views: $(LAYOUT_BUILD)/$(1)/views/$(1)_slow.lib $(LAYOUT_BUILD)/$(1)/views/$(1)_fast.lib $(LAYOUT_BUILD)/$(1)/views/$(1)_typical.lib
layout-$(1)-cts: $(call layout_results,$(1))/4_cts.odb
layout-$(1)-grt: $(call layout_results,$(1))/5_1_grt.odb
layout-$(1)-route: $(call layout_results,$(1))/5_route.odb
layout-$(1)-final: $(LAYOUT_BUILD)/$(1)/final.def $(LAYOUT_BUILD)/$(1)/$(1)_route.png $(LAYOUT_BUILD)/$(1)/final_timing.txt
layout-$(1)-floorplan: $(call layout_results,$(1))/2_floorplan.odb
layout-$(1)-place: $(call layout_results,$(1))/3_6_place_repair_timing.odb
layout-$(1)-picture: $(LAYOUT_BUILD)/$(1)/$(1)_place.png
layout-$(1)-check: $(call layout_results,$(1))/3_6_place_repair_timing.odb
	LAYOUT_LIBS="$(LAYOUT_SLOW_LIBS) $(LAYOUT_LIBS_$(1))" \
	  LAYOUT_SDC=$(call layout_sdc,$(1)) \
	  LAYOUT_REPORTS=$(call layout_reports,$(1)) \
	  LAYOUT_CHAINS=$(LAYOUT_BUILD)/$(1)/$(1).placed_scan_chains \
	  LAYOUT_LEVEL=$(1) LAYOUT_DB=$$< \
	  $(LAYOUT_PNR) -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT_BUILD)/$(1)/check.log; \
	  exit $$$${PIPESTATUS[0]}
endef

LAYOUT_LIBS_helm_slice := $(LAYOUT_NLDM)/fakeram7_64x256.lib
LAYOUT_LEFS_helm_slice := $(LAYOUT_ASAP7)/lef/fakeram7_64x256.lef

# The top is laid out against the slice's hand-off views (make views-helm_slice_a0)
LAYOUT_SLICE_HANDOFF := $(BUILD)/views/helm_slice_a0
LAYOUT_VIEWS_helm_cfg := $(LAYOUT_SLICE_HANDOFF)/helm_slice.lef $(LAYOUT_SLICE_HANDOFF)/helm_slice_slow.lib \
  $(LAYOUT_SLICE_HANDOFF)/helm_slice_fast.lib
LAYOUT_LIBS_helm_cfg := $(LAYOUT_NLDM)/fakeram_256x128.lib $(LAYOUT_NLDM)/fakeram_256x64.lib \
  $(LAYOUT_SLICE_HANDOFF)/helm_slice_slow.lib
LAYOUT_FAST_LIBS_helm_cfg := $(LAYOUT_NLDM)/fakeram_256x128.lib $(LAYOUT_NLDM)/fakeram_256x64.lib \
  $(LAYOUT_SLICE_HANDOFF)/helm_slice_fast.lib
LAYOUT_LEFS_helm_cfg := $(LAYOUT_ASAP7)/lef/fakeram_256x128.lef $(LAYOUT_ASAP7)/lef/fakeram_256x64.lef \
  $(LAYOUT_SLICE_HANDOFF)/helm_slice.lef

# Ports keep their buffers, and the top's buses over the slices keep to M6 and
# M7, in every placement step; the slice keeps its port buffers in the repair
# after routing too, and the top in every step after placement. The top's clock tree step gets the layout tool's own
# settings first (tools/layout_cts.tcl), then the level's script.
LAYOUT_HOOKS_helm_slice := PRE_GLOBAL_PLACE_TCL=$(CURDIR)/tools/layout_ports.tcl \
  PRE_DETAIL_ROUTE_TCL=$(CURDIR)/tools/layout_ports.tcl
LAYOUT_HOOKS_helm_cfg := $(foreach step,GLOBAL_PLACE RESIZE REPAIR_TIMING_POST_PLACE,PRE_$(step)_TCL=$(CURDIR)/tools/layout_buses.tcl) \
  PRE_CTS_TCL=$(CURDIR)/tools/layout_cts.tcl PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/layout_grt.tcl \
  PRE_DETAIL_ROUTE_TCL=$(CURDIR)/tools/layout_ports.tcl

$(eval $(call layout_level,helm_slice))
$(eval $(call layout_level,helm_cfg))

# Issue hop and slack of the placed top at A0 and B0
LAYOUT_PERIODS := 1058.2 1017.25

.PHONY: layout-helm_cfg-hop
layout-helm_cfg-hop: $(call layout_results,helm_cfg)/3_6_place_repair_timing.odb
	for period in $(LAYOUT_PERIODS); do \
	  CORE_PERIOD_PS=$$period LAYOUT_STAGE=place_$$period LAYOUT_PARASITICS=placement \
	  LAYOUT_LIBS="$(LAYOUT_SLOW_LIBS) $(LAYOUT_LIBS_helm_cfg)" LAYOUT_DB=$< \
	  LAYOUT_SDC=$(call layout_sdc,helm_cfg) REPORTS_DIR=$(call layout_reports,helm_cfg) PLATFORM_DIR=$(LAYOUT_ASAP7) \
	  $(LAYOUT_PNR) -exit -no_splash flow/helm_cfg/hop_check.tcl > $(LAYOUT_BUILD)/helm_cfg/hop_$$period.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/helm_cfg/hop_$$period.log; exit 1; }; \
	  head -5 $(call layout_reports,helm_cfg)/issue_hop_place_$$period.txt; \
	  cat $(call layout_reports,helm_cfg)/slack_place_$$period.txt; \
	done

.PHONY: place layout-ci
place: layout-helm_slice-place layout-helm_cfg-place
layout-ci: layout-helm_slice-check
