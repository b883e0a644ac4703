# Floorplan to final views

FLOW_KIT ?= flow_kit
FLOW_SOURCE ?= flow
FLOW_CONFIG ?= $(FLOW_SOURCE)/config.mk
FLOW_BUILD ?= $(or $(BUILD),build)/flow
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/$(TOP).v)
FLOW_SDC ?= constraints/func.sdc
FLOW_TECH ?= $(or $(TECH_DIR),build/tech)/tech.mk
FLOW_CORES ?= 4
OPENROAD ?= openroad

FLOW_WORK := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/$(TOP)/base
FLOW_LOGS := $(FLOW_WORK)/logs/sky130hd/$(TOP)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/sky130hd/$(TOP)/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_ORFS = FLOW_SCAN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) FLOW_TECH_DIR=$(abspath $(dir $(FLOW_TECH))) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC))

# Settings of one stage: its section of the block's configuration
flow_settings = awk '/^\#\# /{on = ($$2 == "$(1)")} on' $(FLOW_CONFIG)

# Stamp a stage's inputs, touching the stamp only when their content changes
define flow_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) < /dev/null; $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Copy the files that a stage's hooks leave beside the results
flow_copy = $(foreach file,$(1),cp $(FLOW_RESULTS)/$(file) $(FLOW_BUILD)/$(file);)

.PHONY: floorplan place placed-def placed-picture place-report cts clock-report grt route finish \
  routed-picture route-report spare-report flow-clean FORCE

floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/placed.odb
placed-def: $(FLOW_BUILD)/placed.def
placed-picture: $(FLOW_BUILD)/placed.png
place-report: $(FLOW_BUILD)/place_report.txt

$(FLOW_STAMPS)/netlist.md5: FORCE $(FLOW_NETLIST) $(FLOW_TECH)
	$(call flow_stamp,$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_KIT)/corners.mk $(FLOW_KIT)/derates.tcl $(wildcard $(addprefix $(dir $(FLOW_TECH)),*.mk *.txt *.tcl *.lef *.lib)),$(call flow_settings,Design); $(call flow_settings,Technology))

$(FLOW_STAMPS)/floorplan.md5: FORCE
	$(call flow_stamp,$(FLOW_FLOORPLAN_FILES),$(call flow_settings,Floorplan))

$(FLOW_STAMPS)/place.md5: FORCE
	$(call flow_stamp,$(FLOW_PLACE_FILES),$(call flow_settings,Place))

$(FLOW_STAMPS)/cts.md5: FORCE
	$(call flow_stamp,$(FLOW_CTS_FILES),$(call flow_settings,Clock))

$(FLOW_STAMPS)/route.md5: FORCE
	$(call flow_stamp,$(FLOW_ROUTE_FILES),$(call flow_settings,Route))

$(FLOW_STAMPS)/finish.md5: FORCE
	$(call flow_stamp,$(addprefix $(FLOW_KIT)/,fill_layers.py gds_final.py),$(call flow_settings,Finish))

$(FLOW_STAMPS)/report.md5: FORCE
	$(call flow_stamp,$(FLOW_PLACE_REPORT) $(FLOW_PLACE_REPORT_FILES) $(FLOW_KIT)/picture.tcl,true)

# Read the netlist into a database
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/netlist.md5
	@echo "flow: reading $(FLOW_NETLIST)"
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth

# Floorplan, taps and power grid
$(FLOW_BUILD)/floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.md5
	@echo "flow: floorplan"
	$(FLOW_ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@
	$(call flow_copy,$(FLOW_FLOORPLAN_OUTPUTS))

# Global placement, repair and detailed placement
$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_STAMPS)/place.md5
	@echo "flow: placement"
	$(FLOW_ORFS) do-place
	cp $(FLOW_RESULTS)/3_place.odb $@
	$(call flow_copy,$(FLOW_PLACE_OUTPUTS))

# Hand over the placed design as DEF, with timing and congestion reports
$(FLOW_BUILD)/placed.def $(FLOW_BUILD)/place_report.txt &: $(FLOW_BUILD)/placed.odb $(FLOW_STAMPS)/report.md5
	@echo "flow: placed DEF and reports"
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath $(FLOW_PLACE_REPORT)) RUN_LOG_NAME_STEM=3_place_report
	cp $(FLOW_RESULTS)/3_place.def $(FLOW_BUILD)/placed.def
	cp $(FLOW_REPORTS)/3_place_report.txt $(FLOW_BUILD)/place_report.txt

