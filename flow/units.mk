# ==========================================================================
# units.mk : synthesis of one unit out of context
# ==========================================================================
# make unit-synth UNIT=pmi_fft [UNIT_BUILD=build/units/pmi_fft]
#                 [UNIT_SETTINGS='ADDER_MAP_FILE=...']

UNIT          ?= pmi_capacity
UNIT_BUILD    ?= build/units/$(UNIT)
UNIT_CORES    ?= 4
UNIT_SETTINGS ?=

.PHONY: unit-synth

unit-synth:
	rm -rf $(UNIT_BUILD)
	mkdir -p $(UNIT_BUILD)
	/usr/bin/time -f 'unit synth: elapsed %e s, peak %M kB' \
	    $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(abspath $(UNIT_BUILD))/orfs \
	    NUM_CORES=$(UNIT_CORES) \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    DESIGN_NAME=$(UNIT) DESIGN_NICKNAME=$(UNIT) \
	    SDC_FILE=$(CURDIR)/flow/sdc/unit.sdc \
	    $(UNIT_SETTINGS) synth > $(UNIT_BUILD)/synth.log 2>&1 \
	    || { tail -30 $(UNIT_BUILD)/synth.log; exit 1; }
	env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(abspath $(UNIT_BUILD)) FLOW_DIR=$(CURDIR)/flow \
	    NUM_CORES=$(UNIT_CORES) UNIT=$(UNIT) \
	    UNIT_ODB=$(abspath $(UNIT_BUILD))/orfs/results/asap7/$(UNIT)/base/1_synth.odb \
	    openroad -exit -no_init $(SCRIPTS)/unit_report.tcl > $(UNIT_BUILD)/report.txt 2>&1 \
	    || { tail -30 $(UNIT_BUILD)/report.txt; exit 1; }
	@grep -E '^(unit|worst path|failing|block) ' $(UNIT_BUILD)/report.txt
