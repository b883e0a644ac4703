# Flow kit checks

OWN_DIR ?= $(BUILD)/own
OWN_FLOW ?= $(or $(FLOW_BUILD),$(BUILD)/flow)
OWN_FLOW_LOGS ?= $(or $(FLOW_WORK),$(abspath $(OWN_FLOW)))/logs/sky130hd/$(TOP)/base

.PHONY: synth-timing stage-margins rc-correlation rc-correlation-min

# Setup margin at synthesis, timed without wires
synth-timing: $(SYNTH_DIR)/timing.rpt

$(SYNTH_DIR)/timing.sha: FORCE $(SYNTH_NETLIST)
	@$(STAMP) $@ $(SYNTH_NETLIST) $(FLOW_KIT)/scripts/synth_timing.tcl $(FLOW_SDC) $(FLOW_KIT)/derates.tcl \
	  $(SIGNOFF_SDC_HELPER) $(TECH_OUTPUTS)

$(SYNTH_DIR)/timing.rpt: $(SYNTH_DIR)/timing.sha
	@set -o pipefail; TIMING_NETLIST=$(SYNTH_NETLIST) TIMING_REPORT=$@.new TIMING_SDC=$(FLOW_SDC) TECH_DIR=$(TECH_DIR) \
	  TOP=$(TOP) sta -no_init -exit $(FLOW_KIT)/scripts/synth_timing.tcl | grep "^synth timing"
	@mv $@.new $@

# Setup margin of each stage
# Each report is brought up to date first. A stage whose report cannot be made still gets its row,
# and fails there as missing or older than its database.
STAGE_REPORTS = $(SYNTH_DIR)/timing.rpt $(OWN_FLOW)/place_report.txt $(OWN_FLOW)/cts.odb $(OWN_FLOW)/route_report.txt

stage-margins:
	-@$(if $(STAGE_REPORTS),$(MAKE) --no-print-directory $(STAGE_REPORTS),true)
	python3 $(FLOW_KIT)/scripts/stage_margins.py --sdc $(FLOW_SDC) --clock $(FLOW_CLOCK) \
	  --synthesis $(SYNTH_DIR)/timing.rpt $(SYNTH_NETLIST) \
	  --placement $(OWN_FLOW)/place_report.txt $(OWN_FLOW)/placed.odb \
	  --clock-tree $(OWN_FLOW_LOGS)/4_1_cts.log $(OWN_FLOW)/cts.odb \
	  --routing $(OWN_FLOW)/route_report.txt $(OWN_FLOW)/final.odb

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
	  --estimate-db $(RC_CORRELATION_DB) --estimate-tool $(PNR_EXE) --sdc $(FLOW_SDC) \
	  --liberty $(rc_liberty_$(1)) --layer-rc $(TECH_DIR)/layer_rc.tcl \
	  --sram-lef $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  --sram-lib $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	  --rules $(RC_RULES_DIR)/rules.openrcx.sky130A.$(rc_set_$(1)).calibre \
	  --tech-lef $(RC_TECH_LEF_DIR)/sky130_fd_sc_hd__$(rc_set_$(1)).tlef \
	  --openroad $(or $(OPENROAD),openroad) --threads $(THREADS) --work $(OWN_DIR)/rc_correlation$(2) \
	  $(if $(RC_CORRELATION_CHANGED),--changed-nets $(RC_CORRELATION_CHANGED))

rc-correlation:
	$(call rc_correlation,slow,)

rc-correlation-min:
	$(call rc_correlation,fast,_min)
