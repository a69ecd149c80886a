# The project's own checks beside sign-off
# Every target is phony and fails when a database is missing. A layout database
# as a prerequisite would let make rerun the layout flow from here.

CHECKS_BUILD   ?= $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_MEMORY_KB ?= 16000000

# Typical views of every Vt give the simulation models
CHECKS_MODEL_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(LAYOUT_NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LAYOUT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LAYOUT_NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LAYOUT_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LAYOUT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
CHECKS_MACRO_MODELS := tb/models/fakeram7_64x256.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
CHECKS_MACROS := fakeram7_64x256 fakeram_256x128 fakeram_256x64
CHECKS_SRAM_LIBS := $(addprefix $(LAYOUT_NLDM)/,$(addsuffix .lib,$(CHECKS_MACROS)))

# The newest stage of a level that is not older than its placement, from a list
# of stages. It is called inside the rules below, which eval expands once more.
checks_results = $(or $(CHECKS_RESULTS_$(1)),$(call layout_results,$(1)))

# The top times the slice through the views written for the hand-off, at each stepping
CHECKS_SLICE_VIEWS    := $(BUILD)/views/helm_slice_a0
CHECKS_SLICE_VIEWS_B0 := $(BUILD)/views/helm_slice_b0
checks_database = for stage in $(2); do file=$(call checks_results,$(1))/$$$$stage.odb; \
  if [ -f $$$$file ] && ! [ $$$$file -ot $(call layout_results,$(1))/3_6_place_repair_timing.odb ]; then echo $$$$file; break; fi; done

# Scan shift simulation
CHECKS_SCAN_HOLDS_helm_slice := scan_en=1 rst_n=1
CHECKS_SCAN_HOLDS_helm_cfg   := scan_en=1 test_mode=1 rst_n=1 apb_rst_n=1
CHECKS_SCAN_CLOCKS_helm_slice := clk
CHECKS_SCAN_CLOCKS_helm_cfg   := clk apb_clk
CHECKS_SCAN_BLOCKS_helm_cfg   := helm_slice

# Chain 4q+c of the top is chain c of slice q
CHECKS_SCAN_THROUGH_helm_cfg := $(addprefix --through ,$(join 0= 1= 2= 3= 4= 5= 6= 7= 8= 9= 10= 11= 12= 13= 14= 15=,\
  $(foreach slice,0 1 2 3,$(foreach chain,0 1 2 3,$(LAYOUT_BUILD)/helm_slice/helm_slice.scan_chains:$(chain)))))

define checks_scan
.PHONY: checks-scan-$(1)
checks-scan-$(1):
	rm -rf $(CHECKS_BUILD)/scan/$(1)
	mkdir -p $(CHECKS_BUILD)/scan/$(1)
	for entry in $(foreach level,$(1) $(CHECKS_SCAN_BLOCKS_$(1)),$(level)=$(call checks_results,$(level))/6_final.odb); do \
	  level=$$$${entry%%=*}; database=$$$${entry#*=}; \
	  test -f $$$$database || { echo "FAIL scan_shift: no routed database $$$$database"; exit 1; }; \
	  PLACED_ODB=$$$$(realpath $$$$database) PLACED_NETLIST=$$(abspath $(CHECKS_BUILD)/scan/$(1))/$$$$level.v \
	    $(LAYOUT_PNR) -exit -no_splash tools/placed_netlist.tcl > $(CHECKS_BUILD)/scan/$(1)/$$$$level.log 2>&1 \
	    || { tail -5 $(CHECKS_BUILD)/scan/$(1)/$$$$level.log; exit 1; }; \
	done
	python3 scripts/liberty_models.py $(addprefix --liberty ,$(CHECKS_MODEL_LIBS)) $(addprefix --skip ,$(CHECKS_MACROS)) \
	  $(foreach level,$(1) $(CHECKS_SCAN_BLOCKS_$(1)),--netlist $(CHECKS_BUILD)/scan/$(1)/$(level).v) \
	  --out $(CHECKS_BUILD)/scan/$(1)/cells.v
	python3 scripts/scan_shift.py bench --top $(1) --netlist $(CHECKS_BUILD)/scan/$(1)/$(1).v \
	  --chains $(LAYOUT_BUILD)/$(1)/$(1).scan_chains $(CHECKS_SCAN_THROUGH_$(1)) \
	  $(addprefix --clock ,$(CHECKS_SCAN_CLOCKS_$(1))) $(addprefix --hold ,$(CHECKS_SCAN_HOLDS_$(1))) \
	  --out $(CHECKS_BUILD)/scan/$(1)
	cd $(CHECKS_BUILD)/scan/$(1) && ulimit -v $(CHECKS_MEMORY_KB) && \
	  verilator --binary --timing -j $(CHECKS_THREADS) --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique -Mdir obj cells.v $(abspath $(CHECKS_MACRO_MODELS)) \
	    $(foreach level,$(CHECKS_SCAN_BLOCKS_$(1)) $(1),$(level).v) scan_tb.sv > build.log 2>&1 \
	  || { tail -20 build.log; exit 1; }
	cd $(CHECKS_BUILD)/scan/$(1) && ulimit -v $(CHECKS_MEMORY_KB) && \
	  timeout 900 obj/Vscan_tb +verilator+rand+reset+2 > sim.log 2>&1; echo "simulation exit $$$$?" >> sim.log
	python3 scripts/scan_shift.py judge --plan $(CHECKS_BUILD)/scan/$(1)/plan.json --log $(CHECKS_BUILD)/scan/$(1)/sim.log \
	  | tee $(CHECKS_BUILD)/scan/$(1)/verdict.txt; exit $$$${PIPESTATUS[0]}
endef

$(foreach level,$(LEVELS),$(eval $(call checks_scan,$(level))))

# Reset from power-up X on the RTL and on the synthesized netlists
CHECKS_RESET_BENCH := tests/cases/reset_x_tb.sv
CHECKS_RESET_NETLISTS := $(foreach level,$(LEVELS),$(SYNTH_BUILD)/$(level)/$(level).v)

.PHONY: checks-reset-rtl checks-reset-netlist
checks-reset-rtl:
	rm -rf $(CHECKS_BUILD)/reset/rtl
	mkdir -p $(CHECKS_BUILD)/reset/rtl
	cd $(CHECKS_BUILD)/reset/rtl && ulimit -v $(CHECKS_MEMORY_KB) && \
	  poppy sim -I $(CURDIR)/rtl $(abspath $(call synth_sources,helm_cfg) $(CHECKS_MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.v) \
	    $(abspath $(CHECKS_RESET_BENCH)) --top reset_x_tb --seed 1 --threads $(CHECKS_THREADS) > sim.log 2>&1; \
	  status=$$?; tail -5 sim.log; test $$status -eq 0 && grep -qx 'RESET X PASS' sim.log

checks-reset-netlist:
	rm -rf $(CHECKS_BUILD)/reset/netlist
	mkdir -p $(CHECKS_BUILD)/reset/netlist
	for netlist in $(CHECKS_RESET_NETLISTS); do test -f $$netlist || { echo "FAIL reset: no $$netlist"; exit 1; }; done
	python3 scripts/liberty_models.py $(addprefix --liberty ,$(CHECKS_MODEL_LIBS)) $(addprefix --skip ,$(CHECKS_MACROS)) \
	  $(addprefix --netlist ,$(CHECKS_RESET_NETLISTS)) --out $(CHECKS_BUILD)/reset/netlist/cells.v
	cd $(CHECKS_BUILD)/reset/netlist && ulimit -v $(CHECKS_MEMORY_KB) && \
	  poppy sim cells.v $(abspath $(CHECKS_RESET_NETLISTS) $(CHECKS_MACRO_MODELS)) \
	    $(abspath $(CHECKS_RESET_BENCH)) --top reset_x_tb --seed 1 --threads $(CHECKS_THREADS) > sim.log 2>&1; \
	  status=$$?; tail -5 sim.log; test $$status -eq 0 && grep -qx 'RESET X PASS' sim.log

# Reset pipeline on the synthesized netlists of both levels, linked as one
# hierarchy: a synchronizer output reaches one ordinary flop, which alone feeds
# the flops that fan the reset out
CHECKS_RESET_SYNCHRONIZERS := *reset*stage2_n*

.PHONY: checks-reset-pipeline
checks-reset-pipeline:
	rm -rf $(CHECKS_BUILD)/reset/pipeline
	mkdir -p $(CHECKS_BUILD)/reset/pipeline
	for netlist in $(CHECKS_RESET_NETLISTS); do test -f $$netlist || { echo "FAIL reset_pipeline: no $$netlist"; exit 1; }; done
	CHECK_TOP=helm_cfg CHECK_SYNCHRONIZERS='$(CHECKS_RESET_SYNCHRONIZERS)' \
	  CHECK_LIBS="$(LAYOUT_SLOW_LIBS) $(CHECKS_SRAM_LIBS)" \
	  CHECK_NETLISTS="$(CHECKS_RESET_NETLISTS)" \
	  CHECK_REPORT=$(CHECKS_BUILD)/reset/pipeline/report.txt \
	  $(LAYOUT_PNR) -exit -no_splash tools/reset_pipeline.tcl > $(CHECKS_BUILD)/reset/pipeline/run.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/reset/pipeline/report.txt 2>/dev/null || tail -5 $(CHECKS_BUILD)/reset/pipeline/run.log; \
	  test $$status -eq 0 && grep -q '^PASS reset_pipeline' $(CHECKS_BUILD)/reset/pipeline/report.txt

# Event counter across the carries into each byte, from reset and from loaded
# values
CHECKS_COUNTER_SOURCES := rtl/helm_counter.v rtl/helm_clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v

.PHONY: checks-counter
checks-counter:
	rm -rf $(CHECKS_BUILD)/counter
	mkdir -p $(CHECKS_BUILD)/counter
	cd $(CHECKS_BUILD)/counter && ulimit -v $(CHECKS_MEMORY_KB) && \
	  timeout 600 poppy sim $(abspath $(or $(CHECKS_COUNTER_RTL),$(CHECKS_COUNTER_SOURCES)) tests/cases/counter_tb.sv) \
	    --top counter_tb --seed 1 --threads 2 > sim.log 2>&1; \
	  status=$$?; tail -2 sim.log; test $$status -eq 0 && grep -qx 'COUNTER PASS' sim.log

# SLVT share of the newest database of each level
CHECKS_SLVT_LIMIT_PCT := 35

define checks_slvt
.PHONY: checks-slvt-$(1)
checks-slvt-$(1):
	mkdir -p $(CHECKS_BUILD)/slvt
	database=$$$$($(call checks_database,$(1),6_final 5_route 4_cts 3_6_place_repair_timing)); \
	  test -n "$$$$database" || { echo "FAIL slvt_share: no database of $(1)"; exit 1; }; \
	  CHECK_DB=$$$$database CHECK_LIMIT_PCT=$(CHECKS_SLVT_LIMIT_PCT) CHECK_REPORT=$(CHECKS_BUILD)/slvt/$(1).txt \
	  $(LAYOUT_PNR) -exit -no_splash scripts/slvt_share.tcl > $(CHECKS_BUILD)/slvt/$(1).log 2>&1; \
	  status=$$$$?; grep -h 'slvt_share\|SLVT share' $(CHECKS_BUILD)/slvt/$(1).log; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call checks_slvt,$(level))))

