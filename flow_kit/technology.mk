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

.PHONY: tech
tech: $(TECH_DIR)/tech.mk

$(TECH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(FLOW_KIT)/tech/make_tech.py $(TECH_SOURCES)

$(TECH_DIR)/tech.mk: $(TECH_DIR)/inputs.sha
	python3 $(FLOW_KIT)/tech/make_tech.py --out $(TECH_DIR)
