# ==========================================================================
# report.tcl : stage report on a saved database
# ==========================================================================

set stage $::env(STAGE)

# Global route is timed on the routes of its own session, and grt.tcl
# writes its report.
if {[string match 5_1_* $stage]} {
    error "report: the $stage report is written by the global-route stage"
}

# From the clock tree on, the clock is propagated and hold is also timed at
# the fast corner. Routed stages are extracted and earlier stages are
# estimated from placement.
if {[string match {[456]_*} $stage]} {
    set corners {slow fast}
    set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/parasitics.tcl
source $::env(FLOW_DIR)/scripts/stage_report.tcl

read_db $build/$stage.odb
source $platform/setRC.tcl
# A routed stage is timed as sign-off's functional mode, on extracted wires.
if {[string match {5_2_*} $stage] || [string match {6_*} $stage]} {
    read_constraints $sdc_func
    read_extracted_parasitics $build/${stage}_report.spef
    set parasitics "extracted"
} else {
    read_constraints $sdc_flow
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

write_stage_report $stage $parasitics
