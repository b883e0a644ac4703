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

# Speed grades
# The layout is built at the 3.2 GS/s grade's constraints, and judged at the grade that GRADE
# names: 2g8 (2.8 GS/s, the specification's, by default) or 3g2 (3.2 GS/s).
GRADE ?= 2g8
ifeq ($(filter 2g8 3g2,$(GRADE)),)
$(error GRADE is 2g8 or 3g2, not $(GRADE))
endif
GRADE_SUFFIX = $(if $(filter 3g2,$(GRADE)),_3g2)
GRADE_SDC = constraints/func$(GRADE_SUFFIX).sdc
GRADE_PERIOD = $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' $(GRADE_SDC))
LAYOUT_SDC = constraints/func_3g2.sdc

# Grades that a metal-only ECO's changed nets are timed at
ECO_NET_GRADES = 2g8 3g2
SYNTH_SDC = $(LAYOUT_SDC)
FLOW_SDC = $(LAYOUT_SDC)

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
