# Hand-off views

FLOW_SOURCE ?= flow
FLOW_BUILD ?= $(or $(BUILD),build)/flow
PDK_ROOT ?= /opt/pdk
TECH_DIR ?= $(or $(BUILD),build)/tech
SIGNOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl

ifndef PNR_EXE
include tools/tools.mk
endif

# Each speed grade gets views of its own, with its functional constraints
HANDOFF_FUNC_SDC ?= $(or $(GRADE_SDC),constraints/func.sdc)
HANDOFF_DIR ?= $(or $(BUILD),build)/handoff$(GRADE_SUFFIX)
HANDOFF_STAMPS = $(HANDOFF_DIR)/stamps
HANDOFF_TOP = meridian_acq
HANDOFF_THREADS ?= $(or $(THREADS),4)
HANDOFF_DB = $(FLOW_BUILD)/final.odb
HANDOFF_STAMP = $(or $(STAMP),python3 flow_kit/scripts/stamp.py)
HANDOFF_EXTRACT = $(or $(FLOW_KIT),flow_kit)/extract.tcl
HANDOFF_DERATES = $(or $(FLOW_KIT),flow_kit)/derates.tcl
HANDOFF_CHECK = python3 $(FLOW_SOURCE)/handoff_check.py --top $(HANDOFF_TOP)
HANDOFF_RUN = HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_THREADS=$(HANDOFF_THREADS) $(PNR_EXE) -exit

# Corners and their extraction rules
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RC_ss_100C_1v60 = max
HANDOFF_RC_tt_025C_1v80 = nom
HANDOFF_RC_ff_n40C_1v95 = min
handoff_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(HANDOFF_RC_$(1)).calibre
handoff_liberty = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
  $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Modes, and the mode and corner of a name such as func_ss_100C_1v60
HANDOFF_MODES = func shift capture
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(patsubst $(call handoff_mode,$(1))_%,%,$(1))
handoff_source = $(if $(filter func,$(1)),$(HANDOFF_FUNC_SDC),constraints/$(1).sdc)
HANDOFF_SCENES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

HANDOFF_BASE = $(HANDOFF_DIR)/$(HANDOFF_TOP)
HANDOFF_NETLIST = $(HANDOFF_BASE).v
HANDOFF_LEF = $(HANDOFF_BASE).lef
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/model/func.sdc
HANDOFF_PORTS = $(HANDOFF_DIR)/ports
HANDOFF_WRITE = python3 $(FLOW_SOURCE)/handoff_write.py
HANDOFF_VIEWS = $(HANDOFF_BASE).gds $(HANDOFF_LEF) $(HANDOFF_NETLIST) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).lib $(HANDOFF_BASE)_$(corner).spef) \
  $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_BASE)_$(scene).sdc) $(HANDOFF_BASE)_spares.txt

# Time the ports at a corner (corner, constraints, report, log)
handoff_ports = HANDOFF_CORNER=$(1) HANDOFF_LIBERTY="$(call handoff_liberty,$(1))" \
  HANDOFF_SPEF=$(abspath $(HANDOFF_BASE)_$(1).spef) HANDOFF_SDC=$(abspath $(2)) HANDOFF_REPORT=$(abspath $(3)) \
  $(HANDOFF_RUN) $(FLOW_SOURCE)/handoff_ports.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }

.PHONY: handoff handoff-check FORCE
.PRECIOUS: $(HANDOFF_STAMPS)/spef_%.sha $(HANDOFF_STAMPS)/model_%.sha $(HANDOFF_STAMPS)/ports_source_%.sha \
  $(HANDOFF_STAMPS)/ports_model_%.sha $(HANDOFF_PORTS)/source_%.txt $(HANDOFF_PORTS)/model_%.txt
.SECONDEXPANSION:

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: views in $(HANDOFF_DIR)"
	@ls -l $(HANDOFF_VIEWS)

# Map the spare cells for ECOs at chip level
# The map is written only once the spare report has found every spare where it was created. A
# metal-only ECO brings its own map, with the spares that it used.
ifdef HANDOFF_SPARE_MAP
$(HANDOFF_BASE)_spares.txt: $(HANDOFF_SPARE_MAP)
	@mkdir -p $(@D)
	cp $< $@
else
$(HANDOFF_BASE)_spares.txt: $(FLOW_BUILD)/spare_report.txt $(FLOW_BUILD)/spares.txt
	@mkdir -p $(@D)
	@grep -q " 0 missing, 0 moved or resized, 0 not fixed in the layout" $< || \
	  { echo "handoff: the spare report finds spares changed, see $<"; exit 1; }
	awk 'BEGIN { print "# Spare cells of $(HANDOFF_TOP): instance, cell, x and y of the centre in um, clock of a flop, group" } \
	  !/^#/ { print $$2, $$3, $$4, $$5, $$6, $$1 }' $(FLOW_BUILD)/spares.txt > $@
