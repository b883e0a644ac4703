# Meridian-ACQ build

SHELL := /bin/bash
.DELETE_ON_ERROR:

DESIGN ?= design.json
TOP ?= meridian_acq
BUILD ?= build
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
FLOW_KIT = flow_kit
STAMP = python3 $(FLOW_KIT)/scripts/stamp.py
SIGNOFF_SDC_HELPER = /opt/signoff/sdc.tcl

.PHONY: all equivalence-synth FORCE
all: synth-timing

# Technology set-up
include $(FLOW_KIT)/technology.mk

# Synthesis and equivalence
include tools/tools.mk

equivalence-synth: $(BUILD)/equivalence-synth/verdict

# Testbench runs in both simulators
BENCH_DIR = $(BUILD)/tb
include tools/simulator.mk

# Physical flow
-include flow/flow.mk

FORCE:

# Sign-off and CI
-include signoff/signoff.mk

# Own sign-off scripts
-include signoff/own_checks.mk
