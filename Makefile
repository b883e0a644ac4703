# Meridian-ACQ build

SHELL := /bin/bash
.DELETE_ON_ERROR:

DESIGN ?= design.json
TOP ?= meridian_acq
BUILD ?= build
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
STAMP = python3 scripts/stamp.py
SIGNOFF_SDC_HELPER = /opt/signoff/sdc.tcl

.PHONY: all tech synth-timing equivalence-synth FORCE
all: synth-timing

# Technology set-up
KIT = $(PDK_ROOT)/sky130A
TECH_DIR = $(BUILD)/tech
TECH_SOURCES = \
  $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(KIT)/libs.ref/sky130_fd_sc_hd/techlef \
  $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.min.calibre \
  $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
  $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  $(KIT)/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $(KIT)/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
TECH_OUTPUTS = $(addprefix $(TECH_DIR)/, tech.mk dont_use.txt clock_cells.txt layer_rc.tcl \
  sky130_sram_2kbyte_1rw1r_32x512_8.lef sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib)

tech: $(TECH_DIR)/tech.mk

$(TECH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ flow/tech/make_tech.py $(TECH_SOURCES)

$(TECH_DIR)/tech.mk: $(TECH_DIR)/inputs.sha
	python3 flow/tech/make_tech.py --out $(TECH_DIR)

# Synthesis and equivalence
include tools/tools.mk

equivalence-synth: $(BUILD)/equivalence-synth/verdict

# Setup margin at synthesis, timed without wires
synth-timing: $(SYNTH_DIR)/timing.rpt

$(SYNTH_DIR)/timing.sha: FORCE $(SYNTH_NETLIST)
	@$(STAMP) $@ $(SYNTH_NETLIST) scripts/synth_timing.tcl constraints/func.sdc $(SIGNOFF_SDC_HELPER) $(TECH_OUTPUTS)

$(SYNTH_DIR)/timing.rpt: $(SYNTH_DIR)/timing.sha
	@set -o pipefail; TIMING_NETLIST=$(SYNTH_NETLIST) TIMING_REPORT=$@.new TECH_DIR=$(TECH_DIR) TOP=$(TOP) \
	  sta -no_init -exit scripts/synth_timing.tcl | grep "^synth timing"
	@mv $@.new $@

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
