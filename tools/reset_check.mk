# Four-state reset check in Poppy

RESET_CHECK_DIR ?= $(BUILD)/own/reset_check$(GRADE_SUFFIX)
RESET_CHECK_BENCH ?= tests/reset_x_tb.sv
RESET_CHECK_TIMEOUT ?= 900
RESET_CHECK_PERIOD ?= $(or $(GRADE_PERIOD),11.428)
RESET_CHECK_SRAM_MODEL ?= tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
RESET_CHECK_RTL_MODELS ?= tb/models/sky130_fd_sc_hd__sdlclkp_1.v tb/models/sky130_fd_sc_hd__dfrtp_1.v tb/models/sky130_fd_sc_hd__conb_1.v
RESET_CHECK_KIT_MODELS ?= $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v)
RESET_CHECK_SYNTH_NETLIST ?= $(or $(SYNTH_NETLIST),$(BUILD)/synth/meridian_acq.v)
RESET_CHECK_FINAL_NETLIST ?= $(or $(FLOW_BUILD),$(BUILD)/flow)/final.v
RESET_CHECK_NAMES ?= rtl synth final

# Sources and options of each run
RESET_CHECK_FILES_rtl = $(RESET_CHECK_RTL_MODELS) $(RESET_CHECK_SRAM_MODEL) $(sort $(wildcard rtl/*.sv)) $(RESET_CHECK_BENCH)
RESET_CHECK_FILES_synth = $(RESET_CHECK_KIT_MODELS) $(RESET_CHECK_SRAM_MODEL) $(RESET_CHECK_SYNTH_NETLIST) $(RESET_CHECK_BENCH)
RESET_CHECK_FILES_final = $(RESET_CHECK_KIT_MODELS) $(RESET_CHECK_SRAM_MODEL) $(RESET_CHECK_FINAL_NETLIST) $(RESET_CHECK_BENCH)
RESET_CHECK_OPTIONS_rtl =
RESET_CHECK_OPTIONS_synth = -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify
RESET_CHECK_OPTIONS_final = -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify

.PHONY: reset-check

# Every run goes ahead after a failure
reset-check:
	@failed=0; \
	for name in $(RESET_CHECK_NAMES); do \
	  $(MAKE) --no-print-directory reset-check-$$name || failed=1; \
	done; \
	exit $$failed

# A run passes only on exit 0 with its last line PASS
reset-check-%:
	@mkdir -p $(RESET_CHECK_DIR)
	@for file in $(RESET_CHECK_FILES_$*); do \
	  test -s $$file || { echo "reset-check-$*: FAIL, $$file missing"; exit 1; }; \
	done
	@printf '%s\n' $(RESET_CHECK_FILES_$*) > $(RESET_CHECK_DIR)/$*.f
	@echo "reset-check-$*: poppy sim, log $(RESET_CHECK_DIR)/$*.log"
	@timeout $(RESET_CHECK_TIMEOUT) poppy sim -f $(RESET_CHECK_DIR)/$*.f $(RESET_CHECK_OPTIONS_$*) \
	  --top reset_x_tb --seed 1 +period_ns=$(RESET_CHECK_PERIOD) > $(RESET_CHECK_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  grep -h "^reset_x: \|^ERROR" $(RESET_CHECK_DIR)/$*.log; \
	  last=$$(grep "^reset_x: " $(RESET_CHECK_DIR)/$*.log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "reset_x: PASS" ]; then \
	    echo "reset-check-$*: FAIL, exit $$status"; exit 1; \
	  fi
	@echo "reset-check-$*: PASS"
