# Flow kit checks

OWN_DIR ?= $(BUILD)/own
OWN_FLOW ?= $(or $(FLOW_BUILD),$(BUILD)/flow)
OWN_FLOW_LOGS ?= $(or $(FLOW_WORK),$(abspath $(OWN_FLOW)))/logs/sky130hd/$(TOP)/base

.PHONY: synth-timing stage-margins stage-margins-early rc-correlation rc-correlation-min

# Grade under judgement
# A block built at one period can be judged at another: GRADE_SDC names the constraints that the
# stage reports are timed with, and GRADE_SUFFIX keeps each grade's reports apart.
GRADE_SDC ?= $(FLOW_SDC)
GRADE_SUFFIX ?=

# Setup margin at synthesis, timed without wires
synth-timing: $(SYNTH_DIR)/timing$(GRADE_SUFFIX).rpt

$(SYNTH_DIR)/timing$(GRADE_SUFFIX).sha: FORCE $(SYNTH_NETLIST)
	@$(STAMP) $@ $(SYNTH_NETLIST) $(FLOW_KIT)/scripts/synth_timing.tcl $(GRADE_SDC) $(FLOW_KIT)/derates.tcl \
	  $(SIGNOFF_SDC_HELPER) $(TECH_OUTPUTS)

$(SYNTH_DIR)/timing$(GRADE_SUFFIX).rpt: $(SYNTH_DIR)/timing$(GRADE_SUFFIX).sha
	@set -o pipefail; TIMING_NETLIST=$(SYNTH_NETLIST) TIMING_REPORT=$@.new TIMING_SDC=$(GRADE_SDC) TECH_DIR=$(TECH_DIR) \
	  TOP=$(TOP) sta -no_init -exit $(FLOW_KIT)/scripts/synth_timing.tcl | grep "^synth timing"
	@mv $@.new $@

# Stage databases timed again with the grade's constraints
# Each stage keeps its own parasitics: the placement estimate before routing (priced by the slow
# corner's extraction rules after the clock tree, as the tree step and its repair price it), and
# the slow corner's extraction after routing.
STAGE_TIMING_DIR = $(OWN_DIR)/stage_timing$(GRADE_SUFFIX)
STAGE_TIMING_SCRIPT = $(FLOW_KIT)/scripts/stage_timing.tcl
stage_timing_db_place = $(OWN_FLOW)/placed.odb
stage_timing_db_cts = $(OWN_FLOW)/cts.odb
stage_timing_db_route = $(OWN_FLOW)/final.odb
stage_timing_parasitics_place = placement
stage_timing_parasitics_cts = placement
stage_timing_parasitics_route = $(OWN_FLOW)/final_slow.spef
stage_timing_tree_place = 0
stage_timing_tree_cts = 1
stage_timing_tree_route = 1
stage_timing_rules_cts = $(CLOCK_ESTIMATE_RULES)

.PRECIOUS: $(STAGE_TIMING_DIR)/%.sha
$(STAGE_TIMING_DIR)/%.sha: FORCE $$(stage_timing_db_$$*) $$(filter-out placement,$$(stage_timing_parasitics_$$*))
	@mkdir -p $(@D)
	@$(STAMP) $@ $(stage_timing_db_$*) $(filter-out placement,$(stage_timing_parasitics_$*)) $(stage_timing_rules_$*) \
	  $(STAGE_TIMING_SCRIPT) \
	  $(GRADE_SDC) $(FLOW_KIT)/derates.tcl $(SIGNOFF_SDC_HELPER) $(TECH_OUTPUTS)

$(STAGE_TIMING_DIR)/%.txt: $(STAGE_TIMING_DIR)/%.sha
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath $(STAGE_TIMING_SCRIPT)) RUN_LOG_NAME_STEM=8_stage_timing_$*$(GRADE_SUFFIX) \
	  STAGE_TIMING_DB=$(abspath $(stage_timing_db_$*)) STAGE_TIMING_SDC=$(abspath $(GRADE_SDC)) \
	  STAGE_TIMING_PARASITICS=$(if $(filter placement,$(stage_timing_parasitics_$*)),placement,$(abspath $(stage_timing_parasitics_$*))) \
	  STAGE_TIMING_TREE=$(stage_timing_tree_$*) \
	  STAGE_TIMING_RULES=$(stage_timing_rules_$*) \
	  STAGE_TIMING_REPORT=$(abspath $@)
	@grep -h "^stage_timing: setup" $@

