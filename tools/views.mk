# Views of the routed levels for a parent, and their checks against the layouts

VIEWS_BUILD   ?= $(BUILD)/views
VIEWS_CHECKS  ?= $(BUILD)/checks/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS := slow typical fast
VIEWS_TECH_LEF := $(LAYOUT_ASAP7)/lef/asap7_tech_1x_201209.lef

# The routed top
VIEWS_TOP_DB  ?= $(call layout_results,helm_cfg)/6_final.odb
VIEWS_TOP_DEF ?= $(patsubst %.odb,%.def,$(VIEWS_TOP_DB))

# Each input is taken as driven by the cell that the port budgets assume
VIEWS_DRIVER      := BUFx2_ASAP7_75t_R
VIEWS_DRIVER_SLEW := 10

# Folders: level, database, DEF, core period, kit libraries, wires
VIEWS_FOLDERS := helm_slice_a0 helm_slice_b0 helm_cfg_a0 helm_cfg_b0

VIEWS_LEVEL_helm_slice_a0  := helm_slice
VIEWS_DB_helm_slice_a0     := $(call layout_results,helm_slice)/6_final.odb
VIEWS_DEF_helm_slice_a0    := $(call layout_results,helm_slice)/6_final.def
VIEWS_PERIOD_helm_slice_a0 :=
VIEWS_KIT_helm_slice_a0    := LAYOUT
VIEWS_MACROS_helm_slice_a0  = $(LAYOUT_LIBS_helm_slice)
VIEWS_WIRES_helm_slice_a0  := helm_slice_a0

VIEWS_LEVEL_helm_slice_b0  := helm_slice
VIEWS_DB_helm_slice_b0     := $(ECO_B0_RESULTS)/6_final.odb
VIEWS_DEF_helm_slice_b0    := $(ECO_B0_RESULTS)/6_final.def
VIEWS_PERIOD_helm_slice_b0 := $(ECO_B0_PERIOD)
VIEWS_KIT_helm_slice_b0    := ECO_B0
VIEWS_MACROS_helm_slice_b0  =
VIEWS_WIRES_helm_slice_b0  := helm_slice_b0

# The top's B0 is A0's database timed at the B0 period against the B0 slice
VIEWS_LEVEL_helm_cfg_a0    := helm_cfg
VIEWS_DB_helm_cfg_a0       := $(VIEWS_TOP_DB)
VIEWS_DEF_helm_cfg_a0      := $(VIEWS_TOP_DEF)
VIEWS_PERIOD_helm_cfg_a0   :=
VIEWS_KIT_helm_cfg_a0      := LAYOUT
VIEWS_MACROS_helm_cfg_a0    = $(LAYOUT_NLDM)/fakeram_256x128.lib $(LAYOUT_NLDM)/fakeram_256x64.lib \
  $(VIEWS_BUILD)/helm_slice_a0/helm_slice_$(1).lib
VIEWS_WIRES_helm_cfg_a0    := helm_cfg_a0

VIEWS_LEVEL_helm_cfg_b0    := helm_cfg
VIEWS_DB_helm_cfg_b0       := $(VIEWS_TOP_DB)
VIEWS_DEF_helm_cfg_b0      := $(VIEWS_TOP_DEF)
VIEWS_PERIOD_helm_cfg_b0   := $(ECO_B0_PERIOD)
VIEWS_KIT_helm_cfg_b0      := LAYOUT
VIEWS_MACROS_helm_cfg_b0    = $(LAYOUT_NLDM)/fakeram_256x128.lib $(LAYOUT_NLDM)/fakeram_256x64.lib \
  $(VIEWS_BUILD)/helm_slice_b0/helm_slice_$(1).lib
VIEWS_WIRES_helm_cfg_b0    := helm_cfg_a0

# The top's database holds the slice as the abstract it was laid out with
VIEWS_EXTRACT_LEFS_helm_cfg := $(LAYOUT_SLICE_VIEWS)/helm_slice.lef

views_upper = $(if $(filter slow,$(1)),SLOW,$(if $(filter typical,$(1)),TYPICAL,FAST))
views_libs  = $($(VIEWS_KIT_$(1))_$(call views_upper,$(2))_LIBS) $(call VIEWS_MACROS_$(1),$(2))
views_spef  = $(VIEWS_BUILD)/$(VIEWS_WIRES_$(1))/$(VIEWS_LEVEL_$(1)).spef
views_env   = PLATFORM_DIR=$(LAYOUT_ASAP7) PORT_DRIVERS=0 $(if $(VIEWS_PERIOD_$(1)),CORE_PERIOD_PS=$(VIEWS_PERIOD_$(1)))

