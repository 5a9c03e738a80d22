# ==========================================================================
# cts.tcl : clock tree, SRAM clocks and repair after the tree
# ==========================================================================

set corners {slow fast}
source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/3_4_gate_clusters.odb
source $platform/setRC.tcl
read_constraints $sdc_func

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# The tree builder gives macros a tree of their own and clocks them far
# ahead of the registers. The SRAM clock pins are taken off the clock net
# here and joined to the nearest leaf of the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
        error "cts: [$inst getName]/clk is not on the root clock net"
    }
    $iterm disconnect
    lappend sram_clocks $iterm
}
puts "cts: [llength $sram_clocks] SRAM clock pins set aside"

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# The clock routes on M4 to M7, and its wires are estimated on M5, where
# the platform's clock default (51 ohm/um) is far above the layer's 19.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

# --------------------------------------------------------------------------
# SRAM clocks onto the register tree
# --------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from
# the net of the ungated tree whose arrival, plus that buffer and its wire,
# comes nearest the registers' mean arrival. Only the ungated tree
# qualifies, because every SRAM runs on clk itself.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max

set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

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

# A tree buffer is ungated when the chain of buffers above it reaches the
# clk port without passing a clock gate.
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

# The tap's own buffer and its wire are estimated at 30 ps and 0.75 ps a
# micron, and every micron of wire also costs 0.25 ps in the choice, so
# that a near tap wins over a far one of slightly better arrival. The
# result is measured below once every tap is made.
set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found px py
    set px [um $px]
    set py [um $py]
    set best ""
    set best_error 0
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        set error [expr {abs($arrival + 30 + 0.75 * $distance - $mean) + 0.25 * $distance}]
        if {$best eq "" || $error < $best_error} {
            set best $tap
            set best_error $error
        }
    }
    lassign $best net arrival x y

    # The buffer stands just outside the macro's halo, level with the pin.
    set inst  [$iterm getInst]
    set macro [$inst getBBox]
    set side  [expr {abs($px - [um [$macro xMin]]) < abs($px - [um [$macro xMax]]) ? -1 : 1}]
    set bx    [expr {$side < 0 ? $px - 4.0 : $px + 3.0}]
    set name  [string map {/ _} [$inst getName]]_clock_buffer
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round($bx * $dbu)}] [expr {round($py * $dbu)}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    puts [format "cts: %s/clk from %s (%.1f ps) through %s, %.1f um" \
        [$inst getName] [$net getName] $arrival $name \
        [expr {abs($x - $px) + abs($y - $py)}]]
}
global_connect
detailed_placement

estimate_parasitics -placement
foreach iterm $sram_clocks {
    set pin [get_pins [[$iterm getInst] getName]/clk]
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
read_constraints $sdc_func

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
