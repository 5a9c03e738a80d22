# ==========================================================================
# stage_report.tcl : timing, area, cells by unit and Vt mix
# ==========================================================================

# Global-route parasitics come from the routes that global_route made or
# that the database kept. read_guides replaces those routes with guides
# that only warn (GRT-0008), and the estimate on them is wrong (hold at SS
# -31.9 ps against +31.7 ps on the same database), so a session that has
# read guides is refused. Any warning of the estimate also stops the stage.
set guides_read 0
trace add execution read_guides enter {apply {args {set ::guides_read 1}}}

proc estimate_global_route_parasitics {} {
    if {$::guides_read} {
        error "parasitics: routes were read from guides in this session"
    }
    if {![grt::have_routes]} {
        error "parasitics: no global routes in this session"
    }
    utl::teeStringBegin
    estimate_parasitics -global_routing
    set log [utl::teeStringEnd]
    if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log warning]} {
        error "parasitics: global-route estimate failed, $warning"
    }
}

namespace eval stage_report {
    variable channel
    variable dbu

    proc section {title} {
        variable channel
        puts $channel ""
        puts $channel "== $title"
    }

    proc line {args} {
        variable channel
        puts $channel [format {*}$args]
    }

    proc area_um2 {master} {
        variable dbu
        return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }

    proc filler {master} {
        return [expr {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}]
    }
}

# Writes reports/STAGE.rpt from the timing of the current session, whose
# parasitics are named by the caller.
proc write_stage_report {stage parasitics} {
    global build corners
    namespace upvar stage_report channel channel dbu dbu

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set file  $build/reports/$stage.rpt
    file mkdir $build/reports
    set channel [open $file w]

    stage_report::line "stage %s" $stage

    # ----------------------------------------------------------------------
    # Timing
    # ----------------------------------------------------------------------

    # Setup at the slow corner (SS, 0.63 V, 100 C) with the functional SDC:
    # 5% OCV, 27 ps of setup and 8 ps of hold uncertainty, and an ideal
    # clock before the tree. Hold is given for each corner loaded.
    stage_report::section "Timing"
    stage_report::line "%-28s %s" "mode" [format "func, setup at the slow corner, %s clock, %s" \
        [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}] $parasitics]
    stage_report::line "%-28s %10.1f ps" "setup WNS" [worst_slack -max]
    stage_report::line "%-28s %10.1f ps" "setup TNS" [total_negative_slack -max]
    stage_report::line "%-28s %10d" "setup failing endpoints" [sta::endpoint_violation_count max]
    stage_report::line "%-28s %10.1f ps" "hold worst slack" [worst_slack -min]
    if {[llength $corners] > 1} {
        foreach corner $corners {
            stage_report::line "%-28s %10.1f ps" "hold worst slack, $corner" \
                [worst_slack -corner $corner -min]
        }
    }
    stage_report::line "%-28s %10d" "hold failing endpoints" [sta::endpoint_violation_count min]
    stage_report::line "%-28s %10d" "max slew violations" [sta::max_slew_violation_count]
    stage_report::line "%-28s %10d" "max capacitance violations" [sta::max_capacitance_violation_count]

    # Failing setup endpoints counted by the unit that holds them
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

    stage_report::section "Failing endpoints by unit"
    stage_report::line "%-28s %10s %12s" "unit" "endpoints" "worst ps"
    foreach unit [lsort [dict keys $failing]] {
        stage_report::line "%-28s %10d %12.1f" $unit [dict get $failing $unit] [dict get $worst $unit]
    }

    # The worst setup path of each unit with failing endpoints (or the worst
    # path overall when none fail), then the worst hold path.
    stage_report::section "Worst paths"
    close $channel
    if {[dict size $worst_pin]} {
        foreach unit [lsort [dict keys $worst_pin]] {
            report_checks -path_delay max -to [dict get $worst_pin $unit] \
                -fields {fanout capacitance slew} -digits 1 >> $file
        }
    } else {
        report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $file
    }
    report_checks -path_delay min -digits 1 >> $file
    set channel [open $file a]

    # ----------------------------------------------------------------------
    # Area and utilization
    # ----------------------------------------------------------------------

    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set die_width  [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
    set core_area  [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set cell_area  0.0
    set tap_area   0.0
    set fill_area  0.0
    set macro_area 0.0
    set cells      0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [stage_report::area_um2 $master]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[stage_report::filler $master]} {
            set fill_area [expr {$fill_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }

    stage_report::section "Area"
    stage_report::line "%-28s %.3f x %.3f um (%.3f:1)" "die" $die_width $die_height \
        [expr {$die_width / $die_height}]
    stage_report::line "%-28s %10.1f um2" "core" $core_area
    stage_report::line "%-28s %10d" "standard cells" $cells
    stage_report::line "%-28s %10.1f um2" "standard cell area" $cell_area
    stage_report::line "%-28s %10.1f um2" "tap cell area" $tap_area
    stage_report::line "%-28s %10.1f um2" "decap and filler area" $fill_area
    stage_report::line "%-28s %10.1f um2" "macro area" $macro_area
    stage_report::line "%-28s %10.2f %%" "utilization" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}]
    stage_report::line "%-28s %10.2f %%" "utilization with taps" \
        [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]

    # ----------------------------------------------------------------------
    # Cells by unit
    # ----------------------------------------------------------------------

    # A cell belongs to the unit instance at the head of its name. Cells
    # that the flow added at the top (port and repair buffers) count as the
    # top.
    set counts [dict create]
    set areas  [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [stage_report::filler $master]} {
            continue
        }
        if {[$inst getModule] eq [$block getTopModule]} {
            set unit top
        } else {
            set unit [lindex [split [$inst getName] /] 0]
        }
        dict incr counts $unit
        if {![dict exists $areas $unit]} {
            dict set areas $unit 0.0
        }
        dict set areas $unit [expr {[dict get $areas $unit] + [stage_report::area_um2 $master]}]
    }

    stage_report::section "Cells by unit"
    stage_report::line "%-28s %10s %12s" "unit" "cells" "area um2"
    foreach unit [lsort [dict keys $counts]] {
        stage_report::line "%-28s %10d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]
    }
    stage_report::line "%-28s %10d %12.1f" "total" $cells $cell_area

    # ----------------------------------------------------------------------
    # Vt mix
    # ----------------------------------------------------------------------

    set flavors [dict create LVT 0 SLVT 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[string match *_ASAP7_75t_SL $name]} {
            dict incr flavors SLVT
        } elseif {[string match *_ASAP7_75t_L $name] && ![string match TAPCELL* $name]
                  && ![stage_report::filler $master]} {
            dict incr flavors LVT
        }
    }

    stage_report::section "Vt mix"
    stage_report::line "%-28s %10d" "LVT cells" [dict get $flavors LVT]
    stage_report::line "%-28s %10d" "SLVT cells" [dict get $flavors SLVT]
    stage_report::line "%-28s %10.2f %%" "SLVT share" [expr {100.0 * [dict get $flavors SLVT] / $cells}]

    close $channel
    puts "report: $file"
}
