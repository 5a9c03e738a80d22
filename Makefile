# ==========================================================================
# Makefile : LAJES-PMI build, flow and checks
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export TMPDIR := /tmp

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES    := 8
ROUTE_CORES  := 8

BUILD   := build/flow
LOGS    := $(BUILD)/logs
REPORTS := $(BUILD)/reports
SCRIPTS := flow/scripts

FROZEN_RTL := rtl/pmi_pkg.sv $(filter-out rtl/pmi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ECO_RTL    := build/eco/rtl
RTL        := $(patsubst rtl/%,$(ECO_RTL)/%,$(FROZEN_RTL))
ECO_PATCH  := $(sort $(wildcard eco/*.patch))
SDC_FUNC   := flow/sdc/lajes_pmi_func.sdc
SDC_FLOW   := flow/sdc/lajes_pmi_flow.sdc $(SDC_FUNC)

.PHONY: eco-rtl unit-synth all flow synth floorplan scan-swap pdn gpl scan-stitch dpl gate-clusters place cts grt route final gds \
        flow-report layout-picture routed-picture check-floorplan ci-flow ci clean-flow FORCE \
        check-generated model-test capacity-cases signoff-function signoff-early power-sources signoff check-clock \
        signoff-excerpts

all: flow

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, whatever their
# dates. Its stamp holds one hash over those inputs and the stage's settings,
# and is rewritten only when that hash changes.
define stamp
@mkdir -p $(@D) $(LOGS)
@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(STAGE_SETTINGS)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# --------------------------------------------------------------------------
# RTL with the ECO patches
# --------------------------------------------------------------------------

# The frozen RTL stays as it is in rtl/. Its fixes are patches in eco/, which
# are applied to a copy that synthesis, the benches and sign-off read. A file
# of the copy is rewritten only when its content changes.
$(ECO_RTL)/.applied: $(FROZEN_RTL) $(ECO_PATCH)
	rm -rf build/eco/work
	mkdir -p build/eco/work $(ECO_RTL)
	cp -r rtl build/eco/work/
	for patch in $(ECO_PATCH); do patch -s -p1 -d build/eco/work < $$patch; done
	for file in build/eco/work/rtl/*.sv; do \
	  cmp -s $$file $(ECO_RTL)/$${file##*/} || cp $$file $(ECO_RTL)/; \
	done
	rm -rf build/eco/work
	touch $@

$(RTL): $(ECO_RTL)/.applied

eco-rtl: $(ECO_RTL)/.applied

# --------------------------------------------------------------------------
# Synthesis (ORFS)
# --------------------------------------------------------------------------

# The platform sets DONT_USE_CELLS itself, so the whole list is given here.
# DFFHQx4 has no scan twin, and SLVT is kept for repair after synthesis.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(abspath $(BUILD))/orfs \
        NUM_CORES=$(NUM_CORES) \
        DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/lajes_pmi/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/lajes_pmi/base

$(BUILD)/1_synth.hash: private STAGE_SETTINGS = $(SYNTH_DONT_USE) $(NUM_CORES)
$(BUILD)/1_synth.hash: $(RTL) flow/config.mk $(SDC_FUNC) FORCE
	$(stamp)

$(BUILD)/1_synth.odb: $(BUILD)/1_synth.hash
	rm -rf $(BUILD)/orfs
	@echo "synth: log in $(LOGS)/1_synth.log"
	/usr/bin/time -f 'synth: elapsed %e s, peak %M kB' $(ORFS) synth > $(LOGS)/1_synth.log 2>&1 \
	    || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	@mkdir -p $(REPORTS)
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(BUILD)/1_synth.v: $(BUILD)/1_synth.odb

synth: $(BUILD)/1_synth.odb

# --------------------------------------------------------------------------
# Own stages (OpenROAD)
# --------------------------------------------------------------------------

OPENROAD := env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(abspath $(BUILD)) \
            FLOW_DIR=$(CURDIR)/flow NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES) \
            openroad -exit -no_init

# $(call openroad_stage,database,script,previous database): each stage reads
# the previous database and writes its own, with a log of the same name.
define openroad_stage
$(BUILD)/$(1).hash: $(SCRIPTS)/$(2).tcl $(SCRIPTS)/load.tcl $(SDC_FLOW) $(3) FORCE
	$$(stamp)

$(BUILD)/$(1).odb: $(BUILD)/$(1).hash
	@echo "$(2): log in $(LOGS)/$(1).log"
	/usr/bin/time -f '$(2): elapsed %e s, peak %M kB' $(OPENROAD) $(SCRIPTS)/$(2).tcl \
	    > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef

$(eval $(call openroad_stage,2_1_floorplan,floorplan,$(BUILD)/1_synth.odb))
$(eval $(call openroad_stage,2_2_scan_swap,scan_swap,$(BUILD)/2_1_floorplan.odb))
$(eval $(call openroad_stage,2_3_pdn,pdn,$(BUILD)/2_2_scan_swap.odb))
$(eval $(call openroad_stage,3_1_gpl,gpl,$(BUILD)/2_3_pdn.odb))
$(eval $(call openroad_stage,3_2_scan_stitch,scan_stitch,$(BUILD)/3_1_gpl.odb))
$(eval $(call openroad_stage,3_3_dpl,dpl,$(BUILD)/3_2_scan_stitch.odb))

$(eval $(call openroad_stage,3_4_gate_clusters,gate_clusters,$(BUILD)/3_3_dpl.odb))
$(eval $(call openroad_stage,4_1_cts,cts,$(BUILD)/3_4_gate_clusters.odb))
$(eval $(call openroad_stage,5_1_grt,grt,$(BUILD)/4_1_cts.odb))
$(eval $(call openroad_stage,5_2_route,drt,$(BUILD)/5_1_grt.odb))
$(eval $(call openroad_stage,6_final,final,$(BUILD)/5_2_route.odb))

# Global route writes its guides and its own stage report, timed on the
# routes of its session.
$(BUILD)/5_1_grt.hash: $(SCRIPTS)/stage_report.tcl
$(BUILD)/5_1_grt.guide: $(BUILD)/5_1_grt.odb
$(REPORTS)/5_1_grt.rpt: $(BUILD)/5_1_grt.odb
	test -s $@
$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb

# The router's thread count changes its result, so it is part of the stamp.
# The setting is private, because make would otherwise hand it down to the
# stamps of every earlier stage and so redo the whole flow.
$(BUILD)/5_2_route.hash: private STAGE_SETTINGS = ROUTE_CORES=$(ROUTE_CORES)

# Hand-off views of the final database, and the scan shift and four-state
# simulations.
include flow/views.mk
include tests/checks.mk
include flow/units.mk

floorplan:   $(BUILD)/2_1_floorplan.odb
scan-swap:   $(BUILD)/2_2_scan_swap.odb
pdn:         $(BUILD)/2_3_pdn.odb
gpl:         $(BUILD)/3_1_gpl.odb
scan-stitch: $(BUILD)/3_2_scan_stitch.odb
dpl:         $(BUILD)/3_3_dpl.odb
gate-clusters: $(BUILD)/3_4_gate_clusters.odb
place:       dpl
cts:         $(BUILD)/4_1_cts.odb
grt:         $(BUILD)/5_1_grt.odb
route:       $(BUILD)/5_2_route.odb
final:       $(BUILD)/6_final.odb
gds:         $(BUILD)/6_final.gds

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# KLayout reads the DEF with the technology and cell LEFs, and the cells'
# layouts replace their abstracts. The fakeram parts ship no layout and
# stay empty cells, as on the platform.
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(foreach m,fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(m).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(GDS_LEFS) --reference-dir $(abspath $(BUILD))

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f 'gds: elapsed %e s, peak %M kB' \
	    klayout -zz -rd design_name=lajes_pmi -rd in_def=$(BUILD)/6_final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 \
	    || { tail -30 $(LOGS)/6_gds.log; exit 1; }

# --------------------------------------------------------------------------
# Reports and checks
# --------------------------------------------------------------------------

# $(call stage_report,database): timing, area, cells by unit and Vt mix.
define stage_report
$(REPORTS)/$(1).hash: $(SCRIPTS)/report.tcl $(SCRIPTS)/stage_report.tcl $(SCRIPTS)/load.tcl \
                      $(SCRIPTS)/parasitics.tcl $(SDC_FLOW) \
                      $(BUILD)/$(1).odb FORCE
	$$(stamp)

$(REPORTS)/$(1).rpt: $(REPORTS)/$(1).hash
	STAGE=$(1) $(OPENROAD) $(SCRIPTS)/report.tcl > $(LOGS)/$(1)_report.log 2>&1 \
	    || { tail -30 $(LOGS)/$(1)_report.log; exit 1; }
endef

$(eval $(call stage_report,3_2_scan_stitch))
$(eval $(call stage_report,3_3_dpl))
$(eval $(call stage_report,4_1_cts))
$(eval $(call stage_report,6_final))

# $(call stage_picture,database): layout picture of a stage.
define stage_picture
$(REPORTS)/$(1)_png.hash: $(SCRIPTS)/picture.tcl $(BUILD)/$(1).odb FORCE
	$$(stamp)

$(REPORTS)/$(1).png: $(REPORTS)/$(1)_png.hash
	QT_QPA_PLATFORM=offscreen STAGE=$(1) $(OPENROAD) $(SCRIPTS)/picture.tcl \
	    > $(LOGS)/$(1)_picture.log 2>&1 || { tail -30 $(LOGS)/$(1)_picture.log; exit 1; }
endef

$(eval $(call stage_picture,3_3_dpl))
$(eval $(call stage_picture,6_final))

# The routed picture of a run record: the final database with its wires.
routed-picture: $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen WIRES=1 STAGE=6_final $(OPENROAD) $(SCRIPTS)/picture.tcl \
	    > $(LOGS)/6_final_routed_picture.log 2>&1 || { tail -30 $(LOGS)/6_final_routed_picture.log; exit 1; }

# $(call floorplan_check,database): the placed design against its targets.
floorplan_check = STAGE=$(1) $(OPENROAD) scripts/check_floorplan.tcl

# Skew and insertion delay at each corner, one session a corner.
CLOCK_STAGE ?= 6_final
check-clock: $(BUILD)/$(CLOCK_STAGE).odb
	status=0; for corner in slow fast; do \
	    STAGE=$(CLOCK_STAGE) CORNER=$$corner $(OPENROAD) scripts/check_clock.tcl || status=1; \
	done; exit $$status

flow-report:    $(REPORTS)/3_3_dpl.rpt
layout-picture: $(REPORTS)/3_3_dpl.png

check-floorplan: $(BUILD)/3_3_dpl.odb $(REPORTS)/3_3_dpl.rpt
	$(call floorplan_check,3_3_dpl)

flow: check-floorplan layout-picture

# CI runs the flow through global placement and chain stitching, then holds
# that database to the floorplan and scan targets.
ci-flow: $(BUILD)/3_2_scan_stitch.odb $(REPORTS)/3_2_scan_stitch.rpt
	$(call floorplan_check,3_2_scan_stitch)

# The sign-off run's IR feed points follow the M9 straps of the grid.
power-sources: $(BUILD)/2_3_pdn.odb
	DATABASE=$(BUILD)/2_3_pdn.odb openroad -exit -no_init scripts/power_sources.tcl

clean-flow:
	rm -rf $(BUILD)

# --------------------------------------------------------------------------
# Verification and sign-off
# --------------------------------------------------------------------------

# pmi_pkg.sv and the test cases are generated; they must equal what their
# generators give for the committed K.
K_VALUE = $(shell sed -n 's/.*localparam int K *= *\([0-9]*\);.*/\1/p' rtl/pmi_pkg.sv)

check-generated:
	mkdir -p build/gen
	cd model && python3 gen_pkg_tables.py --k $(K_VALUE) --out ../build/gen/pmi_pkg.sv
	cmp rtl/pmi_pkg.sv build/gen/pmi_pkg.sv
	python3 model/gen_cases.py --k $(K_VALUE) --out build/gen/cases > build/gen/cases.log
	diff -r -q tests/cases build/gen/cases --exclude=capacity

model-test:
	python3 -m pytest model -q

# Every case of the capacity unit's testbench; a case without BENCH PASS fails.
CAPACITY_TB := build/sim/pmi_capacity_tb/Vpmi_capacity_tb

capacity-cases: eco-rtl
	$(MAKE) -f sim/Makefile bench BENCH=tests/unit/pmi_capacity_tb.sv
	fail=0; \
	for f in tests/cases/capacity/*.hex; do \
	  name=$$(basename $$f .hex); \
	  if $(CAPACITY_TB) +case=$$name | grep -q '^BENCH PASS$$'; then echo "PASS $$name"; \
	  else echo "FAIL $$name"; fail=1; fi; \
	done; \
	exit $$fail

# RTL checks of the sign-off command: lock, design, bench, coverage and mutants.
signoff-function: eco-rtl
	signoff run signoff/lajes_pmi.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(NUM_CORES)

# Constraints and taps of the placed database, before routing.
signoff-early: $(BUILD)/3_2_scan_stitch.odb
	signoff run signoff/lajes_pmi.toml --early $(BUILD)/3_2_scan_stitch.odb --out build/signoff/early -j $(NUM_CORES)

# The whole sign-off: the command on the final database, GDS and netlists,
# then the project's own checks. Every step runs, and a failed one is listed.
SIGNOFF_STEPS := "signoff=signoff run signoff/lajes_pmi.toml --record --out build/signoff/full -j $(NUM_CORES)" \
                 "floorplan=$(call floorplan_check,6_final)" \
                 "clock=$(MAKE) check-clock" \
                 "scan=$(MAKE) scan-shift-sim" \
                 "four_state=$(MAKE) four-state-sim"

signoff: eco-rtl $(BUILD)/6_final.gds $(BUILD)/6_final.v $(REPORTS)/6_final.rpt $(REPORTS)/6_final.png views
	CHECKS_DIR=build/signoff/checks scripts/run_checks.sh $(SIGNOFF_STEPS)

# Excerpts of the sign-off run's reports for its run record, as in
# make signoff-excerpts RUN=flow-7.
signoff-excerpts:
	@test -n "$(RUN)" || { echo "signoff-excerpts: name the flow run, as in RUN=flow-7"; exit 1; }
	python3 scripts/signoff_excerpts.py --run $(RUN) --out runs/$(RUN)-signoff.txt

CI_STEPS := "generated=$(MAKE) check-generated" \
            "model=$(MAKE) model-test" \
            "function=$(MAKE) signoff-function" \
            "flow=$(MAKE) ci-flow" \
            "early=$(MAKE) signoff-early"

ci:
	scripts/run_checks.sh $(CI_STEPS)
