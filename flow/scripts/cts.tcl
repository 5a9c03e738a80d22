# ==========================================================================
# cts.tcl : clock tree, gate buffers, taps and repair after the tree
# ==========================================================================

set corners {slow fast}
source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/3_4_gate_clusters.odb
source $platform/setRC.tcl
read_constraints $sdc_flow

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc place_at {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Sinks set aside
# --------------------------------------------------------------------------

# The tree is built to the clock gates alone. Every other load of clk (the
# SRAM clock pins and the few registers on the free clock) is taken off the
# net here and joined to the tree at the registers' mean arrival afterwards,
# because the builder clocks macros early and pads a separate register tree
# to the gates' latency.
set clock_net [[$block findBTerm clk] getNet]
set tapped {}
foreach iterm [$clock_net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
        continue
    }
    if {![string match fakeram* $master] && ![string match SDFH* $master]} {
        error "cts: clk reaches [[$iterm getInst] getName] ($master)"
    }
    $iterm disconnect
    lappend tapped $iterm
}
puts "cts: [llength $tapped] SRAM and register clock pins set aside"

# Each gate is taken off its gated net while the tree is built, so that the
# builder neither builds a tree below it nor pads its branch. The gate gets
# one buffer of its own after the tree.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set output [$inst findITerm GCLK]
        lappend gates [list $inst [$output getNet]]
        $output disconnect
    }
}
puts "cts: [llength $gates] clock gates"

# --------------------------------------------------------------------------
# Root buffer
# --------------------------------------------------------------------------

# The pin's own driver would otherwise run the long wire to the centre of
# the tree, so a strong buffer stands at the pin.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core    [$block getCoreArea]
set root    [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clkbuf_port]
set root_net [odb::dbNet_create $block clknet_port]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
place_at $root [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [um [$core yMin]]

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# The tree runs from the south edge to gates all over the die, so its
# buffers are SLVT and its wires go on M6 and M7, whose resistance is
# about 60% of M5's. That took the latest gate arrival at SS from 433 ps
# (LVT, M5) to 354 ps on run flow-5's placement.
set_wire_rc -clock -layer M6

# The builder ends each branch with a net to as many leaf buffers as the
# root buffer's fanout limit allows, 15 by default, and those nets spanned
# up to 70 um with 160 ps slews. A limit of 11 for the build keeps the leaf
# nets short; it is lifted again afterwards, since the SDC sets none.
set_max_fanout 11 [current_design]
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_buffer BUFx12_ASAP7_75t_SL \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets
set_max_fanout 1000000 [current_design]

# --------------------------------------------------------------------------
# Gate buffers
# --------------------------------------------------------------------------

# Every gate drives one buffer beside it, and that buffer drives the gate's
# cluster, so every gated branch has the same depth. The buffer is sized to
# its cluster, so that small and full clusters see about the same delay.
set index 0
foreach gate $gates {
    lassign $gate inst gated_net
    set registers [llength [$gated_net getITerms]]
    if {$registers <= 10} {
        set master BUFx4_ASAP7_75t_SL
    } elseif {$registers <= 20} {
        set master BUFx8_ASAP7_75t_SL
    } else {
        set master BUFx12_ASAP7_75t_SL
    }
    set buffer [odb::dbInst_create $block [$db findMaster $master] clkbuf_gate_$index]
    set net    [odb::dbNet_create $block clknet_gate_$index]
    $net setSigType CLOCK
    $gated_net setSigType CLOCK
    [$inst findITerm GCLK] connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $gated_net
    lassign [$inst getLocation] x y
    place_at $buffer [um $x] [um $y]
    incr index
}
global_connect
detailed_placement

# --------------------------------------------------------------------------
# Taps at the mean arrival
# --------------------------------------------------------------------------

# Each set-aside pin gets a clock buffer of its own beside it, fed from the
# tree net that brings it nearest the registers' mean arrival. Only nets
# above the gates qualify, because these pins run on clk itself.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6
estimate_parasitics -placement

set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > 0} {
        set total [expr {$total + $arrival}]
        incr count
    }
}
set mean [expr {$total / $count}]
puts [format "cts: mean register clock arrival %.1f ps over %d pins" $mean $count]

# A tree buffer is free of gates when the chain of buffers above it reaches
# the clk port without passing a clock gate.
proc ungated {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
    }
}

set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    if {![ungated [$driver getInst]]} {
        continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net $arrival [um $x] [um $y]]
}
if {![llength $taps]} {
    error "cts: no net of the ungated tree found"
}

# The tap whose arrival, plus the tap buffer's delay and 0.75 ps a micron
# of wire to it, comes nearest the mean. Every micron also costs 0.25 ps in
# the choice, so that a near tap wins over a far one of slightly better
# arrival.
proc best_tap {px py delay} {
    global taps mean
    set best ""
    set best_error 0
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        set error [expr {abs($arrival + $delay + 0.75 * $distance - $mean) + 0.25 * $distance}]
        if {$best eq "" || $error < $best_error} {
            set best $tap
            set best_error $error
        }
    }
    return $best
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The buffers are first chosen with an estimated delay of 20 ps. Once they
# stand, each one's own delay is measured and its tap chosen again with it.
set master [$db findMaster BUFx8_ASAP7_75t_SL]
set tap_buffers {}
foreach iterm $tapped {
    lassign [$iterm getAvgXY] found px py
    set px [um $px]
    set py [um $py]
    lassign [best_tap $px $py 20.0] net arrival x y

    # An SRAM's buffer stands just outside the macro's halo, level with the
    # pin, and a register's beside the register.
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set side [expr {abs($px - [um [$box xMin]]) < abs($px - [um [$box xMax]]) ? -1 : 1}]
        set bx   [expr {$side < 0 ? $px - 4.0 : $px + 3.0}]
    } else {
        set bx $px
    }
    set name   [string map {/ _ \\ {} [ _ ] _ $ _} [$inst getName]]_clock_buffer
    set buffer [odb::dbInst_create $block $master $name]
    place_at $buffer $bx $py
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    lappend tap_buffers [list $iterm $buffer $arrival $x $y]
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach entry $tap_buffers {
    lassign $entry iterm buffer arrival x y
    lassign [$buffer getLocation] bx by
    set bx [um $bx]
    set by [um $by]
    set delay [expr {[get_property [pin_of $iterm] arrival_max_rise] - $arrival
                     - 0.75 * (abs($x - $bx) + abs($y - $by))}]
    lassign [best_tap $bx $by $delay] net arrival x y
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    puts [format "cts: %s from %s (%.1f ps) through %s, %.1f um, buffer delay %.1f ps" \
        [get_full_name [pin_of $iterm]] [$net getName] $arrival [$buffer getName] \
        [expr {abs($x - $bx) + abs($y - $by)}] $delay]
}

estimate_parasitics -placement
foreach entry $tap_buffers {
    set pin [pin_of [lindex $entry 0]]
    puts [format "cts: %s arrives at %.1f ps, %+.1f ps from the registers' mean" \
        [get_full_name $pin] [get_property $pin arrival_max_rise] \
        [expr {[get_property $pin arrival_max_rise] - $mean}]]
}

# --------------------------------------------------------------------------
# Constraints after the tree
# --------------------------------------------------------------------------

# With the tree built the SDC propagates the clock, and the port delays
# count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc_flow

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Setup at the slow corner first, with a bounded share of the endpoints,
# then hold at both corners with 10 ps of margin on top of the SDC's 8 ps.
repair_design
repair_timing -setup -repair_tns 10 -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/4_1_cts.odb
