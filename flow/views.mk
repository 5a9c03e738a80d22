# ==========================================================================
# views.mk : hand-off views of the final database
# ==========================================================================

VIEW_DB      := $(BUILD)/6_final.odb
VIEW_SCRIPTS := $(SCRIPTS)/views_load.tcl
VIEW_PYTHON  := $(or $(PYTHON_EXE),python3)
VIEW_CHECK   := $(VIEW_PYTHON) scripts/check_views.py

# Views are written from the routed database with its extracted SPEF and a
# propagated clock. VIEW_PARASITICS = placement takes placement parasitics
# and an ideal clock instead, so the scripts can be tried on a placed
# database before routing. Views made so go to their own folder and are not
# for hand-off.
VIEW_PARASITICS ?= spef

ifeq ($(VIEW_PARASITICS),spef)
VIEWS     := build/views
VIEW_SPEF := $(VIEWS)/lajes_pmi.spef
else ifeq ($(VIEW_PARASITICS),placement)
VIEWS     := build/views_placed
VIEW_SPEF :=
else
$(error VIEW_PARASITICS must be spef or placement, not $(VIEW_PARASITICS))
endif

VIEW_SETTINGS = VIEWS_DIR=$(abspath $(VIEWS)) PARASITICS=$(VIEW_PARASITICS) \
                DATABASE=$(abspath $(VIEW_DB))

# $(call view_session,script,log,settings): one openroad session, timed.
define view_session
@mkdir -p $(VIEWS) $(LOGS)
@echo "$(1): log in $(LOGS)/$(2).log"
$(VIEW_SETTINGS) $(3) /usr/bin/time -f '$(2): elapsed %e s, peak %M kB' \
    $(OPENROAD) $(SCRIPTS)/$(1).tcl \
    > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }
@tail -1 $(LOGS)/$(2).log
endef

.PHONY: views view-gds view-lef view-lib-ss view-lib-ff view-netlist view-spef view-sdc handoff-views

views: view-gds view-lef view-lib-ss view-lib-ff view-netlist view-spef view-sdc

view-gds:     $(VIEWS)/lajes_pmi.gds
view-lef:     $(VIEWS)/lajes_pmi.lef
view-lib-ss:  $(VIEWS)/lajes_pmi_ss.lib
view-lib-ff:  $(VIEWS)/lajes_pmi_ff.lib
view-netlist: $(VIEWS)/lajes_pmi.v
view-spef:    $(VIEWS)/lajes_pmi.spef
view-sdc:     $(VIEWS)/lajes_pmi_func.sdc $(VIEWS)/lajes_pmi_shift.sdc

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

$(VIEWS)/lajes_pmi.gds: $(BUILD)/6_final.gds scripts/check_views.py
	@mkdir -p $(VIEWS)
	cp $< $@
	$(VIEW_CHECK) gds $@

$(VIEWS)/lajes_pmi.lef: $(VIEW_DB) $(SCRIPTS)/views_lef.tcl $(VIEW_SCRIPTS) scripts/check_views.py
	$(call view_session,views_lef,views_lef)
	$(VIEW_CHECK) lef $@

# --------------------------------------------------------------------------
# Parasitics and timing models
# --------------------------------------------------------------------------

$(VIEWS)/lajes_pmi.spef: $(VIEW_DB) $(SCRIPTS)/views_spef.tcl $(VIEW_SCRIPTS)
	$(call view_session,views_spef,views_spef)

# One session a corner, each with only that corner's libraries loaded.
$(VIEWS)/lajes_pmi_%.lib: $(VIEW_DB) $(VIEW_SPEF) $(SCRIPTS)/views_lib.tcl $(VIEW_SCRIPTS) \
                          $(SDC_FUNC) scripts/check_views.py
	$(call view_session,views_lib,views_lib_$*,CORNER=$*)
	$(VIEW_CHECK) liberty --corner $* $@

# The fast model is compared with the slow one once both exist.
view-lib-ff: view-lib-ss
	$(VIEW_CHECK) corners $(VIEWS)/lajes_pmi_ss.lib $(VIEWS)/lajes_pmi_ff.lib

# --------------------------------------------------------------------------
# Netlist and constraints
# --------------------------------------------------------------------------

# The netlist must read back and link against the kit alone, and hold every
# logical cell of the database.
$(VIEWS)/lajes_pmi.v: $(VIEW_DB) $(SCRIPTS)/views_netlist.tcl $(SCRIPTS)/views_relink.tcl \
                      $(VIEW_SCRIPTS) scripts/check_views.py
	$(call view_session,views_netlist,views_netlist)
	$(call view_session,views_relink,views_relink_netlist,NETLIST=$(abspath $@))
	$(VIEW_CHECK) netlist $@ --cells $$(sed -n 's/^netlist: \([0-9]*\) cells written.*/\1/p' \
	    $(LOGS)/views_netlist.log)

# Each mode's constraints as read on the final database, read back with the
# hand-off netlist.
$(VIEWS)/lajes_pmi_%.sdc: $(VIEW_DB) $(VIEW_SPEF) $(VIEWS)/lajes_pmi.v flow/sdc/lajes_pmi_%.sdc \
                          $(SCRIPTS)/views_sdc.tcl $(SCRIPTS)/views_relink.tcl $(VIEW_SCRIPTS) \
                          scripts/check_views.py
	$(call view_session,views_sdc,views_sdc_$*,MODE=$*)
	$(call view_session,views_relink,views_relink_$*,MODE=$* SDC=$(abspath $@) \
	    NETLIST=$(abspath $(VIEWS)/lajes_pmi.v))
	$(VIEW_CHECK) sdc --mode $* --parasitics $(VIEW_PARASITICS) $@

# --------------------------------------------------------------------------
# Committed hand-off views
# --------------------------------------------------------------------------

# The LEF and the functional Liberty views at SS and FF are handed on from
# views/, and the sign-off run compares each copy with the view that make
# views rebuilds (its rebuilt check). RUN names the flow run that made them.
HANDOFF_VIEWS := lajes_pmi.lef lajes_pmi_ss.lib lajes_pmi_ff.lib

ifeq ($(VIEW_PARASITICS),spef)
handoff-views: $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS))
	@test -n "$(RUN)" || { echo "handoff-views: name the flow run, as in make handoff-views RUN=flow-7"; exit 1; }
	mkdir -p views
	cp $^ views/
	$(VIEW_CHECK) lef views/lajes_pmi.lef
	$(VIEW_CHECK) liberty --corner ss views/lajes_pmi_ss.lib
	$(VIEW_CHECK) liberty --corner ff views/lajes_pmi_ff.lib
	{ printf '# Hand-off views\n\n'; \
	  printf 'Generated by make handoff-views from the views that make views wrote\n'; \
	  printf 'from the final database of run %s, at commit %s. Do not edit them:\n' \
	      '$(RUN)' "$$(git rev-parse --short HEAD)"; \
	  printf 'the sign-off run compares each with the view it rebuilds.\n\n'; \
	  printf '| File | View |\n|---|---|\n'; \
	  printf '| lajes_pmi.lef | abstract, pins on M4 to M7, supply straps on M9 |\n'; \
	  printf '| lajes_pmi_ss.lib | func mode timing model, SS 0.63 V 100 C |\n'; \
	  printf '| lajes_pmi_ff.lib | func mode timing model, FF 0.77 V 0 C |\n'; \
	} > views/README.md
else
handoff-views:
	@echo "handoff-views: only views of the routed database (VIEW_PARASITICS = spef) are handed on"
	@exit 1
endif
