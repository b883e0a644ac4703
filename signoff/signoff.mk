# Sign-off and CI targets

SIGNOFF_CONFIG = signoff/meridian_acq.toml
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

# Pass SIGNOFF_FLAGS=--record to renew runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=
SIGNOFF_LAYOUT = $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds
PLACED_DEF = $(FLOW_BUILD)/placed.def
PLACED_CHECK_DIR = $(BUILD)/placed_check
PLACED_NETLIST = $(PLACED_CHECK_DIR)/$(TOP).v
OPENROAD ?= openroad

# The project's own sign-off scripts, as make targets
SIGNOFF_SCRIPTS = synth-timing check-floorplan scan-shift reset-check stage-margins rc-correlation rc-correlation-min

.PHONY: signoff signoff-early signoff-bench signoff-quick signoff-ci placed-check check-floorplan \
  equivalence-placed ci

# Whole sign-off
# Every step runs even after a failure, so that one run lists all that is open.
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUT)
	@failed=0; \
	echo "signoff: checks into $(SIGNOFF_OUT)/full"; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || failed=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: $$script"; \
	  $(MAKE) --no-print-directory $$script || { failed=1; echo "signoff: $$script failed"; }; \
	done; \
	exit $$failed

# Constraints and taps on the placed design
signoff-early: $(PLACED_DEF)
	$(SIGNOFF_RUN) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Design description and testbench
signoff-bench:
	$(SIGNOFF_RUN) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Slack and electrical checks on the routed layout as it stands
signoff-quick:
	$(SIGNOFF_RUN) --only slack,electrical --out $(SIGNOFF_OUT)/quick

# Function checks of CI
# Mutants joined once every bench run passed, and coverage at RTL freeze.
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

signoff-ci:
	$(SIGNOFF_RUN) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci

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

# CI
# Each step runs even after a failure, and the last line counts the steps.
CI_STEPS = tech synth signoff-ci place placed-check equivalence-placed signoff-early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
