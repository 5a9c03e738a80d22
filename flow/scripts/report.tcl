# ==========================================================================
# report.tcl : timing, area, cells by unit and Vt mix of a stage
# ==========================================================================

set stage $::env(STAGE)

# From the clock tree on, the clock is propagated and hold is also timed at
# the fast corner. Routed stages are extracted, global route is estimated
# from its guides, and earlier stages from placement.
if {[string match {[456]_*} $stage]} {
    set corners {slow fast}
    set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/$stage.odb
source $platform/setRC.tcl
read_constraints $sdc_func
if {[string match 5_1_* $stage]} {
    read_guides $build/$stage.guide
    estimate_parasitics -global_routing
    set parasitics "global-route estimates"
} elseif {[string match {5_2_*} $stage] || [string match {6_*} $stage]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted"
} else {
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build/reports
set report [open $build/reports/$stage.rpt w]

proc section {title} {
    global report
    puts $report ""
    puts $report "== $title"
}

proc line {args} {
    global report
    puts $report [format {*}$args]
}

proc area_um2 {master} {
    global dbu
    return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

line "stage %s" $stage

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

# Slow corner (SS, 0.63 V, 100 C) with the functional SDC: 5% OCV, 27 ps of
# setup and 8 ps of hold uncertainty, and an ideal clock before the tree.
section "Timing"
line "%-28s %s" "mode" [format "func, setup at the slow corner, %s clock, %s" \
    [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}] $parasitics]
line "%-28s %10.1f ps" "setup WNS" [worst_slack -max]
line "%-28s %10.1f ps" "setup TNS" [total_negative_slack -max]
line "%-28s %10d" "setup failing endpoints" [sta::endpoint_violation_count max]
line "%-28s %10.1f ps" "hold worst slack" [worst_slack -min]
line "%-28s %10d" "hold failing endpoints" [sta::endpoint_violation_count min]
line "%-28s %10d" "max slew violations" [sta::max_slew_violation_count]
line "%-28s %10d" "max capacitance violations" [sta::max_capacitance_violation_count]

# Failing setup endpoints counted by the unit that holds them.
set failing   [dict create]
set worst     [dict create]
set worst_pin [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set unit [lindex [split [get_full_name [$path_end pin]] /] 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    dict incr failing $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
        dict set worst_pin $unit [$path_end pin]
    }
}

section "Failing endpoints by unit"
line "%-28s %10s %12s" "unit" "endpoints" "worst ps"
foreach unit [lsort [dict keys $failing]] {
    line "%-28s %10d %12.1f" $unit [dict get $failing $unit] [dict get $worst $unit]
}

# The worst setup path of each unit with failing endpoints (or the worst
# path overall when none fail), then the worst hold path.
section "Worst paths"
close $report
if {[dict size $worst_pin]} {
    foreach unit [lsort [dict keys $worst_pin]] {
        report_checks -path_delay max -to [dict get $worst_pin $unit] \
            -fields {fanout capacitance slew} -digits 1 >> $build/reports/$stage.rpt
    }
} else {
    report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $build/reports/$stage.rpt
}
report_checks -path_delay min -digits 1 >> $build/reports/$stage.rpt
set report [open $build/reports/$stage.rpt a]

# --------------------------------------------------------------------------
# Area and utilization
# --------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [expr {[$die dx] / double($dbu)}]
set die_height  [expr {[$die dy] / double($dbu)}]
set core_area   [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area  0.0
set tap_area   0.0
set fill_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [area_um2 $master]}]
    } elseif {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        set fill_area [expr {$fill_area + [area_um2 $master]}]
    } else {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
        incr cells
    }
}

section "Area"
line "%-28s %.3f x %.3f um (%.3f:1)" "die" $die_width $die_height [expr {$die_width / $die_height}]
line "%-28s %10.1f um2" "core" $core_area
line "%-28s %10d" "standard cells" $cells
line "%-28s %10.1f um2" "standard cell area" $cell_area
line "%-28s %10.1f um2" "tap cell area" $tap_area
line "%-28s %10.1f um2" "decap and filler area" $fill_area
line "%-28s %10.1f um2" "macro area" $macro_area
line "%-28s %10.2f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]
line "%-28s %10.2f %%" "utilization with taps" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# --------------------------------------------------------------------------
# Cells by unit
# --------------------------------------------------------------------------

# A cell belongs to the unit instance at the head of its name. Cells that
# the flow added at the top (port and repair buffers) count as the top.
set counts [dict create]
set areas  [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"
            || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    }
    set module [$inst getModule]
    if {$module eq [$block getTopModule]} {
        set unit top
    } else {
        set unit [lindex [split [$inst getName] /] 0]
    }
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [area_um2 $master]}]
}

section "Cells by unit"
line "%-28s %10s %12s" "unit" "cells" "area um2"
foreach unit [lsort [dict keys $counts]] {
    line "%-28s %10d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]
}
line "%-28s %10d %12.1f" "total" $cells $cell_area

# --------------------------------------------------------------------------
# Vt mix
# --------------------------------------------------------------------------

set flavors [dict create LVT 0 SLVT 0]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr flavors SLVT
    } elseif {[string match *_ASAP7_75t_L $name] && ![string match TAPCELL* $name]
              && ![string match DECAP* $name] && ![string match FILLER* $name]} {
        dict incr flavors LVT
    }
}

section "Vt mix"
line "%-28s %10d" "LVT cells" [dict get $flavors LVT]
line "%-28s %10d" "SLVT cells" [dict get $flavors SLVT]
line "%-28s %10.2f %%" "SLVT share" [expr {100.0 * [dict get $flavors SLVT] / $cells}]

close $report
puts "report: $build/reports/$stage.rpt"
