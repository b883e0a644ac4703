# The project's own sign-off scripts

# Synthesis margin, stage margins and RC correlation
include $(FLOW_KIT)/checks.mk

.PHONY: scan-shift

# Scan shift through every chain
# The routed netlist is judged. SCAN_NETLIST=build/placed_check/meridian_acq.v judges the placed one,
# which placed-check writes.
SCAN_NETLIST ?= $(OWN_FLOW)/final.v
SCAN_CHAINS ?= $(OWN_FLOW)/scan_chains.txt

scan-shift:
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --top $(TOP) \
	  --sram-model tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	  --clock-gate-model tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
	  --work $(OWN_DIR)/scan_shift --threads $(THREADS)

# Four-state reset check
include tools/reset_check.mk