endif

# Stamp each view's inputs
$(HANDOFF_STAMPS)/gds.sha: FORCE $(FLOW_BUILD)/final.gds
	@$(HANDOFF_STAMP) $@ $(FLOW_BUILD)/final.gds

$(HANDOFF_STAMPS)/lef.sha: FORCE $(HANDOFF_DB)
	@$(HANDOFF_STAMP) $@ $(HANDOFF_DB) $(FLOW_SOURCE)/handoff_abstract.tcl

$(HANDOFF_STAMPS)/netlist.sha: FORCE $(HANDOFF_DB)
	@$(HANDOFF_STAMP) $@ $(HANDOFF_DB) $(FLOW_SOURCE)/handoff_netlist.tcl

$(HANDOFF_STAMPS)/spef_%.sha: FORCE $(FLOW_BUILD)/final.def
	@$(HANDOFF_STAMP) $@ --text "$* $(HANDOFF_RC_$*)" $(FLOW_BUILD)/final.def $(HANDOFF_EXTRACT) \
	  $(call handoff_rules,$*)

$(HANDOFF_STAMPS)/constraints_model.sha: FORCE
	@$(HANDOFF_STAMP) $@ $(HANDOFF_FUNC_SDC) $(HANDOFF_DERATES)

$(HANDOFF_STAMPS)/ports_source_%.sha: FORCE $(HANDOFF_DB) $(HANDOFF_BASE)_$$(call handoff_corner,$$*).spef
	@$(HANDOFF_STAMP) $@ --text "$*" $(HANDOFF_DB) $(HANDOFF_BASE)_$(call handoff_corner,$*).spef \
	  $(call handoff_source,$(call handoff_mode,$*)) $(HANDOFF_DERATES) $(SIGNOFF_SDC_HELPER) $(FLOW_SOURCE)/handoff_ports.tcl \
	  $(call handoff_liberty,$(call handoff_corner,$*))

$(HANDOFF_STAMPS)/ports_model_%.sha: FORCE $(HANDOFF_DB) $(HANDOFF_BASE)_%.spef $(HANDOFF_MODEL_SDC)
	@$(HANDOFF_STAMP) $@ --text "$*" $(HANDOFF_DB) $(HANDOFF_BASE)_$*.spef $(HANDOFF_MODEL_SDC) \
	  $(SIGNOFF_SDC_HELPER) $(FLOW_SOURCE)/handoff_ports.tcl $(call handoff_liberty,$*)

# Copy the final GDS, whose pins already stand on the drawing datatype too
# The LEF and netlist are only read by the checks, so they are ordered ahead without causing a rebuild.
$(HANDOFF_BASE).gds: $(HANDOFF_STAMPS)/gds.sha | $(HANDOFF_LEF) $(HANDOFF_NETLIST)
	@echo "handoff: GDS"
	cp $(FLOW_BUILD)/final.gds $@.new
	$(HANDOFF_CHECK) gds $@.new --netlist $(HANDOFF_NETLIST) --lef $(HANDOFF_LEF)
	@mv $@.new $@

# Write the abstract with pins and obstructions
$(HANDOFF_LEF): $(HANDOFF_STAMPS)/lef.sha | $(HANDOFF_NETLIST)
	@echo "handoff: abstract LEF"
	HANDOFF_LEF=$(abspath $@.new) $(HANDOFF_RUN) $(FLOW_SOURCE)/handoff_abstract.tcl > $(HANDOFF_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/abstract.log; exit 1; }
	@grep -h "^handoff_abstract:" $(HANDOFF_DIR)/abstract.log
	$(HANDOFF_CHECK) lef $@.new --netlist $(HANDOFF_NETLIST)
	@mv $@.new $@

# Write the netlist without fill, taps and decaps
$(HANDOFF_NETLIST): $(HANDOFF_STAMPS)/netlist.sha
	@echo "handoff: netlist"
	HANDOFF_NETLIST=$(abspath $@.new) $(HANDOFF_RUN) $(FLOW_SOURCE)/handoff_netlist.tcl > $(HANDOFF_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/netlist.log; exit 1; }
	@grep -h "^handoff_netlist:" $(HANDOFF_DIR)/netlist.log
	$(HANDOFF_CHECK) netlist $@.new
	@mv $@.new $@