# No rule names a layout database as a prerequisite, so that no target here
# can start the layout flow. A file made from a database has a FORCE rule
# instead, which remakes it when it is missing, older than the database or a
# script, or made from another database.
views_stale = ! test -f $$@ || test "$$$$(cat $$@.source 2>/dev/null)" != "$(1)" $(foreach file,$(1) $(2),|| test $(file) -nt $$@)

.PHONY: FORCE
FORCE:

define views_folder
# Wires, once for each database
ifeq ($(VIEWS_WIRES_$(1)),$(1))
$(VIEWS_BUILD)/$(1)/$(VIEWS_LEVEL_$(1)).spef: FORCE
	@test -f $(VIEWS_DB_$(1)) || { echo "FAIL views: no routed database $(VIEWS_DB_$(1))"; exit 1; }
	@if $(call views_stale,$(VIEWS_DB_$(1)),flow/common/views_wires.tcl $(LAYOUT_EXTRACT)); then \
	  mkdir -p $$(@D); echo "views: wires of $(1) from $(VIEWS_DB_$(1))"; \
	  VIEWS_LIBS="$(call views_libs,$(1),slow)" VIEWS_DB=$(VIEWS_DB_$(1)) VIEWS_SPEF=$$@ \
	  ADDITIONAL_LEFS="$(VIEWS_EXTRACT_LEFS_$(VIEWS_LEVEL_$(1)))" $(call views_env,$(1)) \
	  $(LAYOUT_PNR) -exit -no_splash -threads $(VIEWS_THREADS) flow/common/views_wires.tcl > $$(@D)/wires.log 2>&1 \
	    || { tail -20 $$(@D)/wires.log; exit 1; }; \
	  echo $(VIEWS_DB_$(1)) > $$@.source; \
	fi
endif

# Abstract
$(VIEWS_BUILD)/$(1)/$(VIEWS_LEVEL_$(1)).lef: FORCE
	@test -f $(VIEWS_DB_$(1)) || { echo "FAIL views: no routed database $(VIEWS_DB_$(1))"; exit 1; }
	@if $(call views_stale,$(VIEWS_DB_$(1)),flow/common/views_abstract.tcl); then \
	  mkdir -p $$(@D); \
	  VIEWS_DB=$(VIEWS_DB_$(1)) VIEWS_LEF=$$@ VIEWS_STRAP_LAYERS="$(VIEWS_STRAP_LAYERS_$(VIEWS_LEVEL_$(1)))" \
	  $(LAYOUT_PNR) -exit -no_splash flow/common/views_abstract.tcl > $$(@D)/abstract.log 2>&1 \
	    || { tail -20 $$(@D)/abstract.log; exit 1; }; \
	  grep -h '^views' $$(@D)/abstract.log; echo $(VIEWS_DB_$(1)) > $$@.source; \
	fi

.PHONY: views-$(1)
views-$(1): $(VIEWS_BUILD)/$(1)/$(VIEWS_LEVEL_$(1)).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(1)/$(VIEWS_LEVEL_$(1))_$(corner).lib)
endef