# Slice utilization: the floorplan against its target, the placement as it came out
CHECKS_UTILIZATION_TARGET_PCT := 48
CHECKS_UTILIZATION_TOLERANCE_PCT := 1.0

.PHONY: checks-utilization
checks-utilization:
	mkdir -p $(CHECKS_BUILD)/utilization
	for stage in 2_floorplan 3_6_place_repair_timing 6_final; do \
	  database=$(call layout_results,helm_slice)/$$stage.odb; \
	  test -f $$database || { echo "FAIL utilization: no $$database"; exit 1; }; \
	  CHECK_DB=$$database CHECK_REPORT=$(CHECKS_BUILD)/utilization/$$stage.txt \
	  CHECK_TARGET_PCT=$$(test $$stage = 2_floorplan && echo $(CHECKS_UTILIZATION_TARGET_PCT)) \
	  CHECK_TOLERANCE_PCT=$(CHECKS_UTILIZATION_TOLERANCE_PCT) \
	  $(LAYOUT_PNR) -exit -no_splash scripts/utilization.tcl > $(CHECKS_BUILD)/utilization/$$stage.log 2>&1; \
	  status=$$?; grep -h 'utilization\|instances:' $(CHECKS_BUILD)/utilization/$$stage.log; test $$status -eq 0 || exit 1; \
	done
	database=$(call checks_results,helm_cfg)/6_final.odb; \
	  test -f $$database || { echo "FAIL utilization: no $$database"; exit 1; }; \
	  CHECK_DB=$$database CHECK_REPORT=$(CHECKS_BUILD)/utilization/helm_cfg_6_final.txt \
	  $(LAYOUT_PNR) -exit -no_splash scripts/utilization.tcl > $(CHECKS_BUILD)/utilization/helm_cfg_6_final.log 2>&1; \
	  status=$$?; grep -h 'utilization\|instances:' $(CHECKS_BUILD)/utilization/helm_cfg_6_final.log; test $$status -eq 0