# Draw the placed design
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed.def $(FLOW_STAMPS)/report.md5
	@echo "flow: picture"
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) run OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  RUN_SCRIPT=$(abspath $(FLOW_KIT)/picture.tcl) RUN_LOG_NAME_STEM=3_place_picture
	cp $(FLOW_RESULTS)/3_place.png $@

# Clock tree, and repair with the port budgets of the built tree
cts: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/cts_clock.txt

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/placed.odb $(FLOW_STAMPS)/cts.md5
	@echo "flow: clock tree"
	$(FLOW_ORFS) do-cts
	$(if $(FLOW_CTS_MESSAGES),@grep -h "$(FLOW_CTS_MESSAGES)" $(FLOW_LOGS)/4_1_cts.log)
	@grep -q "^clock_estimate: estimates follow .*calibre" $(FLOW_LOGS)/4_1_cts.log || \
	  { echo "flow: the clock tree hooks did not price the tree by the extraction rules"; exit 1; }
	cp $(FLOW_RESULTS)/4_cts.odb $@

# OpenRCX rules and the RC set of each corner
EXTRACT_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
rc_set_slow = max
rc_set_typical = nom
rc_set_fast = min

# Check the tap spread and the port registers' skew, one session a corner
# On the placement estimate, the clock's wires are priced by the corner's extraction rules, as in
# the clock tree step.
CLOCK_REPORT = $(FLOW_KIT)/scripts/clock_report.tcl
clock_report_run = $(FLOW_ORFS) run RUN_SCRIPT=$(abspath $(CLOCK_REPORT)) RUN_LOG_NAME_STEM=$(2)_clock_$(3) \
  CLOCK_REPORT_DB=$(abspath $(1)) CLOCK_REPORT_CORNER=$(3) CLOCK_REPORT_PARASITICS=$(4) \
  CLOCK_REPORT_SDC=$(abspath $(FLOW_SDC)) CLOCK_REPORT_CLOCK=$(FLOW_CLOCK) CLOCK_REPORT_TAPS='$(CLOCK_REPORT_TAPS)' \
  CLOCK_REPORT_INPUTS='$(CLOCK_REPORT_INPUTS)' CLOCK_REPORT_OUTPUTS='$(CLOCK_REPORT_OUTPUTS)' \
  CLOCK_REPORT_OFFSETS=$(abspath $(FLOW_BUILD))/$(2)_clock_$(3).csv CLOCK_ESTIMATE_RULES=$(EXTRACT_RULES).$(rc_set_$(3)).calibre \
  TYPICAL_LIB_FILES="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(abspath $(wildcard $(dir $(FLOW_TECH))*.lib))"

$(FLOW_BUILD)/cts_clock.txt: $(FLOW_BUILD)/cts.odb $(CLOCK_REPORT)
	@echo "flow: clock report after the tree"
	@rm -f $@
	$(call clock_report_run,$<,4_cts,slow,placement) CLOCK_REPORT_ESTIMATE=$(abspath $(FLOW_BUILD))/4_cts_clock_slow.spef
	$(call clock_report_run,$<,4_cts,typical,placement) CLOCK_REPORT_ESTIMATE=$(abspath $(FLOW_BUILD))/4_cts_clock_typical.spef
	$(call clock_report_run,$<,4_cts,fast,placement) CLOCK_REPORT_ESTIMATE=$(abspath $(FLOW_BUILD))/4_cts_clock_fast.spef
	@cat $(FLOW_LOGS)/4_cts_clock_{slow,typical,fast}.log | grep "^clock_report:" > $@

clock-report: $(FLOW_BUILD)/cts_clock.txt

# Global route with timing repair and antenna repair
grt: $(FLOW_BUILD)/grt.odb

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/cts.odb $(FLOW_STAMPS)/route.md5
	@echo "flow: global route"
	$(FLOW_ORFS) do-5_1_grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

# Detailed route and fill cells
route: $(FLOW_BUILD)/route.odb

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/grt.odb
	@echo "flow: detailed route"
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

# Metal fill and the final database
# The GDS takes a KLayout technology whose layer map names the kit's fill layers.
FLOW_FILL_TECH = $(FLOW_BUILD)/klayout_fill.lyt
FLOW_FINAL = $(addprefix $(FLOW_BUILD)/final.,odb def v sdc gds)
finish: $(FLOW_FINAL)

$(FLOW_FILL_TECH): $(FLOW_KIT)/fill_layers.py $(FLOW_STAMPS)/finish.md5
	python3 $< $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $@

