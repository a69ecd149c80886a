# Helmsmana-CFG build
# Tool-specific rules live in tools/*.mk; see tools/README.rst.

SHELL := /bin/bash
BUILD ?= build
LEVELS := helm_slice helm_cfg

.PHONY: all
all: place

-include tools/synth.mk
-include tools/layout.mk
-include tools/sim.mk