# Clock arrival at port registers: A0's trees are held to B0's window, 5% of 1,017.25 ps
CHECKS_SKEW_WINDOWS_helm_slice := core_clk 50.9
CHECKS_SKEW_WINDOWS_helm_cfg   := core_clk 50.9 apb_clk 500
CHECKS_LEVEL_LIBS_helm_slice := $(LAYOUT_NLDM)/fakeram7_64x256.lib
CHECKS_LEVEL_LIBS_helm_cfg   := $(LAYOUT_NLDM)/fakeram_256x128.lib $(LAYOUT_NLDM)/fakeram_256x64.lib
CHECKS_VIEWS_helm_cfg = $(CHECKS_SLICE_VIEWS)/helm_slice_$(1).lib

define checks_skew
.PHONY: checks-skew-$(1)
checks-skew-$(1):
	mkdir -p $(CHECKS_BUILD)/skew
	database=$$$$($(call checks_database,$(1),6_final 4_cts)); \
	  test -n "$$$$database" || { echo "FAIL port_clock_skew: no clock tree database of $(1) as new as its placement"; exit 1; }; \
	  CHECK_DB=$$$$database CHECK_SDC=constraints/$(1)/func.sdc CHECK_WINDOWS="$(CHECKS_SKEW_WINDOWS_$(1))" \
	  CHECK_SLOW_LIBS="$(LAYOUT_SLOW_LIBS) $(CHECKS_LEVEL_LIBS_$(1)) $(call CHECKS_VIEWS_$(1),slow)" \
	  CHECK_FAST_LIBS="$(LAYOUT_FAST_LIBS) $(CHECKS_LEVEL_LIBS_$(1)) $(call CHECKS_VIEWS_$(1),fast)" \
	  CHECK_REPORT=$(CHECKS_BUILD)/skew/$(1).txt PLATFORM_DIR=$(LAYOUT_ASAP7) \
	  $(LAYOUT_PNR) -exit -no_splash -threads $(CHECKS_THREADS) scripts/port_clock_skew.tcl > $(CHECKS_BUILD)/skew/$(1).log 2>&1; \
	  status=$$$$?; grep -h '^database\|^core_clk\|^apb_clk\|port_clock_skew\|^     [+-]' $(CHECKS_BUILD)/skew/$(1).log; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call checks_skew,$(level))))

