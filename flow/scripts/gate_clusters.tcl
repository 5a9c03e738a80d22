# ==========================================================================
# gate_clusters.tcl : one clock gate per placed register cluster
# ==========================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/3_3_dpl.odb
source $platform/setRC.tcl
read_constraints $sdc_flow

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# --------------------------------------------------------------------------
# Cluster limits
# --------------------------------------------------------------------------

# A cluster is small enough for one buffer below its gate, so every gated
# branch of the tree has the same depth whatever the size of its register
# group. Clusters below the minimum join their nearest neighbour of the
# same gate when it lies within the extent, because a gate with one or two
# registers clocks them early through a lightly loaded buffer.
set max_sinks   32
set max_extent  30.0
set min_sinks   4

# Splits the sinks at the median of their longer side until every part
# meets the limits. A sink is {iterm x y}.
proc split_cluster {sinks} {
    global max_sinks max_extent
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $max_sinks && $width <= $max_extent && $height <= $max_extent} {
        return [list $sinks]
    }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]]] \
                   [split_cluster [lrange $sorted $half end]]]
}

proc centre {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc merge_small {clusters} {
    global min_sinks max_extent
    set kept {}
    while {[llength $clusters] > 1} {
        set small -1
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            if {[llength [lindex $clusters $i]] < $min_sinks} {
                set small $i
                break
            }
        }
        if {$small < 0} {
            break
        }
        lassign [centre [lindex $clusters $small]] sx sy
        set nearest -1
        set best 0.0
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            if {$i == $small} {
                continue
            }
            lassign [centre [lindex $clusters $i]] cx cy
            set distance [expr {abs($cx - $sx) + abs($cy - $sy)}]
            if {$nearest < 0 || $distance < $best} {
                set nearest $i
                set best $distance
            }
        }
        if {$best <= $max_extent} {
            set merged [concat [lindex $clusters $nearest] [lindex $clusters $small]]
            set clusters [lreplace $clusters $nearest $nearest $merged]
        } else {
            lappend kept [lindex $clusters $small]
        }
        set clusters [lreplace $clusters $small $small]
    }
    return [concat $clusters $kept]
}

# --------------------------------------------------------------------------
# Gates and their registers
# --------------------------------------------------------------------------

# Every clock gate comes from the RTL's gate wrapper and clocks flip-flops
# alone, so each of its loads is a flip-flop clock pin.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {![llength $gates]} {
    error "gate_clusters: no clock gates found"
}

set original_count [llength $gates]
set clone_count    0
set all_clusters   {}
set sizes          {}
set extents        {}

foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        error "gate_clusters: [$gate getName] drives nothing"
    }
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
            error "gate_clusters: [$gate getName] clocks [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm [um $x] [um $y]]
    }
    if {![llength $sinks]} {
        error "gate_clusters: [$gate getName] clocks no register"
    }

    set clusters [merge_small [split_cluster $sinks]]

    # The gate itself keeps the first cluster, and each further cluster gets
    # a copy of it on the same clock, enable and test-enable nets, in the
    # same module, driving a net of its own.
    set module [$gate getModule]
    set master [$gate getMaster]
    set inputs {}
    foreach pin {CLK ENA SE} {
        lappend inputs $pin [[$gate findITerm $pin] getNet]
    }
    set index 0
    foreach cluster $clusters {
        if {$index == 0} {
            set driver $gate
        } else {
            set driver [odb::dbInst_create $block $master [$gate getName]_$index]
            if {$module ne [$block getTopModule]} {
                $module addInst $driver
            }
            foreach {pin net} $inputs {
                [$driver findITerm $pin] connect $net
            }
            set net [odb::dbNet_create $block [$gated_net getName]_$index]
            [$driver findITerm GCLK] connect $net
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clone_count
        }

        # The gate stands at the centre of its registers; legalization
        # below finds it a free site nearby.
        lassign [centre $cluster] cx cy
        lappend all_clusters [list $cx $cy [lmap sink $cluster {[lindex $sink 0] getInst}]]
        set x [expr {round(($cx - [um [$master getWidth]] / 2) * $dbu)}]
        set y [expr {round($cy * $dbu)}]
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED

        set xs [lmap sink $cluster {lindex $sink 1}]
        set ys [lmap sink $cluster {lindex $sink 2}]
        lappend sizes [llength $cluster]
        lappend extents [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        incr index
    }
}

puts [format "gate_clusters: %d gates became %d, %d to %d registers each, extent at most %.1f um" \
    $original_count [expr {$original_count + $clone_count}] \
    [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] [tcl::mathfunc::max {*}$extents]]
set small [llength [lmap size $sizes {expr {$size < $min_sinks ? 1 : [continue]}}]]
set wide  [llength [lmap extent $extents {expr {$extent > $max_extent ? 1 : [continue]}}]]
puts "gate_clusters: $small clusters under $min_sinks registers, $wide wider than $max_extent um"

