# ==========================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==========================================================================

set stage  $::env(STAGE)
set build  $::env(BUILD_DIR)
set report $build/reports/$stage.rpt

read_db $build/$stage.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set failures 0

proc result {name passed detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# The outline is the one frozen with the RTL, 1.6:1 with the long side
# east-west. Utilization (cells and macros over the core) was 46% on the
# scan netlist that sized it. Buffer removal before placement may take up
# to two points, and above 52% the hold buffers and the clock tree would
# leave the rows too full to route.
set die_size          {321.840 201.150}
set utilization_range {44.0 52.0}
set halo              2.0
set min_channel       12.0
set edge_tolerance    0.05
set chains            8
set max_slvt_share    25.0
set top_signal_layer  M7

set pairs {
    u_chbuf0 u_chbuf1
    u_map0   u_map1
    u_coef0  u_coef1
    u_cov0   u_cov1
}
set pin_rules {
    s_axis_*  west  {M4 M6}
    m_axis_*  east  {M4 M6}
    clk       south {M5 M7}
    rst_n     south {M5 M7}
    scan_*    south {M5 M7}
    VDD       any   M9
    VSS       any   M9
}
set report_sections {Timing {Worst paths} Area {Cells by unit} {Vt mix}}

# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------

lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set ratio [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
lassign $die_size frozen_width frozen_height
result outline [expr {abs($die_x2 - $die_x1 - $frozen_width) < 0.001
                      && abs($die_y2 - $die_y1 - $frozen_height) < 0.001}] \
    [format "%.3f x %.3f um, %.3f:1" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $ratio]

set cell_area  0.0
set macro_area 0.0
set cells      0
set slvt       0
set macros     [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict set macros [lindex [split [$inst getName] /] 0] $inst
    } elseif {[$master getType] ne "CORE_WELLTAP"
              && ![string match DECAP* [$master getName]]
              && ![string match FILLER* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core_area   [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.2f%% (range %.1f to %.1f)" $utilization $low $high]

set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
result vt_mix [expr {$cells > 0 && $slvt_share <= $max_slvt_share}] \
    [format "SLVT %d of %d cells, %.2f%% (at most %.0f%%)" $slvt $cells $slvt_share $max_slvt_share]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set names [lsort [dict keys $macros]]
set expected [lsort [concat $pairs u_cand]]
result macro_count [expr {$names eq $expected}] "found $names"

# Every macro stands flush with the north or south edge of the core. The
# fakeram data pins lie at the low end of the pin edge, so a macro on the
# north edge stands as drawn or mirrored (R0, MY) and one on the south edge
# flipped north to south (MX, R180), with those pins toward the logic.
set edge_orients {north {R0 MY} south {MX R180} none {}}
set edges [dict create]
foreach name $names {
    set inst [dict get $macros $name]
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set orient [$inst getOrient]
    if {abs($y2 - $core_y2) <= $edge_tolerance} {
        dict set edges $name north
    } elseif {abs($y1 - $core_y1) <= $edge_tolerance} {
        dict set edges $name south
    } else {
        dict set edges $name none
    }
    result macro_$name [expr {$orient in [dict get $edge_orients [dict get $edges $name]]
                              && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        [format "%s, %s edge, %s, at %.3f %.3f" $orient [dict get $edges $name] \
            [$inst getPlacementStatus] $x1 $y1]
}

# A ping-pong pair shares an edge, the west bank's pins on its east side and
# the east bank's on its west side, so their pin edges face a channel of at
# least 12 um.
set channels {}
foreach {west east} $pairs {
    if {![dict exists $macros $west] || ![dict exists $macros $east]} {
        result pair_$west false "bank missing"
        continue
    }
    set west_inst [dict get $macros $west]
    set east_inst [dict get $macros $east]
    lassign [box_um [$west_inst getBBox]] wx1 wy1 wx2 wy2
    lassign [box_um [$east_inst getBBox]] ex1 ey1 ex2 ey2
    set channel [expr {$ex1 - $wx2}]
    set facing [expr {[dict get $edges $west] eq "south" ? {R180 MX} : {MY R0}}]
    set passed [expr {[list [$west_inst getOrient] [$east_inst getOrient]] eq $facing
                      && [dict get $edges $west] eq [dict get $edges $east]
                      && $channel >= $min_channel}]
    result pair_$west $passed [format "%s %s and %s %s, pin edges facing across %.2f um" \
        $west [$west_inst getOrient] $east [$east_inst getOrient] $channel]
    lappend channels [list $west $wx2 [expr {max($wy1, $ey1)}] $ex1 [expr {min($wy2, $ey2)}]]
}

# The 256x128 macros are 84 um tall, so two on opposite edges never share
# an x range.
set tall {}
foreach name $names {
    set inst [dict get $macros $name]
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend tall $name
    }
}
set crossing {}
foreach a $tall {
    foreach b $tall {
        lassign [box_um [[dict get $macros $a] getBBox]] ax1 - ax2 -
        lassign [box_um [[dict get $macros $b] getBBox]] bx1 - bx2 -
        if {$a < $b && [dict get $edges $a] ne [dict get $edges $b] && $ax1 < $bx2 && $bx1 < $ax2} {
            lappend crossing "$a/$b"
        }
    }
}
result tall_macros [expr {[llength $crossing] == 0}] "opposite 256x128 sharing x: [llength $crossing] $crossing"

# --------------------------------------------------------------------------
# Halos and channel blockages
# --------------------------------------------------------------------------

# No row may reach into a macro's halo, nor any cell once cells are
# legalized. After global placement alone cells lie off the rows and may
# still overlap a halo, so only the rows are judged then.
set legalized 1
set row_origins [dict create]
foreach row [$block getRows] {
    dict set row_origins [[$row getBBox] yMin] 1
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $row_origins [[$inst getBBox] yMin]]} {
        set legalized 0
        break
    }
}

set keepouts {}
foreach name $names {
    lassign [box_um [[dict get $macros $name] getBBox]] x1 y1 x2 y2
    lappend keepouts [list $name [list [expr {$x1 - $halo + 0.001}] [expr {$y1 - $halo + 0.001}] \
                                       [expr {$x2 + $halo - 0.001}] [expr {$y2 + $halo - 0.001}]]]
}
set intrusions {}
foreach row [$block getRows] {
    set row_box [box_um [$row getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $row_box [lindex $keepout 1]]} {
            lappend intrusions "row [$row getName] in [lindex $keepout 0]"
        }
    }
}
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set inst_box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $inst_box [lindex $keepout 1]]} {
            lappend intrusions "[$inst getName] in [lindex $keepout 0]"
        }
    }
}
result halos [expr {[llength $intrusions] == 0}] \
    "[format %.1f $halo] um around every macro, [expr {$legalized ? "rows and cells" : "rows only, cells not legalized"}],\
     intrusions: [llength $intrusions] [lrange $intrusions 0 2]"

