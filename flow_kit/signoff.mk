# Sign-off and CI targets

SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_OUT ?= $(BUILD)/signoff$(GRADE_SUFFIX)
SIGNOFF_DEFINES ?=
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_DEFINES)

# Pass SIGNOFF_FLAGS=--record to renew runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=
SIGNOFF_LAYOUT = $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds
PLACED_DEF = $(FLOW_BUILD)/placed.def

# Own checks that the whole sign-off runs after the sign-off command, and the steps of CI
SIGNOFF_SCRIPTS ?= synth-timing stage-margins rc-correlation
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_STEPS ?= tech synth signoff-ci place signoff-early

.PHONY: signoff signoff-early signoff-bench signoff-quick signoff-ci ci

# Whole sign-off
# Every step runs even after a failure, so that one run lists all that is open. Each metal-only ECO
# in eco/ is then built on the released layout and judged by its own configuration.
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
	for eco in $(ECO_NAMES); do \
	  echo "signoff: ECO $$eco"; \
	  $(MAKE) --no-print-directory eco-signoff ECO=$$eco || { failed=1; echo "signoff: ECO $$eco failed"; }; \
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
signoff-ci:
	$(SIGNOFF_RUN) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci

# CI
# Each step runs even after a failure, and the last line counts the steps.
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

# Metal-only ECOs
include $(FLOW_KIT)/eco.mk