# One corner a run, since with several corners loaded the fast view gets slow delays
define views_corner
$(VIEWS_BUILD)/$(1)/$(VIEWS_LEVEL_$(1))_$(2).lib: $(call views_spef,$(1)) flow/common/views.tcl \
    $(wildcard constraints/$(VIEWS_LEVEL_$(1))/*.sdc) $(filter $(VIEWS_BUILD)/%,$(call VIEWS_MACROS_$(1),$(2)))
	mkdir -p $$(@D)
	VIEWS_LIBS="$(call views_libs,$(1),$(2))" VIEWS_DB=$(VIEWS_DB_$(1)) VIEWS_SPEF=$(call views_spef,$(1)) \
	  VIEWS_SDC=constraints/$(VIEWS_LEVEL_$(1))/func.sdc VIEWS_CORNER=$(2) VIEWS_LIB=$$@ \
	  VIEWS_DRIVER=$(VIEWS_DRIVER) VIEWS_DRIVER_SLEW=$(VIEWS_DRIVER_SLEW) VIEWS_REPORT=$$(@D)/inputs_$(2).txt \
	  $(call views_env,$(1)) \
	  $(LAYOUT_PNR) -exit -no_splash -threads $(VIEWS_THREADS) flow/common/views.tcl > $$(@D)/$(2).log 2>&1 \
	  || { tail -20 $$(@D)/$(2).log; exit 1; }
	grep -h '^views' $$(@D)/$(2).log
endef

VIEWS_STRAP_LAYERS_helm_cfg := M8 M9

$(foreach folder,$(VIEWS_FOLDERS),$(eval $(call views_folder,$(folder))))
$(foreach folder,$(VIEWS_FOLDERS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(folder),$(corner)))))

.PHONY: views views-top views-slice
views-slice: views-helm_slice_a0 views-helm_slice_b0
views-top: views-helm_cfg_a0 views-helm_cfg_b0
views: views-slice views-top

# Each abstract against its routed DEF
.PHONY: checks-lef
checks-lef:
	mkdir -p $(VIEWS_CHECKS)
	failed=0; $(foreach folder,$(VIEWS_FOLDERS),python3 scripts/lef_check.py \
	  --lef $(VIEWS_BUILD)/$(folder)/$(VIEWS_LEVEL_$(folder)).lef --def $(VIEWS_DEF_$(folder)) \
	  --tech-lef $(VIEWS_TECH_LEF) --out $(VIEWS_CHECKS)/lef_$(folder).txt || failed=1;) exit $$failed

# Each Liberty view, corner by corner, against the level timed on its wires:
# every input driven by the standard driver at CHECK_DRIVER_SLEW, the clock
# pins at CHECK_CLOCK_SLEW, every output loaded with CHECK_LOAD
VIEWS_CHECK_DRIVER_SLEW := 20
VIEWS_CHECK_CLOCK_SLEW  := 20
VIEWS_CHECK_LOAD        := 10
VIEWS_CHECK_DERATES     := --early-derate 0.95 --late-derate 1.05
VIEWS_CHECK_OPTIMISM    := 1.0
VIEWS_CHECK_PESSIMISM   := 2.0

# Both resets of the top are asynchronous, bounded without clock latency, which no setup arc can state
VIEWS_CHECK_EXCEPTIONS_helm_cfg := rst_n|apb_rst_n

# $(1) name of the check, $(2) folder, $(3) corner, $(4) view
define views_liberty_check
.PHONY: checks-liberty-$(1)-$(3)
checks-liberty-$(1)-$(3):
	mkdir -p $(VIEWS_CHECKS)/$(1)
	test -f $(4) || { echo "FAIL liberty_check: no view $(4)"; exit 1; }
	test -f $(call views_spef,$(2)) || { echo "FAIL liberty_check: no wires $(call views_spef,$(2)), make views first"; exit 1; }
	python3 scripts/liberty_check.py plan --lib $(4) --out $(VIEWS_CHECKS)/$(1)/plan_$(3).txt
	CHECK_LIBS="$(call views_libs,$(2),$(3))" CHECK_DB=$(VIEWS_DB_$(2)) CHECK_SPEF=$(call views_spef,$(2)) \
	  CHECK_SDC=constraints/$(VIEWS_LEVEL_$(2))/func.sdc CHECK_PLAN=$(VIEWS_CHECKS)/$(1)/plan_$(3).txt \
	  CHECK_DRIVER=$(VIEWS_DRIVER) CHECK_DRIVER_SLEW=$(VIEWS_CHECK_DRIVER_SLEW) CHECK_CLOCK_SLEW=$(VIEWS_CHECK_CLOCK_SLEW) \
	  CHECK_LOAD=$(VIEWS_CHECK_LOAD) CHECK_OUT=$(VIEWS_CHECKS)/$(1)/reference_$(3).txt $(call views_env,$(2)) \
	  $(LAYOUT_PNR) -exit -no_splash -threads $(VIEWS_THREADS) scripts/liberty_check.tcl \
	    > $(VIEWS_CHECKS)/$(1)/reference_$(3).log 2>&1 || { tail -5 $(VIEWS_CHECKS)/$(1)/reference_$(3).log; exit 1; }
	python3 scripts/liberty_check.py compare --lib $(4) --reference $(VIEWS_CHECKS)/$(1)/reference_$(3).txt \
	  --level $(VIEWS_LEVEL_$(2)) --corner $(3) --clock-slew $(VIEWS_CHECK_CLOCK_SLEW) --load $(VIEWS_CHECK_LOAD) $(VIEWS_CHECK_DERATES) \
	  --optimism-limit $(VIEWS_CHECK_OPTIMISM) --pessimism-limit $(VIEWS_CHECK_PESSIMISM) \
	  $(if $(VIEWS_CHECK_EXCEPTIONS_$(VIEWS_LEVEL_$(2))),--exceptions '$(VIEWS_CHECK_EXCEPTIONS_$(VIEWS_LEVEL_$(2)))') \
	  --out $(VIEWS_CHECKS)/$(1)/liberty_$(3).txt
endef

$(foreach folder,$(VIEWS_FOLDERS),$(foreach corner,$(VIEWS_CORNERS),$(eval \
  $(call views_liberty_check,$(folder),$(folder),$(corner),$(VIEWS_BUILD)/$(folder)/$(VIEWS_LEVEL_$(folder))_$(corner).lib))))

# The release's own slice views, for comparison; their wires are the new views' own
VIEWS_RELEASE_helm_slice_a0 := $(LAYOUT_SLICE_VIEWS)
VIEWS_RELEASE_helm_slice_b0 := $(ECO_B0)/views

$(foreach folder,helm_slice_a0 helm_slice_b0,$(foreach corner,$(VIEWS_CORNERS),$(eval \
  $(call views_liberty_check,release_$(folder),$(folder),$(corner),$(VIEWS_RELEASE_$(folder))/helm_slice_$(corner).lib))))

.PHONY: checks-liberty checks-liberty-release
checks-liberty: $(foreach folder,$(VIEWS_FOLDERS),$(foreach corner,$(VIEWS_CORNERS),checks-liberty-$(folder)-$(corner)))
checks-liberty-release: $(foreach folder,helm_slice_a0 helm_slice_b0,$(foreach corner,$(VIEWS_CORNERS),\
  checks-liberty-release_$(folder)-$(corner)))

# Each check seen to fail on a planted fault: a LEF with a pin moved and M3's
# obstruction dropped, and a fast view with one hold arc made optimistic
VIEWS_FAULTS := $(VIEWS_CHECKS)/faults

$(VIEWS_FAULTS)/helm_slice.lef: $(VIEWS_BUILD)/helm_slice_a0/helm_slice.lef tests/cases/lef_fault.awk
	mkdir -p $(@D)
	awk -v pin='ldst_in[46]' -v move=0.144 -v layer=M3 -f tests/cases/lef_fault.awk $< > $@

$(VIEWS_FAULTS)/helm_slice_fast.lib: $(VIEWS_BUILD)/helm_slice_a0/helm_slice_fast.lib tests/cases/liberty_fault.awk
	mkdir -p $(@D)
	awk -v pin='ldst_in[46]' -v check=hold_rising -v edge=fall_constraint -v shift=-3 \
	  -f tests/cases/liberty_fault.awk $< > $@

.PHONY: checks-views-faults
checks-views-faults: $(VIEWS_FAULTS)/helm_slice.lef $(VIEWS_FAULTS)/helm_slice_fast.lib
	cmp -s $(VIEWS_FAULTS)/helm_slice.lef $(VIEWS_BUILD)/helm_slice_a0/helm_slice.lef \
	  && { echo "FAIL views faults: the LEF fault changed nothing"; exit 1; } || true
	if python3 scripts/lef_check.py --lef $(VIEWS_FAULTS)/helm_slice.lef --def $(VIEWS_DEF_helm_slice_a0) \
	    --tech-lef $(VIEWS_TECH_LEF) --out $(VIEWS_FAULTS)/lef.txt; then \
	  echo "FAIL views faults: lef_check passed a LEF with a moved pin and no M3 obstruction"; exit 1; fi
	grep -q 'MISMATCH pin shape: ldst_in\[46\]' $(VIEWS_FAULTS)/lef.txt && grep -q 'MISMATCH obstruction: M3' $(VIEWS_FAULTS)/lef.txt \
	  || { echo "FAIL views faults: lef_check did not name both planted faults"; exit 1; }
	$(MAKE) --no-print-directory checks-liberty-faults-fast || true
	grep -q '^FAULT optimistic ldst_in hold ldst_in\[46\] fall' $(VIEWS_CHECKS)/faults/liberty_fast.txt \
	  && grep -q '^FAIL liberty_check' $(VIEWS_CHECKS)/faults/liberty_fast.txt \
	  || { echo "FAIL views faults: liberty_check did not fail on the optimistic arc"; exit 1; }
	@echo "PASS views faults: both checks fail on their planted faults"

$(eval $(call views_liberty_check,faults,helm_slice_a0,fast,$(VIEWS_FAULTS)/helm_slice_fast.lib))
