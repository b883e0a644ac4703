# Meridian-ACQ flow hooks

FLOW_KIT ?= flow_kit
FLOW_SOURCE ?= flow
FLOW_SDC ?= constraints/func.sdc
FLOW_CLOCK = core_clk

# Hook scripts that each stage's stamp covers
FLOW_FLOORPLAN_FILES = $(addprefix $(FLOW_SOURCE)/,floorplan.tcl scan_swap.tcl tapcell.tcl pdn.tcl feed_points.tcl)
FLOW_PLACE_FILES = $(addprefix $(FLOW_SOURCE)/,global_place_hooks.tcl scan_stitch.tcl tie_padding.tcl) \
  $(addprefix $(FLOW_KIT)/,spare_cells.tcl spare_common.tcl)
FLOW_CTS_FILES = $(addprefix $(FLOW_SOURCE)/,clock_trunk.tcl clock_balance.tcl cts_repair.tcl tie_padding.tcl) \
  $(CLOCK_ESTIMATE_TCL)
FLOW_ROUTE_FILES = $(addprefix $(FLOW_SOURCE)/,route_layers.tcl route_repair.tcl tie_padding.tcl)
FLOW_PLACE_REPORT = $(FLOW_SOURCE)/place_report.tcl
FLOW_PLACE_REPORT_FILES = $(FLOW_SOURCE)/route_layers.tcl

# Feed points, scan chains and spare cells, which the hooks write beside the results
FLOW_FLOORPLAN_OUTPUTS = power_sources.toml
FLOW_PLACE_OUTPUTS = scan_chains.txt spares.txt
FLOW_SPARES = 1

# Hook messages shown after the clock tree
FLOW_CTS_MESSAGES = ^clock_trunk:\|^clock_estimate:\|^clock_balance: [^r]\|^cts_repair:

# Clocks, trunk nets, trunk taps and port registers of the clock reports
FLOW_CLOCKS = core_clk ring_clk
CLOCK_TRUNK_NETS = core_clk clock_trunk_
CLOCK_REPORT_TAPS = clock_trunk_tap_*/X
# The scan ports of the core chains count, as sign-off counts them, since they reach registers
# of the main clock in every mode.
CLOCK_REPORT_INPUTS = lane_data* rd_ready $(foreach chain,0 1 2 3 4 5 6 7,scan_in[$(chain)])
CLOCK_REPORT_OUTPUTS = trig_* ts_* rd_valid rd_data* rd_last $(foreach chain,0 1 2 3 4 5 6 7,scan_out[$(chain)])

ifndef PNR_EXE
include tools/tools.mk
endif

# The fill starts from the routed design after the ECO steps below
FLOW_ROUTED = $(FLOW_BUILD)/limit.odb

include $(FLOW_KIT)/stages.mk

# Repair the routed design in one scripted round, on request
# ECO_SPEF_DIR names sign-off's parasitics folder (CORNER.spef); the flow's extraction serves otherwise.
ECO_SPEF_DIR ?=
.PHONY: eco
eco: $(FLOW_BUILD)/eco.odb

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route_report.txt $(FLOW_SPEF) $(FLOW_SOURCE)/eco.tcl \
  $(FLOW_SOURCE)/eco_common.tcl
	@echo "flow: ECO round"
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SOURCE)/eco.tcl) RUN_LOG_NAME_STEM=7_eco EXTRACT_DIR=$(abspath $(FLOW_BUILD)) \
	  $(if $(ECO_SPEF_DIR),ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)))
	@grep -h "^eco:" $(FLOW_LOGS)/7_eco.log
	cp $(FLOW_RESULTS)/7_eco.odb $@

# Hand-off views
# The views for integration, SPEF and Liberty among them, are made here from the final database.
-include $(FLOW_SOURCE)/handoff.mk

# Input hold and electrical limits, repaired on the routed design
# Each input that misses hold without a port driver gets a delay cell behind its input buffer,
# timed at ff alone. Nets over the slew or load limit are then repaired at both corners. Both
# steps work on OpenRCX parasitics of the routed design.
FLOW_ECO_FILES = $(addprefix $(FLOW_SOURCE)/,eco_common.tcl tie_padding.tcl) $(FLOW_SDC)
FLOW_ECO_SDC = $(FLOW_BUILD)/func_without_driver.sdc
flow_eco_run = $(FLOW_ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SOURCE)/$(1).tcl) RUN_LOG_NAME_STEM=7_$(1) \
  ECO_INPUT_DB=$(abspath $(2)) ECO_PARASITICS=$(abspath $(FLOW_BUILD)/route) CORNERS='$(3)' \
  ECO_PORT_INPUTS='$(CLOCK_REPORT_INPUTS)' ECO_PORT_OUTPUTS='$(CLOCK_REPORT_OUTPUTS)' $(4)