# Clock tree figures of a routed level, one corner a session
CHECKS_CORNER_LIBS_slow    = $(LAYOUT_SLOW_LIBS)
CHECKS_CORNER_LIBS_typical = $(LAYOUT_TYPICAL_LIBS)
CHECKS_CORNER_LIBS_fast    = $(LAYOUT_FAST_LIBS)

define checks_clock_tree
.PHONY: checks-clock-tree-$(1)
checks-clock-tree-$(1):
	mkdir -p $(CHECKS_BUILD)/clock_tree
	database=$$$$($(call checks_database,$(1),6_final)); \
	  test -n "$$$$database" || { echo "FAIL clock_tree: no routed database of $(1) as new as its placement"; exit 1; }; \
	  for corner in slow typical fast; do \
	    case $$$$corner in slow) libs="$$(CHECKS_CORNER_LIBS_slow)";; typical) libs="$$(CHECKS_CORNER_LIBS_typical)";; \
	      fast) libs="$$(CHECKS_CORNER_LIBS_fast)";; esac; \
	    CHECK_DB=$$$$database CHECK_SDC=constraints/$(1)/func.sdc CHECK_CORNER=$$$$corner \
	    CHECK_LIBS="$$$$libs $(CHECKS_LEVEL_LIBS_$(1)) $(if $(filter helm_cfg,$(1)),$(CHECKS_SLICE_VIEWS)/helm_slice_$$$$corner.lib)" \
	    CHECK_REPORT=$(CHECKS_BUILD)/clock_tree/$(1)_$$$$corner.txt PLATFORM_DIR=$(LAYOUT_ASAP7) \
	    $(LAYOUT_PNR) -exit -no_splash -threads $(CHECKS_THREADS) scripts/clock_tree.tcl \
	      > $(CHECKS_BUILD)/clock_tree/$(1)_$$$$corner.log 2>&1 \
	      || { tail -5 $(CHECKS_BUILD)/clock_tree/$(1)_$$$$corner.log; exit 1; }; \
	    grep -v '^database' $(CHECKS_BUILD)/clock_tree/$(1)_$$$$corner.txt; \
	  done
endef

