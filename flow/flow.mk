# Meridian-ACQ flow hooks

FLOW_KIT ?= flow_kit
FLOW_SOURCE ?= flow
FLOW_SDC ?= constraints/func.sdc
FLOW_CLOCK = core_clk

# Hook scripts that each stage's stamp covers
FLOW_FLOORPLAN_FILES = $(addprefix $(FLOW_SOURCE)/,floorplan.tcl scan_swap.tcl tapcell.tcl pdn.tcl feed_points.tcl)
FLOW_PLACE_FILES = $(addprefix $(FLOW_SOURCE)/,scan_stitch.tcl tie_padding.tcl)
FLOW_CTS_FILES = $(addprefix $(FLOW_SOURCE)/,clock_trunk.tcl clock_balance.tcl cts_repair.tcl tie_padding.tcl)
FLOW_ROUTE_FILES = $(addprefix $(FLOW_SOURCE)/,route_layers.tcl route_repair.tcl clock_balance.tcl tie_padding.tcl)
FLOW_PLACE_REPORT = $(FLOW_SOURCE)/place_report.tcl
FLOW_PLACE_REPORT_FILES = $(FLOW_SOURCE)/route_layers.tcl

# Feed points and scan chains, which the hooks write beside the results
FLOW_FLOORPLAN_OUTPUTS = power_sources.toml
FLOW_PLACE_OUTPUTS = scan_chains.txt

# Hook messages shown after the clock tree
FLOW_CTS_MESSAGES = ^clock_trunk:\|^clock_balance: [^r]\|^cts_repair:

# Trunk taps and port registers of the clock report
CLOCK_REPORT_TAPS = clock_trunk_tap_*/X
CLOCK_REPORT_INPUTS = lane_data* rd_ready
CLOCK_REPORT_OUTPUTS = trig_* ts_* rd_valid rd_data* rd_last

ifndef PNR_EXE
include tools/tools.mk
endif

include $(FLOW_KIT)/stages.mk

# Repair the routed design in one scripted round, on request
# ECO_SPEF_DIR names sign-off's parasitics folder (CORNER.spef); the flow's extraction serves otherwise.
ECO_SPEF_DIR ?=
.PHONY: eco
eco: $(FLOW_BUILD)/eco.odb

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route_report.txt $(FLOW_SPEF) $(FLOW_SOURCE)/eco.tcl
	@echo "flow: ECO round"
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SOURCE)/eco.tcl) RUN_LOG_NAME_STEM=7_eco EXTRACT_DIR=$(abspath $(FLOW_BUILD)) \
	  $(if $(ECO_SPEF_DIR),ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)))
	@grep -h "^eco:" $(FLOW_LOGS)/7_eco.log
	cp $(FLOW_RESULTS)/7_eco.odb $@

# Hand-off views
# The views for integration, SPEF and Liberty among them, are made here from the final database.
-include $(FLOW_SOURCE)/handoff.mk
