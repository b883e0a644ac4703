# Tool commands and their steps

# Tools
SYNTH_TOOL ?= gatesyn
EQUIVALENCE_TOOL ?= eqcheck
PNR_EXE ?= /usr/local/bin/laypnr
OPENROAD_EXE ?= $(PNR_EXE)
export OPENROAD_EXE

# Detailed route options of the metal-only ECO stage
# The router's -bridge_antennas cures an antenna fault with metal alone, where its default would add
# a diode or a repeater, which the stage refuses.
ECO_DETAILED_ROUTE_ARGS ?= -bridge_antennas

# Hook that prices the clock tree by the extraction rules
export CLOCK_ESTIMATE_TCL ?= $(abspath tools/clock_estimate.tcl)

# Settings that the including makefile normally gives
DESIGN ?= design.json
TOP ?= meridian_acq
BUILD ?= build
THREADS ?= 4
FLOW_KIT ?= flow_kit
STAMP ?= python3 $(FLOW_KIT)/scripts/stamp.py
TECH_DIR ?= $(BUILD)/tech
SIGNOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl

# Synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES = $(SYNTH_DIR)/stages
SYNTH_SDC ?= constraints/func.sdc
SYNTH_COMMAND = $(SYNTH_TOOL) tools/synth.tcl $(DESIGN) $(SYNTH_DIR) $(TECH_DIR) $(THREADS) $(SYNTH_SDC)

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE $(TECH_DIR)/tech.mk
	@$(STAMP) $@ --design $(DESIGN) --text "$(SYNTH_COMMAND)" \
	  tools/synth.tcl $(SYNTH_SDC) $(FLOW_KIT)/derates.tcl $(SIGNOFF_SDC_HELPER) $(TECH_OUTPUTS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synth: $(SYNTH_COMMAND)"
	@set -o pipefail; $(SYNTH_COMMAND) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log || true

# Equivalence with the RTL: eqcheck-NAME proves EQUIVALENCE_NETLIST_NAME
EQUIVALENCE_NETLIST_synth = $(SYNTH_NETLIST)
EQUIVALENCE_STAGES_synth = $(SYNTH_STAGES)
EQUIVALENCE_NAMES ?= synth

equivalence: $(foreach name,$(EQUIVALENCE_NAMES),$(BUILD)/equivalence-$(name)/verdict)

equivalence-%: $(BUILD)/equivalence-%/verdict ;

.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/equivalence-%/inputs.sha
$(BUILD)/equivalence-%/inputs.sha: FORCE $$(EQUIVALENCE_NETLIST_$$*)
	@$(STAMP) $@ --design $(DESIGN) --text "$(THREADS) $(EQUIVALENCE_REMOVED_PORTS_$*)" \
	  tools/eqcheck_job.py $(TECH_OUTPUTS) $(EQUIVALENCE_NETLIST_$*) $(EQUIVALENCE_STAGES_$*)

$(BUILD)/equivalence-%/verdict: $(BUILD)/equivalence-%/inputs.sha
	@rm -f $@
	python3 tools/eqcheck_job.py --design $(DESIGN) --netlist $(EQUIVALENCE_NETLIST_$*) --tech $(TECH_DIR) \
	  --work $(BUILD)/equivalence-$* --threads $(THREADS) \
	  $(if $(EQUIVALENCE_STAGES_$*),--stages $(EQUIVALENCE_STAGES_$*)) \
	  $(foreach port,$(EQUIVALENCE_REMOVED_PORTS_$*),--remove-port $(port))
	@echo "equivalence-$*: running in $(realpath $(BUILD))/equivalence-$*"
	@cd $(realpath $(BUILD))/equivalence-$* && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence-$*: FAIL, exit $$status"; exit 1; fi
	@grep -h "Verdict" $(BUILD)/equivalence-$*/run.log > $@
	@echo "equivalence-$*: PASS"
