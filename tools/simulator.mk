# Simulator command lines

BENCH_DIR ?= build/tb
BENCH_TESTS ?= workload align trigger decimation record_limits stop readout ring core_reset ring_reset lane_errors apply_reset
BENCH_PERIOD ?= 11.428
BENCH_SEED ?= 1
BENCH_RTL := $(sort $(wildcard rtl/*.sv))
BENCH_MODELS := tb/models/sky130_fd_sc_hd__sdlclkp_1.v tb/models/sky130_fd_sc_hd__dfrtp_1.v tb/models/sky130_fd_sc_hd__conb_1.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_SOURCES := tb/meridian_tb_pkg.sv tb/meridian_acq_tb.sv

.PHONY: bench-cases bench-build bench bench-poppy

bench-cases:
	python3 model/make_cases.py

$(BENCH_DIR)/verilator/Vmeridian_acq_tb: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module meridian_acq_tb \
	  --Mdir $(BENCH_DIR)/verilator $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES)

bench-build: $(BENCH_DIR)/verilator/Vmeridian_acq_tb

bench: bench-build
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/Vmeridian_acq_tb +test=$$test +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/logs/$$test.log | tail -1); \
	  printf '%-14s %-11s %6.2f s\n' $$test "$${result:-BENCH FAIL}" $$(echo "$$end - $$start" | bc); \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

$(BENCH_DIR)/poppy.f: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $@

bench-poppy: $(BENCH_DIR)/poppy.f
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; for test in $(BENCH_TESTS); do \
	  poppy sim -f $(BENCH_DIR)/poppy.f --top meridian_acq_tb --seed $(BENCH_SEED) +test=$$test +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/logs/poppy_$$test.log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/logs/poppy_$$test.log | tail -1); \
	  printf '%-14s %s\n' $$test "$${result:-BENCH FAIL}"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# Patched testbench of an ECO at another DESKEW_DEPTH, in Poppy
# The copy takes ECO_DEPTH as the block's parameter default and as the bench's own depth, and the runs of
# ECO_DEPTH_TESTS go at the specification's period into build/eco/NAME/depthN/bench.
ECO_DEPTH ?= 12
ECO_DEPTH_TESTS ?= core_reset ring
ECO_DEPTH_DIR = $(ECO_BUILD)/depth$(ECO_DEPTH)

.PHONY: eco-bench-depth
eco-bench-depth: eco-copy
	@rm -rf $(ECO_DEPTH_DIR) && mkdir -p $(ECO_DEPTH_DIR)
	@cp -R $(ECO_BUILD)/$(ECO_RTL) $(ECO_BUILD)/$(ECO_TESTS) $(ECO_DEPTH_DIR)/
	@python3 scripts/set_depth.py $(ECO_DEPTH) $(ECO_DEPTH_DIR)/$(ECO_RTL)/$(TOP).sv $(ECO_DEPTH_DIR)/$(ECO_TESTS)/$(TOP)_tb.sv
	@echo "eco: testbench of $(ECO) at DESKEW_DEPTH $(ECO_DEPTH), runs $(ECO_DEPTH_TESTS)"
	$(MAKE) --no-print-directory bench-poppy BENCH_TESTS="$(ECO_DEPTH_TESTS)" BENCH_DIR=$(ECO_DEPTH_DIR)/bench \
	  BENCH_RTL="$$(echo $(ECO_DEPTH_DIR)/$(ECO_RTL)/*.sv)" \
	  BENCH_SOURCES="$(addprefix $(ECO_DEPTH_DIR)/,$(BENCH_SOURCES))"