# --------------------------------------------------------------------------
# Scan chains by cluster
# --------------------------------------------------------------------------

# A shift path between registers of two clusters crosses the tree from one
# gate to another, and the clock skew and derating between them cost it a
# hold buffer or two. The chains are therefore stitched again, cluster by
# cluster, so that a chain leaves a cluster only once. Chain membership
# still follows x: the clusters are cut into eight strips of equal register
# count, and each strip runs north through its west half and back south
# through its east half, so both chain ends stay near the south edge. The
# registers on the free clock form clusters of one.
set chains 8
set clustered [dict create]
foreach cluster $all_clusters {
    foreach inst [lindex $cluster 2] {
        dict set clustered $inst 1
    }
}
set count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    incr count
    if {![dict exists $clustered $inst]} {
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        lappend all_clusters [list [um $x] [um $y] [list $inst]]
    }
}
set on_clusters 0
foreach cluster $all_clusters {
    incr on_clusters [llength [lindex $cluster 2]]
}
if {$on_clusters != $count} {
    error "gate_clusters: $count scan flip-flops, but $on_clusters in clusters"
}

# The registers of one cluster in the direction of the pass.
proc by_height {flops direction} {
    set keyed {}
    foreach inst $flops {
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        lappend keyed [list $inst $y]
    }
    return [lmap entry [lsort -integer -$direction -index 1 $keyed] {lindex $entry 0}]
}

set order {}
set strip {}
set strip_count 0
set sorted [lsort -real -index 0 $all_clusters]
for {set i 0} {$i < [llength $sorted]} {incr i} {
    set cluster [lindex $sorted $i]
    lappend strip $cluster
    incr strip_count [llength [lindex $cluster 2]]
    if {$strip_count >= $count / $chains || $i == [llength $sorted] - 1} {
        set half  [expr {[llength $strip] / 2}]
        set north [lsort -real -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set south [lsort -real -decreasing -index 1 [lrange $strip $half end]]
        foreach cluster $north {
            lappend order {*}[by_height [lindex $cluster 2] increasing]
        }
        foreach cluster $south {
            lappend order {*}[by_height [lindex $cluster 2] decreasing]
        }
        set strip {}
        set strip_count 0
    }
}

# Every SI pin and each scan-out buffer leaves its net, and buffers and nets
# that served only the old chains go. The scan port buffers stay.
foreach inst $order {
    [$inst findITerm SI] disconnect
}
for {set chain 0} {$chain < $chains} {incr chain} {
    [[$block findInst scan_out_${chain}_buffer] findITerm A] disconnect
}
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match scan_*_buffer [[$driver getInst] getName]]} {
            continue
        }
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            incr removed
            set changed 1
        }
        if {$driver eq "NULL" || [string match scan_stage_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
}

file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
set start 0
set lengths {}
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set previous [[[$block findInst scan_in_${chain}_buffer] findITerm Y] getNet]
    puts $report "chain $chain length $length from scan_in\[$chain\] to scan_out\[$chain\],\
        each stage inverting from SI to QN"
    set previous_clock ""
    foreach inst [lrange $order $start [expr {$start + $length - 1}]] {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block scan_stage_[$inst getId]]
        }
        set previous [$qn getNet]
        set clock [[$inst findITerm CLK] getNet]
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            incr crossings
        }
        set previous_clock $clock
        puts $report "  [$inst getName]"
    }
    [[$block findInst scan_out_${chain}_buffer] findITerm A] connect $previous
    lappend lengths $length
    incr start $length
}
close $report
puts "gate_clusters: $count flip-flops in $chains chains of $lengths, $crossings shift paths\
    between clock nets, $removed old chain buffers removed"

# --------------------------------------------------------------------------
# Enables and legalization
# --------------------------------------------------------------------------

# The net that reaches a pin through buffers alone.
proc source_net {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Every copy must take its clock, enable and test enable from the nets of
# the gate it was copied from, so that it gates exactly the same edges.
proc check_gate_inputs {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set original [regsub {_[0-9]+$} [$inst getName] {}]
        set source [$block findInst $original]
        if {$source eq "NULL"} {
            error "gate_clusters: [$inst getName] has no original gate"
        }
        foreach pin {CLK ENA SE} {
            if {[source_net [$inst findITerm $pin]] ne [source_net [$source findITerm $pin]]} {
                error "gate_clusters: [$inst getName]/$pin is not fed from the net of $original/$pin"
            }
        }
        incr count
    }
    puts "gate_clusters: $count gates share the inputs of their originals"
}
check_gate_inputs

# Each enable and scan_en now reach many more gate pins across the unit, so
# their nets are repaired.
global_connect
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

global_connect
check_supply_pins
check_gate_inputs

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/3_4_gate_clusters.odb
