# Metal-only ECO

# make metal-eco ECO_LIST=FILE ECO_BASE=DIR ECO_OUT=DIR patches the release in ECO_BASE (final.odb,
# final.def and final.sdc) by the connection list, and writes the patched views into ECO_OUT.
ECO_ROUTING_LAYERS ?= met1-met5
ECO_DETAILED_ROUTE_ARGS ?=
ECO_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
ECO_LEFS = $(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
  $(abspath $(wildcard $(dir $(FLOW_TECH))*.lef))
ECO_SCRIPTS = $(addprefix $(FLOW_KIT)/,metal_eco.tcl metal_eco_route.tcl metal_eco_def.py spare_common.tcl fill_layers.py \
  gds_final.py)
ECO_WORK = $(abspath $(ECO_OUT))/flow
ECO_RESULTS = $(ECO_WORK)/results/sky130hd/$(TOP)/eco
ECO_VIEWS = $(addprefix $(ECO_OUT)/final.,odb def v sdc gds)

.PHONY: metal-eco
metal-eco: $(ECO_OUT)/compare.txt

ifneq ($(filter metal-eco,$(MAKECMDGOALS)),)
ifeq ($(and $(ECO_LIST),$(ECO_BASE),$(ECO_OUT)),)
$(error metal-eco needs ECO_LIST, ECO_BASE and ECO_OUT)
endif
endif

# Stamp the inputs by content
# The release's views are no prerequisites of their own, so that make never rebuilds a release
# (ECO_BASE may name the flow's folder).
$(ECO_OUT)/metal_eco.md5: FORCE
	$(call flow_stamp,$(ECO_LIST) $(addprefix $(ECO_BASE)/final.,odb def sdc) $(ECO_SCRIPTS),\
	  echo $(ECO_ROUTING_LAYERS) $(ECO_DETAILED_ROUTE_ARGS))

# Reconnect and route the changed nets, every other wire held
$(ECO_OUT)/eco.odb: $(ECO_OUT)/metal_eco.md5
	@echo "metal_eco: $(ECO_LIST) on $(ECO_BASE)"
	@mkdir -p $(ECO_OUT)
	@rm -f $@
	ECO_LIST=$(abspath $(ECO_LIST)) ECO_BASE=$(abspath $(ECO_BASE)) ECO_OUT=$(abspath $(ECO_OUT)) \
	  ECO_LEFS="$(ECO_LEFS)" ECO_THREADS=$(FLOW_CORES) ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) \
	  ECO_DETAILED_ROUTE_ARGS="$(ECO_DETAILED_ROUTE_ARGS)" \
	  $(PNR_EXE) -no_init -threads $(FLOW_CORES) -exit $(FLOW_KIT)/metal_eco.tcl > $(ECO_OUT)/metal_eco.log 2>&1 || \
	  { grep "^metal_eco\|ERROR" $(ECO_OUT)/metal_eco.log; tail -5 $(ECO_OUT)/metal_eco.log; rm -f $@; exit 1; }
	@grep "^metal_eco" $(ECO_OUT)/metal_eco.log

# Fill the metal again and write the final views as the flow does, placement untouched
$(ECO_OUT)/klayout_fill.lyt: $(FLOW_KIT)/fill_layers.py
	@mkdir -p $(ECO_OUT)
	python3 $< $(ECO_PLATFORM)/sky130hd.lyt $@

$(ECO_VIEWS) &: $(ECO_OUT)/eco.odb $(ECO_OUT)/klayout_fill.lyt
	@echo "metal_eco: fill and final views"
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_OUT)/eco.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_BASE)/final.sdc $(ECO_RESULTS)/5_route.sdc
	$(FLOW_ORFS) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco KLAYOUT_TECH_FILE=$(abspath $(ECO_OUT)/klayout_fill.lyt) \
	  RCX_RULES= do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	klayout -zz -r $(FLOW_KIT)/gds_final.py -rd gds=$(ECO_RESULTS)/6_final.gds
	for view in odb def v sdc gds; do cp $(ECO_RESULTS)/6_final.$$view $(ECO_OUT)/final.$$view; done

# Compare the final DEF with the release, fill included
$(ECO_OUT)/compare.txt: $(ECO_VIEWS)
	python3 $(FLOW_KIT)/metal_eco_def.py compare $(ECO_BASE)/final.def $(ECO_OUT)/final.def --fill \
	  --changed $(ECO_OUT)/work/changed_nets.txt $(ECO_OUT)/work/removed_nets.txt --routed $(ECO_OUT)/work/routed.def \
	  > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@
