# sky130hd libraries and corners

PDK_ROOT ?= /opt/pdk
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
include $(FLOW_TECH_DIR)/tech.mk
export DONT_USE_CELLS
export LAYER_PARASITICS_FILE
export CTS_BUF_LIST

# Slow corner for setup, fast for hold
# Macros that have a typical view only (ADDITIONAL_LIBS) are read at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# OpenRCX rules of the slow corner, by which the clock tree step prices its wires
export CLOCK_ESTIMATE_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
