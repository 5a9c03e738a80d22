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

# --------------------------------------------------------------------------
# Worst path into each block
# --------------------------------------------------------------------------

# One path per register endpoint, grouped by the first-level instance that
# holds the endpoint. A select with a wide fan-out can hide the arithmetic
# behind it, so the path of least slack in each block is given as well.
set slacks   [dict create]
set arrivals [dict create]
set failing  [dict create]
set starts   [dict create]
set count    [dict create]
foreach path [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set to    [get_full_name [get_property $path endpoint]]
    set parts [split $to /]
    set block [expr {[llength $parts] > 2 ? [lindex $parts 0] : "(unit)"}]
    set slack [get_property $path slack]
    dict incr count $block
    if {$slack < 0} {
        dict incr failing $block
    }
    if {![dict exists $slacks $block] || $slack < [dict get $slacks $block]} {
        dict set slacks $block $slack
        dict set arrivals $block [get_property [lindex [get_property $path points] end] arrival]
        dict set starts $block "[get_full_name [get_property $path startpoint]] to $to"
    }
}

puts [format "failing endpoints %d tns_ps %.1f" \
          [sta::endpoint_violation_count max] [total_negative_slack -max]]
foreach block [lsort [dict keys $arrivals]] {
    set fail [expr {[dict exists $failing $block] ? [dict get $failing $block] : 0}]
    puts [format "block %-40s endpoints %6d failing %6d reg2reg_ps %7.1f slack_ps %7.1f from %s" \
              $block [dict get $count $block] $fail [dict get $arrivals $block] \
              [dict get $slacks $block] [dict get $starts $block]]
}
