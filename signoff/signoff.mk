# Meridian-ACQ sign-off and CI

SIGNOFF_CONFIG = signoff/meridian_acq.toml

# The 3.2 GS/s grade is the same configuration under its own name and constraints
SIGNOFF_DEFINES = $(if $(GRADE_SUFFIX),-D grade=$(GRADE_SUFFIX) -D "power_run=test=workload +period_ns=$(GRADE_PERIOD)")
SIGNOFF_SCRIPTS = synth-timing check-floorplan scan-shift reset-check stage-margins rc-correlation rc-correlation-min \
  $(if $(GRADE_SUFFIX),bench-grade)

# Function checks of CI
# Mutants joined once every bench run passed, and coverage at RTL freeze.
CI_FUNCTION_CHECKS = lock,design,bench,mutants,coverage
CI_STEPS = tech grade-sdc synth signoff-ci eco-bench-all place placed-check equivalence-placed signoff-early \
  check-floorplan margins-early-3g2

include $(FLOW_KIT)/signoff.mk

PLACED_CHECK_DIR = $(BUILD)/placed_check
PLACED_NETLIST = $(PLACED_CHECK_DIR)/$(TOP).v
OPENROAD ?= openroad

.PHONY: placed-check check-floorplan equivalence-placed signoff-3g2 grade-sdc margins-early-3g2 bench-grade \
  eco-bench-grade

# Whole sign-off at the 3.2 GS/s grade
signoff-3g2:
	$(MAKE) --no-print-directory signoff GRADE=3g2

# Testbench at the grade's core period
# Sign-off's bench check runs the testbench at its own default period, the 2.8 GS/s grade's.
bench-grade:
	$(MAKE) --no-print-directory bench BENCH_PERIOD=$(GRADE_PERIOD)

# Patched testbench of an ECO at the grade's core period
eco-bench-grade: eco-copy
	$(MAKE) --no-print-directory bench BENCH_PERIOD=$(GRADE_PERIOD) BENCH_DIR=$(ECO_BUILD)/bench$(GRADE_SUFFIX) \
	  BENCH_RTL="$$(echo $(ECO_BUILD)/$(ECO_RTL)/*.sv)" \
	  BENCH_SOURCES="$(addprefix $(ECO_BUILD)/,$(BENCH_SOURCES))"

# Synthesis and placement margins at the 3.2 GS/s grade
margins-early-3g2:
	$(MAKE) --no-print-directory stage-margins-early GRADE=3g2

# The 3.2 GS/s constraints follow the 2.8 GS/s ones
grade-sdc:
	python3 scripts/grade_sdc.py --check

# Placed netlist, legal macros and connected supplies
$(PLACED_NETLIST): $(PLACED_DEF) scripts/check_placed.tcl $(TECH_DIR)/tech.mk
	@mkdir -p $(@D)
	@echo "placed-check: $(PLACED_DEF)"
	@PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$@ SRAM_LEF=$(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  $(OPENROAD) -no_init -exit scripts/check_placed.tcl > $(PLACED_CHECK_DIR)/check.log 2>&1; \
	  echo $$? > $(PLACED_CHECK_DIR)/check.status
	@grep -E "^  (PASS|FAIL)|passed, .* failed" $(PLACED_CHECK_DIR)/check.log || true
	@test -s $@

placed-check: $(PLACED_NETLIST)
	@test "$$(cat $(PLACED_CHECK_DIR)/check.status)" = 0 || \
	  { echo "placed-check: failed, see $(PLACED_CHECK_DIR)/check.log"; exit 1; }

# Equivalence of the placed netlist with the RTL
# The stitched scan outputs are left out of the comparison.
EQUIVALENCE_NETLIST_placed = $(PLACED_NETLIST)
EQUIVALENCE_STAGES_placed = $(SYNTH_STAGES)
EQUIVALENCE_REMOVED_PORTS_placed = scan_out

equivalence-placed: placed-check $(BUILD)/equivalence-placed/verdict

# Floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF)