$(FLOW_STAMPS)/port_hold.md5: FORCE
	$(call flow_stamp,$(FLOW_ECO_FILES) $(FLOW_SOURCE)/port_hold_eco.tcl,true)

$(FLOW_STAMPS)/limit.md5: FORCE
	$(call flow_stamp,$(FLOW_ECO_FILES) $(FLOW_SOURCE)/limit_eco.tcl,true)

$(FLOW_BUILD)/route_slow.spef: $(FLOW_BUILD)/route.odb $(FLOW_KIT)/extract.tcl $(FLOW_KIT)/write_def.tcl
	@echo "flow: extraction of the routed design before the ECO"
	@$(call flow_write_def,$<,$(FLOW_BUILD)/route.def)
	@$(call flow_extract,$(FLOW_BUILD)/route.def,route,typical)

$(FLOW_ECO_SDC): $(FLOW_STAMPS)/port_hold.md5
	@grep -q "^set_driving_cell" $(FLOW_SDC) || { echo "flow: no set_driving_cell in $(FLOW_SDC)"; exit 1; }
	grep -v "^set_driving_cell" $(FLOW_SDC) > $@

$(FLOW_BUILD)/port_hold.odb: $(FLOW_BUILD)/route_slow.spef $(FLOW_ECO_SDC) $(FLOW_STAMPS)/port_hold.md5
	@echo "flow: input hold ECO"
	$(call flow_eco_run,port_hold_eco,$(FLOW_BUILD)/route.odb,fast,ECO_SDC=$(abspath $(FLOW_ECO_SDC)))
	@grep -h "^port_hold_eco:\|^eco:" $(FLOW_LOGS)/7_port_hold_eco.log
	cp $(FLOW_RESULTS)/7_port_hold.odb $@

$(FLOW_BUILD)/limit.odb: $(FLOW_BUILD)/port_hold.odb $(FLOW_STAMPS)/limit.md5
	@echo "flow: limit ECO"
	$(call flow_eco_run,limit_eco,$<,slow fast,ECO_SDC=$(abspath $(FLOW_SDC)))
	@grep -h "^limit_eco:\|^eco:" $(FLOW_LOGS)/7_limit_eco.log
	cp $(FLOW_RESULTS)/7_limit.odb $@
	cat $(FLOW_RESULTS)/7_port_hold_nets.txt $(FLOW_RESULTS)/7_limit_nets.txt | sort -u > $(FLOW_BUILD)/port_eco_nets.txt

# The RC correlation leaves out the nets that the ECO changed after the global route
RC_CORRELATION_CHANGED = $(FLOW_BUILD)/port_eco_nets.txt

# Worst path of each class at each stage, timed with the grade's constraints
PATH_CLASSES_DIR = $(BUILD)/own/path_classes$(or $(GRADE_SUFFIX),)
PATH_CLASSES_STAGES = synthesis place cts route
path_classes_input_synthesis = PATH_CLASSES_NETLIST=$(abspath $(SYNTH_NETLIST))
path_classes_input_place = PATH_CLASSES_DB=$(abspath $(FLOW_BUILD)/placed.odb)
path_classes_input_cts = PATH_CLASSES_DB=$(abspath $(FLOW_BUILD)/cts.odb)
path_classes_input_route = PATH_CLASSES_DB=$(abspath $(FLOW_BUILD)/final.odb) \
  PATH_CLASSES_SPEF=$(abspath $(FLOW_BUILD)/final_slow.spef)

.PHONY: path-classes
path-classes:
	@mkdir -p $(PATH_CLASSES_DIR)
	@for stage in $(PATH_CLASSES_STAGES); do \
	  $(MAKE) --no-print-directory path-classes-$$stage || exit 1; \
	done
	@cat $(foreach stage,$(PATH_CLASSES_STAGES),$(PATH_CLASSES_DIR)/$(stage).txt)

path-classes-%:
	@mkdir -p $(PATH_CLASSES_DIR)
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SOURCE)/path_classes.tcl) RUN_LOG_NAME_STEM=8_path_classes_$*$(GRADE_SUFFIX) \
	  PATH_CLASSES_STAGE=$* $(path_classes_input_$*) PATH_CLASSES_SDC=$(abspath $(GRADE_SDC)) \
	  PATH_CLASSES_REPORT=$(abspath $(PATH_CLASSES_DIR))/$*.txt > /dev/null
	@test -s $(PATH_CLASSES_DIR)/$*.txt