# A block may repair the routed database before the fill (FLOW_ROUTED).
FLOW_ROUTED ?= $(FLOW_BUILD)/route.odb

$(FLOW_FINAL) &: $(FLOW_ROUTED) $(FLOW_FILL_TECH) $(FLOW_STAMPS)/finish.md5
	@echo "flow: fill and final views from $(FLOW_ROUTED)"
	cp $(FLOW_ROUTED) $(FLOW_RESULTS)/5_route.odb
	$(FLOW_ORFS) KLAYOUT_TECH_FILE=$(abspath $(FLOW_FILL_TECH)) RCX_RULES= \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	klayout -zz -r $(FLOW_KIT)/gds_final.py -rd gds=$(FLOW_RESULTS)/6_final.gds
	for view in odb def v sdc gds; do cp $(FLOW_RESULTS)/6_final.$$view $(FLOW_BUILD)/final.$$view; done

# Extract the routed design as sign-off does, one SPEF a corner
# flow_extract DEF,NAME[,typical] writes NAME_slow.spef and NAME_fast.spef, and NAME_typical.spef
# on request, into the flow's folder.
FLOW_SPEF = $(FLOW_BUILD)/final_slow.spef $(FLOW_BUILD)/final_fast.spef $(FLOW_BUILD)/final_typical.spef
flow_extract = EXTRACT_TECH_LEF=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  EXTRACT_CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  EXTRACT_MACRO_LEFS="$(abspath $(wildcard $(dir $(FLOW_TECH))*.lef))" EXTRACT_DEF=$(abspath $(1)) \
  EXTRACT_CORNERS="slow $(EXTRACT_RULES).max.calibre fast $(EXTRACT_RULES).min.calibre \
  $(if $(3),typical $(EXTRACT_RULES).nom.calibre)" EXTRACT_NAME=$(2) \
  EXTRACT_DIR=$(abspath $(FLOW_BUILD)) $(OPENROAD) -threads $(FLOW_CORES) -no_init -exit $(FLOW_KIT)/extract.tcl \
  > $(FLOW_BUILD)/extract_$(2).log 2>&1 || { tail -20 $(FLOW_BUILD)/extract_$(2).log; exit 1; }; \
  grep "^extract:" $(FLOW_BUILD)/extract_$(2).log

$(FLOW_SPEF) &: $(FLOW_BUILD)/final.def $(FLOW_KIT)/extract.tcl
	@echo "flow: extraction of the routed design"
	@$(call flow_extract,$<,final,typical)

# flow_write_def ODB,DEF writes a database as DEF, for extraction
flow_write_def = DEF_INPUT=$(abspath $(1)) DEF_OUTPUT=$(abspath $(2)) $(PNR_EXE) -no_init -exit $(FLOW_KIT)/write_def.tcl \
  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# Time both corners on extracted wires, and count violations
route-report: $(FLOW_BUILD)/route_report.txt

$(FLOW_BUILD)/route_report.txt: $(FLOW_BUILD)/final.odb $(FLOW_SPEF) $(FLOW_KIT)/route_report.tcl
	@echo "flow: routed design report"
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath $(FLOW_KIT)/route_report.tcl) RUN_LOG_NAME_STEM=6_route_report \
	  EXTRACT_DIR=$(abspath $(FLOW_BUILD))
	cp $(FLOW_REPORTS)/6_route_report.txt $@

# Check the clock of the routed design on its extracted wires
$(FLOW_BUILD)/final_clock.txt: $(FLOW_BUILD)/route_report.txt $(FLOW_SPEF) $(CLOCK_REPORT)
	@echo "flow: clock report of the routed design"
	@rm -f $@
	$(call clock_report_run,$(FLOW_BUILD)/final.odb,6_final,slow,$(abspath $(FLOW_BUILD))/final_slow.spef)
	$(call clock_report_run,$(FLOW_BUILD)/final.odb,6_final,typical,$(abspath $(FLOW_BUILD))/final_typical.spef)
	$(call clock_report_run,$(FLOW_BUILD)/final.odb,6_final,fast,$(abspath $(FLOW_BUILD))/final_fast.spef)
	@cat $(FLOW_LOGS)/6_final_clock_{slow,typical,fast}.log | grep "^clock_report:" > $@

route-report: $(FLOW_BUILD)/final_clock.txt $(FLOW_BUILD)/clock_agreement.txt $(FLOW_BUILD)/clock_wires.txt \
  $(FLOW_BUILD)/clock_figures.txt

