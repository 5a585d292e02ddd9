# Scan shift and four-state reset simulations

SIMS_DIR := build/sims
SIM_THREADS ?= 4
export SIM_THREADS

# Netlist and chain order under test, set for these targets alone since other targets take other netlists
scan-shift scan-shift-bad: NETLIST ?= $(FLOW_DIR)/final.v
scan-shift scan-shift-bad: CHAINS ?= $(FLOW_DIR)/scan_chains.txt

# One bench build for each netlist name, so that the placed and final netlists keep their own
SCAN_BUILD = $(SIMS_DIR)/scan_shift/$(basename $(notdir $(NETLIST)))

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad

# Shift through every chain of a gate netlist on Verilator
scan-shift:
	scripts/scan_shift.sh $(NETLIST) $(CHAINS) $(SCAN_BUILD) $(SCAN_BUILD)/run

# The shift must fail on a chain file with two flops swapped and on a netlist with one scan_out inverted
scan-shift-bad:
	scripts/scan_shift_bad.sh $(NETLIST) $(CHAINS) $(SIMS_DIR)/scan_shift_bad $(SCAN_BUILD)

# Check the control outputs for X after each reset, on the RTL in Icarus
reset-x:
	scripts/reset_x.sh $(SIMS_DIR)/reset_x

# The reset check must fail on cpl_valid when its register has no reset
reset-x-bad:
	scripts/reset_x_bad.sh $(SIMS_DIR)/reset_x_bad
