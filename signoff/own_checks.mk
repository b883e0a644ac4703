# The project's own sign-off scripts

OWN_DIR ?= $(BUILD)/own
OWN_FLOW ?= $(or $(FLOW_BUILD),$(BUILD)/flow)
OWN_FLOW_LOGS ?= $(or $(FLOW_WORK),$(abspath $(OWN_FLOW)))/logs/sky130hd/$(TOP)/base

.PHONY: scan-shift stage-margins rc-correlation rc-correlation-min

# Scan shift through every chain
# The routed netlist is judged. SCAN_NETLIST=build/placed_check/meridian_acq.v judges the placed one,
# which placed-check writes.
SCAN_NETLIST ?= $(OWN_FLOW)/final.v
SCAN_CHAINS ?= $(OWN_FLOW)/scan_chains.txt

scan-shift:
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --top $(TOP) \
	  --sram-model tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	  --clock-gate-model tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
	  --work $(OWN_DIR)/scan_shift --threads $(THREADS)

# Four-state reset check
include tools/reset_check.mk

# Setup margin of each stage
# Each report is brought up to date first. A stage whose report cannot be made still gets its row,
# and fails there as missing or older than its database.
STAGE_REPORTS = $(SYNTH_DIR)/timing.rpt $(OWN_FLOW)/place_report.txt $(OWN_FLOW)/cts.odb $(OWN_FLOW)/route_report.txt

stage-margins:
	-@$(if $(STAGE_REPORTS),$(MAKE) --no-print-directory $(STAGE_REPORTS),true)
	python3 scripts/stage_margins.py --sdc constraints/func.sdc \
	  --synthesis $(SYNTH_DIR)/timing.rpt $(SYNTH_NETLIST) \
	  --placement $(OWN_FLOW)/place_report.txt $(OWN_FLOW)/placed.odb \
	  --clock-tree $(OWN_FLOW_LOGS)/4_1_cts.log $(OWN_FLOW)/cts.odb \
	  --routing $(OWN_FLOW)/route_report.txt $(OWN_FLOW)/final.odb

# Estimated against extracted parasitics on the routed block
# The estimate is made on the global route stage by the tool that wrote it, since only that tool
# reads its database. The slow corner compares the max RC set, the fast corner the min set.
RC_CORRELATION_DEF ?= $(OWN_FLOW)/final.def
RC_CORRELATION_DB ?= $(OWN_FLOW)/grt.odb
RC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_TECH_LEF_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
rc_liberty_slow = $(RC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
rc_liberty_fast = $(RC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
rc_set_slow = max
rc_set_fast = min

rc_correlation = python3 scripts/rc_correlation.py --corner $(1) --def $(RC_CORRELATION_DEF) \
	  --estimate-db $(RC_CORRELATION_DB) --estimate-tool $(PNR_EXE) --sdc constraints/func.sdc \
	  --liberty $(rc_liberty_$(1)) --layer-rc $(TECH_DIR)/layer_rc.tcl \
	  --sram-lef $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  --sram-lib $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	  --rules $(RC_RULES_DIR)/rules.openrcx.sky130A.$(rc_set_$(1)).calibre \
	  --tech-lef $(RC_TECH_LEF_DIR)/sky130_fd_sc_hd__$(rc_set_$(1)).tlef \
	  --openroad $(or $(OPENROAD),openroad) --threads $(THREADS) --work $(OWN_DIR)/rc_correlation$(2)

rc-correlation:
	$(call rc_correlation,slow,)

rc-correlation-min:
	$(call rc_correlation,fast,_min)