# Extract each corner in a session of its own, with OpenRCX as sign-off does
$(HANDOFF_BASE)_%.spef: $(HANDOFF_STAMPS)/spef_%.sha | $(HANDOFF_NETLIST)
	@echo "handoff: parasitics at $* with the $(HANDOFF_RC_$*) rules"
	@mkdir -p $(HANDOFF_DIR)/spef_$*
	EXTRACT_TECH_LEF=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  EXTRACT_CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  EXTRACT_MACRO_LEFS="$(abspath $(wildcard $(TECH_DIR)/*.lef))" EXTRACT_DEF=$(abspath $(FLOW_BUILD)/final.def) \
	  EXTRACT_CORNERS="$* $(call handoff_rules,$*)" EXTRACT_DIR=$(abspath $(HANDOFF_DIR)/spef_$*) \
	  $(or $(OPENROAD),openroad) -threads $(HANDOFF_THREADS) -no_init -exit $(HANDOFF_EXTRACT) \
	  > $(HANDOFF_DIR)/spef_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/spef_$*.log; exit 1; }
	@grep -h "^extract:" $(HANDOFF_DIR)/spef_$*.log
	mv $(HANDOFF_DIR)/spef_$*/final_$*.spef $@.new
	$(HANDOFF_CHECK) spef $@.new --netlist $(HANDOFF_NETLIST)
	@mv $@.new $@

# Leave the port drive out of the model's constraints
# The driving cell's delay would be counted into every arc of the model and again at the top.
$(HANDOFF_MODEL_SDC): $(HANDOFF_STAMPS)/constraints_model.sha
	@mkdir -p $(@D)
	@grep -q "^set_driving_cell" $(HANDOFF_FUNC_SDC) || { echo "handoff: no set_driving_cell in $(HANDOFF_FUNC_SDC)"; exit 1; }
	grep -v "^set_driving_cell" $(HANDOFF_FUNC_SDC) > $@

# Write each corner's timing model in a session of its own, on that corner's parasitics
# The layout flow's scan_en stays free, so that scan_in and scan_en get arcs in the model.
$(HANDOFF_STAMPS)/model_%.sha: FORCE $(HANDOFF_DB) $(HANDOFF_BASE)_%.spef $(HANDOFF_MODEL_SDC)
	@$(HANDOFF_STAMP) $@ --text "$*" $(HANDOFF_DB) $(HANDOFF_BASE)_$*.spef $(HANDOFF_MODEL_SDC) \
	  $(SIGNOFF_SDC_HELPER) $(FLOW_SOURCE)/handoff_timing.tcl $(FLOW_SOURCE)/handoff_write.py \
	  $(call handoff_liberty,$*)

# Measure the mean clock arrival under the model's own constraints, which have no port drivers
$(HANDOFF_PORTS)/model_%.txt: $(HANDOFF_STAMPS)/ports_model_%.sha
	@echo "handoff: port timing at $* with the model's constraints"
	@mkdir -p $(@D)
	FLOW_SCAN_FREE=1 $(call handoff_ports,$*,$(HANDOFF_MODEL_SDC),$@.new,$(HANDOFF_PORTS)/model_$*.log)
	@grep -h "^handoff_ports: .* mean" $(HANDOFF_PORTS)/model_$*.log
	@mv $@.new $@

# Mark the model as an estimate, and hold its port arcs to the budgets from that mean arrival
$(HANDOFF_BASE)_%.lib: $(HANDOFF_STAMPS)/model_%.sha $(HANDOFF_PORTS)/model_%.txt | $(HANDOFF_NETLIST)
	@echo "handoff: timing model at $*"
	FLOW_SCAN_FREE=1 HANDOFF_CORNER=$* HANDOFF_LIBERTY="$(call handoff_liberty,$*)" \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_BASE)_$*.spef) HANDOFF_SDC=$(abspath $(HANDOFF_MODEL_SDC)) \
	  HANDOFF_SRAM_PORTS=$(abspath $(HANDOFF_DIR)/model_$*_sram.txt) \
	  HANDOFF_MODEL=$(abspath $@.new) $(HANDOFF_RUN) $(FLOW_SOURCE)/handoff_timing.tcl > $(HANDOFF_DIR)/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/model_$*.log; exit 1; }
	@grep -h "^handoff_timing:\|WARNING" $(HANDOFF_DIR)/model_$*.log
	$(HANDOFF_WRITE) note $@.new $(HANDOFF_DIR)/model_$*_sram.txt
	$(HANDOFF_CHECK) liberty $@.new --netlist $(HANDOFF_NETLIST) --sdc $(HANDOFF_MODEL_SDC) \
	  --budget $(HANDOFF_FUNC_SDC) --report $(HANDOFF_PORTS)/model_$*.txt
	@mv $@.new $@

