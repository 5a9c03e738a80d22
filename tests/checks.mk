# ==========================================================================
# checks.mk : scan shift and four-state simulations
# ==========================================================================

.PHONY: four-state-sim scan-shift-sim

# --------------------------------------------------------------------------
# Four-state simulation (Icarus)
# --------------------------------------------------------------------------

# FOUR_STATE_RTL names another copy of the RTL, for example a mutant.
FOUR_STATE_RTL   ?= $(ECO_RTL)
FOUR_STATE_BUILD ?= build/fourstate

four-state-sim: eco-rtl
	tests/fourstate/run_fourstate.sh $(FOUR_STATE_RTL) $(FOUR_STATE_BUILD)

# --------------------------------------------------------------------------
# Scan shift simulation (Icarus, gate level)
# --------------------------------------------------------------------------

# The chain report is written when the chains are stitched, and again when
# the gate-cluster stage stitches them by cluster.
SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_CHAINS  ?= $(REPORTS)/scan_chains.txt
SCAN_BUILD   ?= build/scan

scan-shift-sim:
	PLATFORM_DIR=$(PLATFORM_DIR) tests/scan/run_scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)
