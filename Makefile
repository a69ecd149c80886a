# Helmsmana-CFG build
# Rules that run synthesis, layout, simulation and equivalence live in tools/*.mk; see tools/README.rst.

SHELL := /bin/bash
BUILD ?= build
LEVELS := helm_slice helm_cfg

.PHONY: all
all: place

-include tools/synth.mk
-include tools/layout.mk
-include tools/equiv.mk
-include tools/eco.mk
-include tools/checks.mk
-include tools/views.mk

# Continuous integration: function checks, the slice through global placement, equivalence, early sign-off
CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-banks ci-layout ci-early
ci: ci-function ci-banks ci-layout ci-early

ci-function:
	signoff run signoff/helm_slice.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-helm_slice
	signoff run signoff/helm_cfg.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-helm_cfg

# The bench at one and three banks per slice
ci-banks:
	scripts/bench_banks.sh

# Each step is its own make call, so that later steps see the files that earlier ones wrote
ci-layout:
	$(MAKE) synth-helm_slice synth-helm_cfg
	$(MAKE) checks-reset-pipeline checks-counter checks-clock-gates checks-reset-clock
	$(MAKE) layout-ci $(BUILD)/layout/helm_slice/helm_slice_place.def
	$(MAKE) layout-helm_slice-views
	$(MAKE) equiv-placed-helm_slice

ci-early:
	signoff run signoff/helm_slice.toml --early $(BUILD)/layout/helm_slice/helm_slice_place.def
	signoff run signoff/helm_cfg.toml --early $(BUILD)/synth/helm_cfg/helm_cfg.v

# Every level from a clean checkout to GDS and the B0 rounds, then the
# sign-off command on the final layouts and the project's own checks. Each step
# is its own make call, so that later steps see the files that earlier ones
# wrote. The slice's runs come first, since the top's read them.
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_CONFIGS := helm_slice helm_slice_b0 helm_cfg helm_cfg_b0
SIGNOFF_CHECKS  := checks checks-flat-timing-b0 checks-spares checks-exit-path checks-hold-need \
  checks-lef checks-liberty checks-views-faults
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-checks layouts release drc-seeds handoff $(addprefix signoff-,$(SIGNOFF_CONFIGS))
layouts:
	$(MAKE) synth-helm_slice synth-helm_cfg
	$(MAKE) layout-helm_slice-final
	$(MAKE) layout-helm_slice-views views-helm_slice_a0
	$(MAKE) layout-helm_cfg-final
	$(MAKE) layout-helm_cfg-views
	$(MAKE) eco-helm_slice-b0 eco-helm_slice-b0-views
	$(MAKE) eco-helm_cfg-b0
	$(MAKE) views

signoff: layouts
	$(MAKE) -j2 signoff-helm_slice signoff-helm_slice_b0
	$(MAKE) -j2 signoff-helm_cfg signoff-helm_cfg_b0
	$(MAKE) signoff-checks

# One configuration; make signoff runs the two steppings of a level side by side
$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS)

# The project's own checks of make signoff; -k runs them all, and any failure fails the target
signoff-checks:
	$(MAKE) -k $(SIGNOFF_CHECKS)

# The release bars on every configuration, after make signoff
release:
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --release --out $(BUILD)/signoff/release-$$config || exit 1; \
	done

# Four more draws of the DRC windows on every configuration, after make signoff
DRC_SEEDS ?= 1 2 3 4

drc-seeds:
	for config in $(SIGNOFF_CONFIGS); do for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$$config.toml --only drc --seed $$seed --out $(BUILD)/signoff/drc-$$config-seed$$seed || exit 1; \
	done; done

# Hand-off of each stepping from its sign-off runs, after make signoff. The
# sign-off command writes to build/signoff whatever BUILD is.
HANDOFF     := $(BUILD)/handoff
HANDOFF_RUN ?= unrecorded

handoff:
	commit=$$(git rev-parse HEAD) || exit 1; \
	  changed=$$(git diff --quiet HEAD -- || echo --uncommitted); \
	  failed=0; \
	  python3 scripts/handoff.py --stepping A0 --out $(HANDOFF)/a0 --run '$(HANDOFF_RUN)' --commit $$commit $$changed \
	    --slice signoff/helm_slice.toml --top signoff/helm_cfg.toml --layout $(LAYOUT_BUILD) \
	    --top-views $(VIEWS_BUILD)/helm_cfg_a0 || failed=1; \
	  python3 scripts/handoff.py --stepping B0 --out $(HANDOFF)/b0 --run '$(HANDOFF_RUN)' --commit $$commit $$changed \
	    --slice signoff/helm_slice_b0.toml --top signoff/helm_cfg_b0.toml --layout $(LAYOUT_BUILD) \
	    --top-views $(VIEWS_BUILD)/helm_cfg_b0 --eco eco --period $(ECO_B0_PERIOD) || failed=1; \
	  exit $$failed

# Spare cells of the final layouts: kinds, fixed places, every register within
# 30 um of a cluster
.PHONY: checks-spares
checks-spares:
	mkdir -p $(BUILD)/checks/spares
	python3 scripts/spare_cells.py --def $(LAYOUT_BUILD)/helm_slice/final.def --out $(BUILD)/checks/spares/helm_slice.txt
	python3 scripts/spare_cells.py --def $(LAYOUT_BUILD)/helm_cfg/final.def --out $(BUILD)/checks/spares/helm_cfg.txt

# Buffers and inverters of each routed level by purpose, with its hold chains,
# after make signoff. The top reads the slice's typical view for its pins.
BUFFER_CENSUS_LIBS := $(LAYOUT_TYPICAL_LIBS) \
  $(addprefix $(LAYOUT_NLDM)/,fakeram7_64x256.lib fakeram_256x128.lib fakeram_256x64.lib)
BUFFER_CENSUS_LIBS_helm_cfg := $(CHECKS_SLICE_VIEWS)/helm_slice_typical.lib

define buffer_census
.PHONY: buffer-census-$(1)
buffer-census-$(1):
	python3 scripts/buffer_census.py --def $(LAYOUT_BUILD)/$(1)/final.def \
	  --netlist $(call layout_results,$(1))/6_final.v --synth $(BUILD)/synth/$(1)/$(1).v \
	  $(addprefix --liberty ,$(BUFFER_CENSUS_LIBS) $(BUFFER_CENSUS_LIBS_$(1))) \
	  --out $(BUILD)/checks/buffers/$(1).txt
endef

$(foreach level,$(LEVELS),$(eval $(call buffer_census,$(level))))

.PHONY: buffer-census
buffer-census: $(addprefix buffer-census-,$(LEVELS))