# Time the ports with the constraints as the layout flow reads them, which give the mean clock arrival
$(HANDOFF_PORTS)/source_%.txt: $(HANDOFF_STAMPS)/ports_source_%.sha
	@echo "handoff: port timing at $(call handoff_corner,$*) with $(call handoff_source,$(call handoff_mode,$*))"
	@mkdir -p $(@D)
	$(call handoff_ports,$(call handoff_corner,$*),$(call handoff_source,$(call handoff_mode,$*)),$@.new,$(HANDOFF_PORTS)/source_$*.log)
	@grep -h "^handoff_ports: .* mean" $(HANDOFF_PORTS)/source_$*.log
	@mv $@.new $@

# Write the constraints of each mode and corner with that arrival folded into the port delays
# The copy then sources nothing. It must time every port group as the source does, give or take
# the derates and common-path credit that the source takes at its reference register.
$(HANDOFF_BASE)_%.sdc: $(HANDOFF_PORTS)/source_%.txt $$(call handoff_source,$$(call handoff_mode,$$*)) $(HANDOFF_DERATES) \
  $(FLOW_SOURCE)/handoff_write.py | $(HANDOFF_NETLIST)
	@echo "handoff: $(call handoff_mode,$*) constraints at $(call handoff_corner,$*)"
	$(HANDOFF_WRITE) sdc $(call handoff_source,$(call handoff_mode,$*)) $< $@.new
	$(HANDOFF_CHECK) sdc $@.new --netlist $(HANDOFF_NETLIST) --source $(call handoff_source,$(call handoff_mode,$*)) --report $<
	$(call handoff_ports,$(call handoff_corner,$*),$@.new,$(HANDOFF_PORTS)/delivered_$*.txt,$(HANDOFF_PORTS)/delivered_$*.log)
	$(HANDOFF_CHECK) ports $(HANDOFF_PORTS)/delivered_$*.txt --report $<
	@mv $@.new $@

# Check the views as they stand
handoff-check:
	$(HANDOFF_CHECK) netlist $(HANDOFF_NETLIST)
	$(HANDOFF_CHECK) lef $(HANDOFF_LEF) --netlist $(HANDOFF_NETLIST)
	$(HANDOFF_CHECK) gds $(HANDOFF_BASE).gds --netlist $(HANDOFF_NETLIST) --lef $(HANDOFF_LEF)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_CHECK) spef $(HANDOFF_BASE)_$$corner.spef --netlist $(HANDOFF_NETLIST) || exit 1; \
	  $(HANDOFF_CHECK) liberty $(HANDOFF_BASE)_$$corner.lib --netlist $(HANDOFF_NETLIST) --sdc $(HANDOFF_MODEL_SDC) \
	    --budget $(HANDOFF_FUNC_SDC) --report $(HANDOFF_PORTS)/model_$$corner.txt || exit 1; \
	done
	@for scene in $(HANDOFF_SCENES); do \
	  mode=$${scene%%_*}; source=constraints/$$mode.sdc; [ $$mode = func ] && source=$(HANDOFF_FUNC_SDC); \
	  $(HANDOFF_CHECK) sdc $(HANDOFF_BASE)_$$scene.sdc --netlist $(HANDOFF_NETLIST) --source $$source \
	    --report $(HANDOFF_PORTS)/source_$$scene.txt || exit 1; \
	  $(HANDOFF_CHECK) ports $(HANDOFF_PORTS)/delivered_$$scene.txt --report $(HANDOFF_PORTS)/source_$$scene.txt || exit 1; \
	done

FORCE:

# Hand-off views of a metal-only ECO
# The views are written by this file alone, so that no rule of the flow can touch the ECO's layout.
ECO_HANDOFF_DIR = $(BUILD)/eco/$(ECO)/handoff$(GRADE_SUFFIX)
ECO_SPARE_MAP = $(BUILD)/eco/$(ECO)/spare_map.txt

.PHONY: eco-handoff
eco-handoff: eco-layout
	python3 $(FLOW_KIT)/eco_spare_map.py $(FLOW_BUILD)/spares.txt $(BUILD)/eco/$(ECO)/flow/final.def \
	  $(foreach name,$(call eco_chain,$(ECO)),--report $(BUILD)/eco/$(name)/flow/eco_report.txt) --top $(HANDOFF_TOP) \
	  > $(ECO_SPARE_MAP).new
	@mv $(ECO_SPARE_MAP).new $(ECO_SPARE_MAP)
	@tail -1 $(ECO_SPARE_MAP)
	$(MAKE) --no-print-directory -f $(FLOW_SOURCE)/handoff.mk handoff BUILD=$(BUILD) THREADS=$(THREADS) \
	  FLOW_BUILD=$(BUILD)/eco/$(ECO)/flow HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_FUNC_SDC=$(GRADE_SDC) \
	  HANDOFF_SPARE_MAP=$(ECO_SPARE_MAP)