# Each pair channel carries a soft placement blockage.
foreach channel $channels {
    lassign $channel west x1 y1 x2 y2
    set found 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] && [overlaps [box_um [$blockage getBBox]] [list $x1 $y1 $x2 $y2]]} {
            set found 1
        }
    }
    result channel_$west $found "soft blockage in the channel beside $west"
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set rule {}
    foreach {pattern edge layers} $pin_rules {
        if {[string match $pattern $name]} {
            set rule [list $edge $layers]
            break
        }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $rule] || ![llength $boxes]} {
        lappend misplaced "$name: [llength $boxes] pin shapes, rule '$rule'"
        continue
    }
    lassign $rule edge layers
    if {$edge ne "any" && [llength $boxes] != 1} {
        lappend misplaced "$name: [llength $boxes] pin shapes"
        continue
    }
    foreach box $boxes {
        lassign [box_um $box] x1 y1 x2 y2
        switch $edge {
            west  { set on_edge [expr {abs($x1 - $die_x1) < 0.001}] }
            east  { set on_edge [expr {abs($x2 - $die_x2) < 0.001}] }
            south { set on_edge [expr {abs($y1 - $die_y1) < 0.001}] }
            any   { set on_edge 1 }
        }
        set layer [[$box getTechLayer] getName]
        if {!$on_edge || $layer ni $layers} {
            lappend misplaced "$name on $layer at [format {%.3f %.3f} $x1 $y1]"
        }
    }
    incr checked
}
result pins [expr {[llength $misplaced] == 0 && $checked > 0}] \
    "$checked ports, misplaced: [llength $misplaced] [lrange $misplaced 0 2]"

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

proc layer_name {level} {
    global tech
    set layer [$tech findRoutingLayer $level]
    return [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
}

set signal_low  [layer_name [$block getMinRoutingLayer]]
set signal_high [layer_name [$block getMaxRoutingLayer]]
set clock_low   [layer_name [$block getMinLayerForClock]]
set clock_high  [layer_name [$block getMaxLayerForClock]]
set allowed {M1 M2 M3 M4 M5 M6 M7}
result routing_layers [expr {$signal_low in $allowed && $signal_high eq $top_signal_layer
                             && $clock_low in $allowed && $clock_high in $allowed}] \
    "signals $signal_low to $signal_high, clock $clock_low to $clock_high"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The scan inputs and scan outputs reached from a net through buffers and
# inverters alone.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set lengths {}
set on_chain [dict create]
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken "scan_in\[$chain\] open"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend broken "chain $chain after $length: [llength $loads] scan loads"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                lappend broken "chain $chain ends on $object"
            }
            break
        }
        if {[dict exists $on_chain $object]} {
            lappend broken "chain $chain meets [$object getName] twice"
            break
        }
        dict set on_chain $object $chain
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend broken "chain $chain stops at [$object getName]"
            break
        }
    }
    lappend lengths $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_chains [expr {[llength $broken] == 0 && $spread <= 1 && [dict size $on_chain] == $scan_flops
                          && $scan_flops > 0}] \
    "$scan_flops scan flip-flops, [dict size $on_chain] on chains of $lengths, broken: [lrange $broken 0 2]"

# Every scan enable is fed from scan_en through buffers alone.
set scan_en_nets [dict create]
set scan_en_bterm [$block findBTerm scan_en]
if {$scan_en_bterm ne "NULL" && [$scan_en_bterm getNet] ne "NULL"} {
    set nets [list [$scan_en_bterm getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        dict set scan_en_nets $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                            && ![dict exists $scan_en_nets [$output getNet]]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
}
set off_scan_en 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![dict exists $scan_en_nets $net]} {
            incr off_scan_en
        }
    }
}
result scan_enable [expr {$off_scan_en == 0 && [dict size $scan_en_nets] > 0}] \
    "SE pins not fed from scan_en: $off_scan_en"

# --------------------------------------------------------------------------
# Flow report
# --------------------------------------------------------------------------

if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    set missing {}
    foreach section $report_sections {
        if {![regexp -line "^== $section\$" $text]} {
            lappend missing $section
        }
    }
    result report [expr {[llength $missing] == 0}] "$report, missing sections: $missing"
} else {
    result report false "$report not found"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$failures} {
    error "check_floorplan: $failures checks failed on $stage"
}
puts "check_floorplan: every check passed on $stage"
