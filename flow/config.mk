# Meridian-ACQ flow settings

## Design
MERIDIAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MERIDIAN_FLOW := $(MERIDIAN_ROOT)/flow
export DESIGN_NAME = meridian_acq
export DESIGN_NICKNAME = meridian_acq
export PLATFORM = sky130hd
export SYNTH_NETLIST_FILES ?= $(MERIDIAN_ROOT)/build/synth/meridian_acq.v
export SDC_FILE ?= $(MERIDIAN_ROOT)/constraints/func_3g2.sdc

## Technology
# The flow passes the folder of the technology set-up, and a run by hand takes the build folder's.
FLOW_TECH_DIR ?= $(MERIDIAN_ROOT)/build/tech
include $(MERIDIAN_ROOT)/flow_kit/corners.mk

# SRAM banks
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
export ADDITIONAL_LIBS = $(SRAM_LIB)

## Floorplan
# Fix the outline that 45% starting utilization gave for the frozen netlist
# Starting utilization counts the cells and macros of the netlist before scan: 438,624 um2 of
# cells and 2,276,308 um2 of SRAM in a 4,254.1 x 1,417.1 um core (3.00:1) give 45.0%.
export DIE_AREA = 0 0 4274.57 1438.05
export CORE_AREA = 10.12 10.88 4264.2 1428.0
export MACRO_PLACE_HALO = 10 10
export FOOTPRINT_TCL = $(MERIDIAN_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(MERIDIAN_FLOW)/scan_swap.tcl
export TAPCELL_TCL = $(MERIDIAN_FLOW)/tapcell.tcl
export PDN_TCL = $(MERIDIAN_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MERIDIAN_FLOW)/feed_points.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

## Place
# Cells take about a seventh of the area beside the macros, and a target density of 0.5 keeps
# the datapath compact. A site of padding on each side of every cell in global placement thins
# the pins in the middle of the south band, where global routing fell 2,290 tracks short on met1
# and met2 without it. A lower density of 0.4 spread the band but stretched the reset tree, and
# placement missed its margin by 3 ns. The routability mode stays off and the route layer
# adjustments wait for the route stage, because together they inflate the cells of a flat block
# and overfill the rest.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(MERIDIAN_FLOW)/global_place_hooks.tcl
export FLOW_KIT_DIR = $(MERIDIAN_ROOT)/flow_kit

# Spare cells
# Groups of control-logic spares go into the layout after global placement, near the control
# registers and ahead of the scan chains, so that a later fix can be made in metal alone. The ring
# domain gets groups of its own, since its registers are few but carry the register path.
export SPARE_GROUP_CELLS = sky130_fd_sc_hd__sdfrtp_1 2 sky130_fd_sc_hd__nand2_1 2 sky130_fd_sc_hd__nor2_1 2 \
  sky130_fd_sc_hd__inv_2 2 sky130_fd_sc_hd__a21oi_1 1 sky130_fd_sc_hd__o21ai_1 1 sky130_fd_sc_hd__mux2_1 2 \
  sky130_fd_sc_hd__xor2_1 1 sky130_fd_sc_hd__xnor2_1 1 sky130_fd_sc_hd__buf_4 1 sky130_fd_sc_hd__dlygate4sd3_1 1 \
  sky130_fd_sc_hd__diode_2 1
export SPARE_GROUPS = core_clk 54 ring_clk 10
export SPARE_TIE_CELL = sky130_fd_sc_hd__conb_1
export SPARE_HIGH_PINS = RESET_B SET_B
export SPARE_SCAN_ENABLE = SCE scan_en SCD
export SPARE_CONTROL_WIDTH = 16
export SPARE_CONTROL_UNITS = u_ring_node u_config u_status
export SPARE_PORT_PATTERNS = trig_* ts_* rd_*
export SPARE_KEEP_OUT =
export PRE_DETAIL_PLACE_TCL = $(MERIDIAN_FLOW)/tie_padding.tcl

## Clock tree
# The hook builds the core clock trunk, and the tree step builds the trees below its taps.
# Repair waits for the constraints to be read again with the tree built, so that the port
# budgets count from the mean clock arrival.
export PRE_CTS_TCL = $(MERIDIAN_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MERIDIAN_FLOW)/cts_repair.tcl
export MERIDIAN_SDC := $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

## Route
export PRE_GLOBAL_ROUTE_TCL = $(MERIDIAN_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(MERIDIAN_FLOW)/route_repair.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose

## Finish
export USE_FILL = 1
