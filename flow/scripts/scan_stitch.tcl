# ==========================================================================
# scan_stitch.tcl : eight scan chains stitched by placement
# ==========================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/3_1_gpl.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set chains 8

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# A scan port gets a buffer beside its pin, as buffer_ports gave the others:
# an input's buffer drives all its loads on a new net, an output's buffer
# drives the port from the net that fed it.
proc add_port_buffer {port_name} {
    global block buffer
    set bterm [$block findBTerm $port_name]
    set net   [$bterm getNet]
    set name  [string map {[ _ ] {}} $port_name]
    set inst  [odb::dbInst_create $block $buffer ${name}_buffer]
    set fresh [odb::dbNet_create $block ${name}_buffered]

    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $fresh
        }
    } else {
        $bterm disconnect
        $bterm connect $fresh
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $fresh

    # Placed at the pin for legalization to move into the core.
    set pin  [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------

# The flip-flops are split by x into eight strips of equal count, so the
# chains differ by one flip-flop at most. Each chain runs north through the
# west half of its strip and back south through the east half, so both of
# its ends lie near the south edge, where its ports are.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                  [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
set flops [lsort -real -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
    error "scan_stitch: only $count scan flip-flops"
}

set orders {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set strip  [lrange $flops $start [expr {$start + $length - 1}]]
    set half   [expr {$length / 2}]
    set north  [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south  [lsort -real -decreasing -index 2 [lrange $strip $half end]]
    lappend orders [concat $north $south]
    incr start $length
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

# scan_out is tied low in the RTL, so its ports leave the tie net first.
set tie_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm scan_out\[$chain\]]
    if {[$bterm getNet] ne "NULL"} {
        lappend tie_nets [$bterm getNet]
        $bterm disconnect
    }
}

# SI takes the previous stage's QN, so the chain inverts at every stage.
# A flip-flop whose QN drives nothing in the function gets a net for it.
# The order of each chain is written out for the shift simulation.
file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
set open_outputs 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set order    [lindex $orders $chain]
    puts $report "chain $chain length [llength $order] from scan_in\[$chain\] to scan_out\[$chain\],\
        each stage inverting from SI to QN"
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block scan_stage_[incr open_outputs]]
        }
        set previous [$qn getNet]
        puts $report "  [$inst getName]"
    }
    [$block findBTerm scan_out\[$chain\]] connect $previous
}
close $report

# The tie cell that held scan_out low now drives nothing.
foreach net [lsort -unique $tie_nets] {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] == 0 && [llength $iterms] == 1} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        odb::dbNet_destroy $net
    }
}

# The flow SDC leaves scan_en free, so global placement gave it a port
# buffer and buffered its clock gate branches. The flip-flops' scan enables
# go on the port buffer's output, and every clock gate must be fed from there
# through buffers alone.
set scan_en [[$block findBTerm scan_en] getNet]
set port_loads [$scan_en getITerms]
if {[llength $port_loads] != 1
        || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "scan_stitch: scan_en has no port buffer"
}
set scan_en [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
foreach entry $flops {
    [[lindex $entry 0] findITerm SE] connect $scan_en
}

set scan_en_nets [dict create $scan_en 1]
set pending [list $scan_en]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $scan_en_nets $output]} {
            dict set scan_en_nets $output 1
            lappend pending $output
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]
            && ![dict exists $scan_en_nets [[$inst findITerm SE] getNet]]} {
        error "scan_stitch: clock gate [$inst getName] has SE off scan_en"
    }
}

for {set chain 0} {$chain < $chains} {incr chain} {
    add_port_buffer scan_in\[$chain\]
    add_port_buffer scan_out\[$chain\]
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

set lengths {}
foreach order $orders {
    lappend lengths [llength $order]
}
foreach entry $flops {
    set inst [lindex $entry 0]
    foreach pin {SI SE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            error "scan_stitch: [$inst getName]/$pin is open"
        }
    }
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan_stitch: chains are not balanced: $lengths"
}
puts "scan_stitch: $count flip-flops in $chains chains of $lengths"

# The port buffers join the supply nets.
global_connect
check_supply_pins

source $platform/setRC.tcl
read_constraints $sdc_flow

write_db $build/3_2_scan_stitch.odb