$(foreach level,$(LEVELS),$(eval $(call checks_clock_tree,$(level))))

# Spacing of the nets under non-default rules on the routed top
define checks_ndr_spacing
.PHONY: checks-ndr-spacing
checks-ndr-spacing:
	mkdir -p $(CHECKS_BUILD)/ndr_spacing
	database=$$$$($(call checks_database,$(1),6_final)); \
	  test -n "$$$$database" || { echo "FAIL ndr_spacing: no routed database of $(1) as new as its placement"; exit 1; }; \
	  CHECK_DB=$$$$database CHECK_REPORT=$(CHECKS_BUILD)/ndr_spacing/$(1).txt \
	  $(LAYOUT_PNR) -exit -no_splash scripts/ndr_spacing.tcl > $(CHECKS_BUILD)/ndr_spacing/$(1).log 2>&1; \
	  status=$$$$?; grep -v '^database' $(CHECKS_BUILD)/ndr_spacing/$(1).txt 2>/dev/null \
	    || tail -5 $(CHECKS_BUILD)/ndr_spacing/$(1).log; grep -h 'ndr_spacing' $(CHECKS_BUILD)/ndr_spacing/$(1).log; exit $$$$status
endef

$(eval $(call checks_ndr_spacing,helm_cfg))

# Flat timing: each level's netlist and parasitics, the slice's read at every instance.
# checks-flat-timing wants routed levels; checks-flat-timing-placed times the
# placements with estimated wires and ideal clocks, to try the scripts.
CHECKS_FLAT_SLICES := u_slice0 u_slice1 u_slice2 u_slice3

define checks_flat
.PHONY: checks-flat-timing$(1)
checks-flat-timing$(1):
	rm -rf $(CHECKS_BUILD)/flat$(1)
	mkdir -p $(CHECKS_BUILD)/flat$(1)
	for level in $(LEVELS); do \
	  database=$$$$($(call checks_database,$$$$level,$(2))); \
	  test -n "$$$$database" || { echo "FAIL flat_timing: no $(2) database of $$$$level as new as its placement"; exit 1; }; \
	  libs="$(LAYOUT_SLOW_LIBS) $(CHECKS_SRAM_LIBS)"; \
	  CHECK_DB=$$$$database CHECK_LIBS="$$$$libs" PLATFORM_DIR=$(LAYOUT_ASAP7) LAYOUT_LIBS=$(LAYOUT_SLICE_VIEWS)/helm_slice_slow.lib \
	  CHECK_NETLIST=$(CHECKS_BUILD)/flat$(1)/$$$$level.v CHECK_SPEF=$(CHECKS_BUILD)/flat$(1)/$$$$level.spef \
	  $(LAYOUT_PNR) -exit -no_splash -threads $(CHECKS_THREADS) scripts/level_parasitics.tcl \
	    > $(CHECKS_BUILD)/flat$(1)/$$$$level.log 2>&1 || { tail -5 $(CHECKS_BUILD)/flat$(1)/$$$$level.log; exit 1; }; \
	  grep -h 'level_parasitics' $(CHECKS_BUILD)/flat$(1)/$$$$level.log; \
	done
	failed=0; for mode in func shift; do \
	  CHECK_TOP=helm_cfg CHECK_TOP_NETLIST=$(CHECKS_BUILD)/flat$(1)/helm_cfg.v CHECK_TOP_SPEF=$(CHECKS_BUILD)/flat$(1)/helm_cfg.spef \
	  CHECK_BLOCK_NETLIST=$(CHECKS_BUILD)/flat$(1)/helm_slice.v CHECK_BLOCK_SPEF=$(CHECKS_BUILD)/flat$(1)/helm_slice.spef \
	  CHECK_BLOCK_PATHS="$(CHECKS_FLAT_SLICES)" CHECK_MODE=$$$$mode CHECK_SDC=constraints/helm_cfg/$$$$mode.sdc \
	  CHECK_SLOW_LIBS="$(LAYOUT_SLOW_LIBS) $(CHECKS_SRAM_LIBS)" CHECK_FAST_LIBS="$(LAYOUT_FAST_LIBS) $(CHECKS_SRAM_LIBS)" \
	  CHECK_REPORT=$(CHECKS_BUILD)/flat$(1)/$$$$mode.txt CHECK_REQUIRE=$(3) \
	  $(LAYOUT_PNR) -exit -no_splash -threads $(CHECKS_THREADS) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat$(1)/$$$$mode.log 2>&1 \
	  || failed=1; grep -h '^func\|^shift\|flat_timing\|^note' $(CHECKS_BUILD)/flat$(1)/$$$$mode.log; \
	done; exit $$$$failed