# Setup margin of each stage, against the grade's period
# Each report is brought up to date first. A stage whose report cannot be made still gets its row,
# and fails there as missing or older than its database. Reports are remade when their inputs'
# content changes, so once all are made they are marked as current.
STAGE_REPORTS = $(SYNTH_DIR)/timing$(GRADE_SUFFIX).rpt $(foreach stage,place cts route,$(STAGE_TIMING_DIR)/$(stage).txt)

stage-margins:
	-@$(MAKE) --no-print-directory $(STAGE_REPORTS) && touch $(STAGE_REPORTS)
	python3 $(FLOW_KIT)/scripts/stage_margins.py --sdc $(GRADE_SDC) --clock $(FLOW_CLOCK) --retimed \
	  --synthesis $(SYNTH_DIR)/timing$(GRADE_SUFFIX).rpt $(SYNTH_NETLIST) \
	  --placement $(STAGE_TIMING_DIR)/place.txt $(OWN_FLOW)/placed.odb \
	  --clock-tree $(STAGE_TIMING_DIR)/cts.txt $(OWN_FLOW)/cts.odb \
	  --routing $(STAGE_TIMING_DIR)/route.txt $(OWN_FLOW)/final.odb

# Synthesis and placement alone, before the tree is built
stage-margins-early:
	-@$(MAKE) --no-print-directory $(wordlist 1,2,$(STAGE_REPORTS)) && touch $(wordlist 1,2,$(STAGE_REPORTS))
	python3 $(FLOW_KIT)/scripts/stage_margins.py --sdc $(GRADE_SDC) --clock $(FLOW_CLOCK) --retimed \
	  --stages synthesis,placement --synthesis $(SYNTH_DIR)/timing$(GRADE_SUFFIX).rpt $(SYNTH_NETLIST) \
	  --placement $(STAGE_TIMING_DIR)/place.txt $(OWN_FLOW)/placed.odb

# Estimated against extracted parasitics on the routed block
# The estimate is made on the global route stage by the tool that wrote it, since only that tool
# reads its database. The slow corner compares the max RC set, the fast corner the min set.
RC_CORRELATION_DEF ?= $(OWN_FLOW)/final.def
RC_CORRELATION_DB ?= $(OWN_FLOW)/grt.odb
# RC_CORRELATION_CHANGED names a file of the nets that a stage after the global route changed.
RC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_TECH_LEF_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
rc_liberty_slow = $(RC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
rc_liberty_fast = $(RC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

rc_correlation = python3 $(FLOW_KIT)/scripts/rc_correlation.py --corner $(1) --def $(RC_CORRELATION_DEF) \
	  --estimate-db $(RC_CORRELATION_DB) --estimate-tool $(PNR_EXE) --sdc $(GRADE_SDC) \
	  --liberty $(rc_liberty_$(1)) --layer-rc $(TECH_DIR)/layer_rc.tcl \
	  --sram-lef $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  --sram-lib $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	  --rules $(RC_RULES_DIR)/rules.openrcx.sky130A.$(rc_set_$(1)).calibre \
	  --tech-lef $(RC_TECH_LEF_DIR)/sky130_fd_sc_hd__$(rc_set_$(1)).tlef \
	  --openroad $(or $(OPENROAD),openroad) --threads $(THREADS) --work $(OWN_DIR)/rc_correlation$(2)$(GRADE_SUFFIX) \
	  $(if $(RC_CORRELATION_CHANGED),--changed-nets $(RC_CORRELATION_CHANGED))

rc-correlation:
	$(call rc_correlation,slow,)

rc-correlation-min:
	$(call rc_correlation,fast,_min)
