# Tool commands and their steps

# Tools
SYNTH_TOOL ?= gatesyn
EQUIVALENCE_TOOL ?= eqcheck
PNR_EXE ?= /usr/local/bin/laypnr
OPENROAD_EXE ?= $(PNR_EXE)
export OPENROAD_EXE

# Settings that the including makefile normally gives
DESIGN ?= design.json
TOP ?= meridian_acq
BUILD ?= build
THREADS ?= 4
STAMP ?= python3 scripts/stamp.py
TECH_DIR ?= $(BUILD)/tech
SIGNOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl

# Synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES = $(SYNTH_DIR)/stages
SYNTH_COMMAND = $(SYNTH_TOOL) tools/synth.tcl $(DESIGN) $(SYNTH_DIR) $(TECH_DIR) $(THREADS)

.PHONY: synth eqcheck

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE $(TECH_DIR)/tech.mk
	@$(STAMP) $@ --design $(DESIGN) --text "$(SYNTH_COMMAND)" \
	  tools/synth.tcl constraints/func.sdc $(SIGNOFF_SDC_HELPER) $(TECH_OUTPUTS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synth: $(SYNTH_COMMAND)"
	@set -o pipefail; $(SYNTH_COMMAND) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log || true

# Equivalence with the RTL: eqcheck-NAME proves EQCHECK_NETLIST_NAME
EQCHECK_NETLIST_synth = $(SYNTH_NETLIST)
EQCHECK_STAGES_synth = $(SYNTH_STAGES)
EQCHECK_NAMES ?= synth

eqcheck: $(foreach name,$(EQCHECK_NAMES),$(BUILD)/eqcheck-$(name)/verdict)

eqcheck-%: $(BUILD)/eqcheck-%/verdict ;

.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/eqcheck-%/inputs.sha
$(BUILD)/eqcheck-%/inputs.sha: FORCE $$(EQCHECK_NETLIST_$$*)
	@$(STAMP) $@ --design $(DESIGN) --text "$(THREADS) $(EQCHECK_REMOVED_PORTS_$*)" \
	  tools/eqcheck_job.py $(TECH_OUTPUTS) $(EQCHECK_NETLIST_$*) $(EQCHECK_STAGES_$*)

$(BUILD)/eqcheck-%/verdict: $(BUILD)/eqcheck-%/inputs.sha
	@rm -f $@
	python3 tools/eqcheck_job.py --design $(DESIGN) --netlist $(EQCHECK_NETLIST_$*) --tech $(TECH_DIR) \
	  --work $(BUILD)/eqcheck-$* --threads $(THREADS) \
	  $(if $(EQCHECK_STAGES_$*),--stages $(EQCHECK_STAGES_$*)) \
	  $(foreach port,$(EQCHECK_REMOVED_PORTS_$*),--remove-port $(port))
	@echo "eqcheck-$*: running in $(realpath $(BUILD))/eqcheck-$*"
	@cd $(realpath $(BUILD))/eqcheck-$* && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck-$*: FAIL, exit $$status"; exit 1; fi
	@grep -h "Verdict" $(BUILD)/eqcheck-$*/run.log > $@
	@echo "eqcheck-$*: PASS"