endef

$(eval $(call checks_flat,,6_final,extracted))
$(eval $(call checks_flat,-placed,3_6_place_repair_timing,any))

# Flat timing at B0: the slice after its ECO rounds in every placement, the top
# as routed for A0, the SDC at the B0 period
CHECKS_B0_DATABASES := helm_slice=$(BUILD)/eco/helm_slice_b0/results/asap7/helm_slice/base/6_final.odb \
  helm_cfg=$(call checks_results,helm_cfg)/6_final.odb

.PHONY: checks-flat-timing-b0
checks-flat-timing-b0:
	rm -rf $(CHECKS_BUILD)/flat-b0
	mkdir -p $(CHECKS_BUILD)/flat-b0
	for entry in $(CHECKS_B0_DATABASES); do \
	  level=$${entry%%=*}; database=$${entry#*=}; \
	  test -f $$database || { echo "FAIL flat_timing: no $$database"; exit 1; }; \
	  CHECK_DB=$$database CHECK_LIBS="$(LAYOUT_SLOW_LIBS) $(CHECKS_SRAM_LIBS)" PLATFORM_DIR=$(LAYOUT_ASAP7) \
	  LAYOUT_LIBS=$(LAYOUT_SLICE_VIEWS)/helm_slice_slow.lib \
	  CHECK_NETLIST=$(CHECKS_BUILD)/flat-b0/$$level.v CHECK_SPEF=$(CHECKS_BUILD)/flat-b0/$$level.spef \
	  $(LAYOUT_PNR) -exit -no_splash -threads $(CHECKS_THREADS) scripts/level_parasitics.tcl \
	    > $(CHECKS_BUILD)/flat-b0/$$level.log 2>&1 || { tail -5 $(CHECKS_BUILD)/flat-b0/$$level.log; exit 1; }; \
	  grep -h 'level_parasitics' $(CHECKS_BUILD)/flat-b0/$$level.log; \
	done
	failed=0; for mode in func shift; do \
	  CORE_PERIOD_PS=1017.25 \
	  CHECK_TOP=helm_cfg CHECK_TOP_NETLIST=$(CHECKS_BUILD)/flat-b0/helm_cfg.v CHECK_TOP_SPEF=$(CHECKS_BUILD)/flat-b0/helm_cfg.spef \
	  CHECK_BLOCK_NETLIST=$(CHECKS_BUILD)/flat-b0/helm_slice.v CHECK_BLOCK_SPEF=$(CHECKS_BUILD)/flat-b0/helm_slice.spef \
	  CHECK_BLOCK_PATHS="$(CHECKS_FLAT_SLICES)" CHECK_MODE=$$mode CHECK_SDC=constraints/helm_cfg/$$mode.sdc \
	  CHECK_SLOW_LIBS="$(LAYOUT_SLOW_LIBS) $(CHECKS_SRAM_LIBS)" CHECK_FAST_LIBS="$(LAYOUT_FAST_LIBS) $(CHECKS_SRAM_LIBS)" \
	  CHECK_REPORT=$(CHECKS_BUILD)/flat-b0/$$mode.txt CHECK_REQUIRE=extracted \
	  $(LAYOUT_PNR) -exit -no_splash -threads $(CHECKS_THREADS) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat-b0/$$mode.log 2>&1 \
	  || failed=1; grep -h '^func\|^shift\|flat_timing\|^note' $(CHECKS_BUILD)/flat-b0/$$mode.log; \
	done; exit $$failed

# Clock gates: every run of the top's bench, from the design description, with each gated register group
# watched. CHECKS_GATES_RTL points the RTL elsewhere, to see the check fail.
CHECKS_GATES_WATCH  := tests/cases/clock_gate_check.sv
CHECKS_GATES_GROUPS := 42
CHECKS_GATES_DESIGN := designs/helm_cfg.json
CHECKS_GATES_SOURCE := rtl
CHECKS_GATES_RTL    ?= $(CHECKS_GATES_SOURCE)

.PHONY: checks-clock-gates
checks-clock-gates:
	rm -rf $(CHECKS_BUILD)/clock_gates
	mkdir -p $(CHECKS_BUILD)/clock_gates
	python3 -c 'import json; d = json.load(open("$(CHECKS_GATES_DESIGN)")); b = d["bench"]; \
	  print(" ".join(d["files"] + b["files"])); print(d["clocks"][0]["period_ns"]); print("\n".join(b["plusargs"]))' \
	  > $(CHECKS_BUILD)/clock_gates/design.txt
	sources=$$(sed -n 1p $(CHECKS_BUILD)/clock_gates/design.txt | sed 's#$(CHECKS_GATES_SOURCE)/#$(CHECKS_GATES_RTL)/#g'); \
	period=$$(sed -n 2p $(CHECKS_BUILD)/clock_gates/design.txt); failed=0; index=0; \
	while read -r run; do \
	  log=$(CHECKS_BUILD)/clock_gates/run$$index.log; index=$$((index + 1)); \
	  timeout 600 poppy sim -I $(CHECKS_GATES_RTL) $$sources $(CHECKS_GATES_WATCH) --top helm_tb --seed 1 \
	    --threads $(CHECKS_THREADS) $$run +period_ns=$$period > $$log 2>&1; status=$$?; \
	  passed=$$(grep -c '^CLOCK GATE OK' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^CLOCK GATE F' $$log && \
	      [ $$passed -eq $(CHECKS_GATES_GROUPS) ]; then \
	    echo "pass clock_gates $$run: $$passed groups"; \
	  else \
	    echo "FAIL clock_gates $$run: exit $$status, $$passed of $(CHECKS_GATES_GROUPS) groups passed, see $$log"; \
	    grep -m 5 '^CLOCK GATE F\|^ERROR\|BENCH FAIL' $$log; failed=1; \
	  fi; \
	done < <(tail -n +3 $(CHECKS_BUILD)/clock_gates/design.txt); \
	test $$failed -eq 0 && echo "PASS clock_gates"

# Core resets against APB accesses at other core clock periods (review rows
# R32 to R34). The bench's reset tests run in poppy with clk at each period of
# CHECKS_RESET_CLOCK_PASS, where they must pass, and at each of
# CHECKS_RESET_CLOCK_FAIL, where R32 says an access can complete with the data
# of the one before it, so there they must fail with a reset_ready case. The
# bench drops rst_n on a 50 ps grid from an apb_clk edge; a period whose clk
# edges land on that grid drops it in the same step as a clk edge, where the
# model and the RTL may see the edge on either side of it, so every period
# here has a half period in ps that is odd and not a multiple of 5, as A0's
# and B0's have.
CHECKS_RESET_CLOCK_PASS ?= 1.01725 1.058 1.102 1.202 1.302 1.398 1.498 1.598 2.002 2.998
CHECKS_RESET_CLOCK_FAIL ?= 4.998
CHECKS_RESET_CLOCK_TESTS := +test=reset_ready,reset_read,resets

.PHONY: checks-reset-clock
checks-reset-clock:
	rm -rf $(CHECKS_BUILD)/reset_clock
	mkdir -p $(CHECKS_BUILD)/reset_clock
	python3 -c 'import json; d = json.load(open("$(CHECKS_GATES_DESIGN)")); b = d["bench"]; \
	  print(" ".join(d["files"] + b["files"]))' > $(CHECKS_BUILD)/reset_clock/sources.txt
	sources=$$(cat $(CHECKS_BUILD)/reset_clock/sources.txt); failed=0; \
	for period in $(CHECKS_RESET_CLOCK_PASS); do \
	  log=$(CHECKS_BUILD)/reset_clock/pass_$$period.log; \
	  timeout 600 poppy sim -I rtl $$sources --top helm_tb --seed 1 --threads $(CHECKS_THREADS) \
	    $(CHECKS_RESET_CLOCK_TESTS) +period_ns=$$period > $$log 2>&1; status=$$?; \
	  cases=$$(grep -c 'FAIL:' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && [ $$cases -eq 0 ]; then \
	    echo "pass reset_clock: clk at $$period ns, the reset tests pass"; \
	  else \
	    echo "FAIL reset_clock: clk at $$period ns, exit $$status, $$cases failed cases, see $$log"; \
	    grep -m 3 'FAIL:' $$log; failed=1; \
	  fi; \
	done; \
	for period in $(CHECKS_RESET_CLOCK_FAIL); do \
	  log=$(CHECKS_BUILD)/reset_clock/fail_$$period.log; \
	  timeout 600 poppy sim -I rtl $$sources --top helm_tb --seed 1 --threads $(CHECKS_THREADS) \
	    $(CHECKS_RESET_CLOCK_TESTS) +period_ns=$$period > $$log 2>&1; status=$$?; \
	  cases=$$(grep -c '^reset_ready FAIL:' $$log); \
	  if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && [ $$cases -gt 0 ]; then \
	    echo "pass reset_clock: clk at $$period ns, outside the clock condition, $$cases reset_ready cases fail as R32 says"; \
	  else \
	    echo "FAIL reset_clock: clk at $$period ns, outside the clock condition, exit $$status and $$cases reset_ready cases failed, where R32's failure was expected; see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "PASS reset_clock"

.PHONY: checks
checks: $(foreach level,$(LEVELS),checks-scan-$(level) checks-slvt-$(level) checks-skew-$(level) checks-clock-tree-$(level)) \
  checks-reset-rtl checks-reset-netlist checks-reset-pipeline checks-counter checks-clock-gates checks-reset-clock \
  checks-utilization \
  checks-ndr-spacing \
  checks-flat-timing

# Exit loop (array_exit to u_loop.local_valid) on the routed top at each
# stepping, on the extracted wires of its final timing
CHECKS_EXIT_STEPPINGS := A0=1058.2=$(CHECKS_SLICE_VIEWS) B0=$(ECO_B0_PERIOD)=$(CHECKS_SLICE_VIEWS_B0)

.PHONY: checks-exit-path
checks-exit-path:
	mkdir -p $(CHECKS_BUILD)/exit_path
	for entry in $(CHECKS_EXIT_STEPPINGS); do \
	  stepping=$${entry%%=*}; rest=$${entry#*=}; period=$${rest%%=*}; views=$${rest#*=}; \
	  test -f $$views/helm_slice_slow.lib || { echo "FAIL exit_path: no $$views/helm_slice_slow.lib"; exit 1; }; \
	  CHECK_STEPPING=$$stepping CORE_PERIOD_PS=$$period CHECK_DB=$(call checks_results,helm_cfg)/6_final.odb \
	  CHECK_SPEF=$(LAYOUT_BUILD)/helm_cfg/final_timing.spef CHECK_SDC=constraints/helm_cfg/func.sdc \
	  CHECK_LIBS="$(LAYOUT_SLOW_LIBS) $(CHECKS_SRAM_LIBS) $$views/helm_slice_slow.lib" \
	  $(LAYOUT_PNR) -exit -no_splash -threads $(CHECKS_THREADS) scripts/exit_path.tcl \
	    > $(CHECKS_BUILD)/exit_path/$$stepping.txt 2>&1 || { tail -5 $(CHECKS_BUILD)/exit_path/$$stepping.txt; exit 1; }; \
	  grep -h '^exit_path' $(CHECKS_BUILD)/exit_path/$$stepping.txt; \
	done

# Hold cells on the paths into cfg_word and ldst_out on the routed top, each
# timed with and without it at the fast corner; one that the top's routed
# hold margin does not need fails
CHECKS_HOLD_MARGIN := $(shell sed -n 's/^export ROUTED_HOLD_MARGIN *= *//p' flow/helm_cfg/config.mk)

.PHONY: checks-hold-need
checks-hold-need:
	mkdir -p $(CHECKS_BUILD)/hold_need
	test -n "$(CHECKS_HOLD_MARGIN)" || { echo "FAIL hold_need: no ROUTED_HOLD_MARGIN in flow/helm_cfg/config.mk"; exit 1; }
	CHECK_DB=$(call checks_results,helm_cfg)/6_final.odb CHECK_SPEF=$(LAYOUT_BUILD)/helm_cfg/final_timing.spef \
	  CHECK_SDC=constraints/helm_cfg/func.sdc CHECK_MARGIN=$(CHECKS_HOLD_MARGIN) CHECK_PORTS="cfg_word* ldst_out*" \
	  CHECK_SLOW_LIBS="$(LAYOUT_SLOW_LIBS) $(CHECKS_SRAM_LIBS) $(CHECKS_SLICE_VIEWS)/helm_slice_slow.lib" \
	  CHECK_FAST_LIBS="$(LAYOUT_FAST_LIBS) $(CHECKS_SRAM_LIBS) $(CHECKS_SLICE_VIEWS)/helm_slice_fast.lib" \
	  $(LAYOUT_PNR) -exit -no_splash -threads $(CHECKS_THREADS) scripts/hold_need.tcl \
	  > $(CHECKS_BUILD)/hold_need/helm_cfg.txt 2>&1 || { tail -5 $(CHECKS_BUILD)/hold_need/helm_cfg.txt; exit 1; }
	grep -h '^hold_need' $(CHECKS_BUILD)/hold_need/helm_cfg.txt
