# ==========================================================================
# unit_report.tcl : cells, flip-flops, area and delay of one unit
# ==========================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_db $::env(UNIT_ODB)
read_sdc $::env(FLOW_DIR)/sdc/unit.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

set cells 0
set flops 0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        incr flops
    }
}

# --------------------------------------------------------------------------
# Register to register at SS
# --------------------------------------------------------------------------

# Ideal clock and no wires, so the arrival at the worst endpoint is the
# clock-to-output delay plus the logic of the stage.
set paths [find_timing_paths -from [all_registers] -to [all_registers] \
               -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
    error "unit_report: no register-to-register path in $::env(UNIT)"
}
set worst   [lindex $paths 0]
set arrival [get_property [lindex [get_property $worst points] end] arrival]
set slack   [get_property $worst slack]
set from    [get_full_name [get_property $worst startpoint]]
set to      [get_full_name [get_property $worst endpoint]]

puts [format "unit %s cells %d flops %d area_um2 %.1f reg2reg_ps %.1f slack_ps %.1f" \
          $::env(UNIT) $cells $flops $area $arrival $slack]
puts "worst path from $from to $to"
report_checks -from [all_registers] -to [all_registers] -path_delay max -format full -digits 1