# Compare the routed clock with the clock tree stage's estimate, register by register
CLOCK_AGREEMENT = $(FLOW_KIT)/scripts/clock_agreement.py
$(FLOW_BUILD)/clock_agreement.txt: $(FLOW_BUILD)/cts_clock.txt $(FLOW_BUILD)/final_clock.txt $(CLOCK_AGREEMENT)
	@rm -f $@.new
	for corner in slow typical fast; do \
	  python3 $(CLOCK_AGREEMENT) --corner $$corner --early $(FLOW_BUILD)/4_cts_clock_$$corner.csv \
	    --late $(FLOW_BUILD)/6_final_clock_$$corner.csv >> $@.new || exit 1; \
	done
	@mv $@.new $@
	@cat $@

# Report each clock's insertion delay, its buffers and its power at the typical corner
CLOCK_FIGURES = $(FLOW_KIT)/scripts/clock_figures.tcl
$(FLOW_BUILD)/clock_figures.txt: $(FLOW_BUILD)/final.odb $(FLOW_SPEF) $(CLOCK_FIGURES)
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath $(CLOCK_FIGURES)) RUN_LOG_NAME_STEM=6_clock_figures \
	  CLOCK_FIGURES_DB=$(abspath $<) CLOCK_FIGURES_CORNER=typical CLOCK_FIGURES_SDC=$(abspath $(FLOW_SDC)) \
	  CLOCK_FIGURES_SPEF=$(abspath $(FLOW_BUILD))/final_typical.spef \
	  TYPICAL_LIB_FILES="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  $(abspath $(wildcard $(dir $(FLOW_TECH))*.lib))"
	@grep "^clock_figures:" $(FLOW_LOGS)/6_clock_figures.log > $@
	@cat $@

# Measure the routed clock wires by level and layer, against the tree stage's estimate
CLOCK_WIRES = $(FLOW_KIT)/scripts/clock_wires.py
$(FLOW_BUILD)/clock_wires.txt: $(FLOW_BUILD)/final.def $(FLOW_SPEF) $(FLOW_BUILD)/cts_clock.txt $(CLOCK_WIRES)
	python3 $(CLOCK_WIRES) --def $< --clocks $(FLOW_CLOCKS) --trunk $(CLOCK_TRUNK_NETS) \
	  $(foreach corner,slow typical fast,--spef $(corner)=$(FLOW_BUILD)/final_$(corner).spef \
	  --estimate $(corner)=$(FLOW_BUILD)/4_cts_clock_$(corner).spef) > $@.new
	@mv $@.new $@
	@cat $@

# Check the spare cells of the routed design against their places at creation
# A block with spares sets FLOW_SPARES, and its placement hook writes spares.txt.
SPARE_REPORT = $(FLOW_KIT)/scripts/spare_report.tcl
$(FLOW_BUILD)/spare_report.txt: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/spares.txt $(FLOW_SPEF) $(SPARE_REPORT) \
  $(FLOW_KIT)/spare_common.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath $(SPARE_REPORT)) RUN_LOG_NAME_STEM=6_spare_report \
	  SPARE_REPORT_DB=$(abspath $<) SPARE_LIST=$(abspath $(FLOW_BUILD)/spares.txt) SPARE_REPORT_FILE=$(abspath $@).new \
	  SPARE_REPORT_SDC=$(abspath $(FLOW_SDC)) SPARE_REPORT_SPEF=$(abspath $(FLOW_BUILD))/final_typical.spef \
	  TYPICAL_LIB_FILES="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  $(abspath $(wildcard $(dir $(FLOW_TECH))*.lib))" > /dev/null
	@mv $@.new $@
	@cat $@

spare-report: $(FLOW_BUILD)/spare_report.txt
ifdef FLOW_SPARES
route-report: $(FLOW_BUILD)/spare_report.txt
endif

# Draw the routed design
routed-picture: $(FLOW_BUILD)/routed.png

$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/final.def $(FLOW_KIT)/routed_picture.tcl
	@echo "flow: routed picture"
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) run OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  RUN_SCRIPT=$(abspath $(FLOW_KIT)/routed_picture.tcl) RUN_LOG_NAME_STEM=6_routed_picture
	cp $(FLOW_RESULTS)/6_final.png $@
	cp $(FLOW_RESULTS)/6_final_small.png $(FLOW_BUILD)/routed_small.png

flow-clean:
	rm -rf $(FLOW_BUILD)
