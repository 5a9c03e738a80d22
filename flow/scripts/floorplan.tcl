# ==========================================================================
# floorplan.tcl : outline, macros, pins and taps
# ==========================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/1_synth.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# --------------------------------------------------------------------------
# Area of the scan netlist
# --------------------------------------------------------------------------

# Each DFFHQN is swapped for the SDFH of the same drive after the floorplan,
# so utilization is counted with the larger scan flip-flops.
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(S?L)$} [$master getName] -> drive vt]} {
        set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_cell   [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
        set scan_area   [expr {$scan_area + $scan_cell - $area}]
        incr flops
    }
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The outline was fixed at RTL freeze: the die that run flow-6 sized for
# 46% utilization, 1.6:1 with the long side east-west, and a core eight rows
# inside it.
set die_width  321.840
set die_height 201.150
set margin     [expr {8 * 0.270}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set core       [$block getCoreArea]
set core_left  [um [$core xMin]]
set core_right [um [$core xMax]]
set core_south [um [$core yMin]]
set core_north [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_area  [expr {$core_width * ($core_north - $core_south)}]

puts [format "floorplan: die %.3f x %.3f um, core %.1f um2" $die_width $die_height $core_area]
puts [format "floorplan: cells %.1f um2 (%d flip-flops add %.1f um2 of scan), macros %.1f um2" \
    $cell_area $flops $scan_area $macro_area]
puts [format "floorplan: utilization %.2f%%" \
    [expr {100 * ($cell_area + $scan_area + $macro_area) / $core_area}]]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Each kit macro sits in its wrapper, so the wrapper instance names it.
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] /] 0] $inst
    }
}
foreach name {u_chbuf0 u_chbuf1 u_map0 u_map1 u_cand u_coef0 u_coef1 u_cov0 u_cov1} {
    if {![dict exists $macros $name]} {
        error "floorplan: macro $name not found"
    }
}
if {[dict size $macros] != 9} {
    error "floorplan: expected 9 macros, found [dict keys $macros]"
}

# The fakeram pins lie on the west edge on M4, whose tracks are 48 nm apart,
# so a macro's y stays on that pitch and its x on the site grid.
set pin_track  0.048
set site_width 0.054

# Hold buffers are expected at about five per macro input. The channel
# between a pair's pin edges holds them at half density, with the halo kept
# clear on both sides, and is never narrower than 12 um.
set halo           2.0
set hold_buffer    [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area    [expr {[um [$hold_buffer getWidth]] * [um [$hold_buffer getHeight]]}]
set buffer_density 0.5
set min_channel    12.0

proc macro_inputs {inst} {
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" \
                && [$mterm getName] ne "clk"} {
            incr count
        }
    }
    return $count
}

proc pair_channel {west_inst east_inst} {
    global halo buffer_area buffer_density min_channel site_width
    set height  [um [[$west_inst getMaster] getHeight]]
    set buffers [expr {5 * ([macro_inputs $west_inst] + [macro_inputs $east_inst])}]
    set rows    [expr {$buffers * $buffer_area / $buffer_density / $height}]
    set channel [expr {max($min_channel, 2 * $halo + $rows)}]
    return [expr {ceil($channel / $site_width) * $site_width}]
}

# A ping-pong pair stands on one edge with its pin edges facing each other:
# the west bank mirrored (MY), the east bank as drawn (R0). The read and
# write data pins lie at the low end of the pin edge, so a pair on the south
# edge is also flipped north to south (R180 and MX), which brings them to
# the channel mouth: there 256 read buses leave over the banks on M5 and M7,
# where at the closed end they crossed the east bank on M6 alone. A centre
# of "west" puts the pair flush with the west edge of the core.
proc place_pair {west east edge centre} {
    global macros core_north core_south core_left pin_track site_width halo
    global buffer_area buffer_density min_channel pair_channels
    set west_inst [dict get $macros $west]
    set east_inst [dict get $macros $east]
    set width  [um [[$west_inst getMaster] getWidth]]
    set height [um [[$west_inst getMaster] getHeight]]

    set channel [pair_channel $west_inst $east_inst]
    if {$centre eq "west"} {
        set x [expr {ceil($core_left / $site_width) * $site_width}]
    } else {
        set x [snap [expr {$centre - $width - $channel / 2}] $site_width]
    }
    if {$edge eq "north"} {
        set y [expr {floor(($core_north - $height) / $pin_track) * $pin_track}]
    } else {
        set y [expr {ceil($core_south / $pin_track) * $pin_track}]
    }
    if {$edge eq "north"} {
        set orient {MY R0}
    } else {
        set orient {R180 MX}
    }
    place_macro -macro_name [$west_inst getName] -location [list $x $y] \
        -orientation [lindex $orient 0]
    place_macro -macro_name [$east_inst getName] -location [list [expr {$x + $width + $channel}] $y] \
        -orientation [lindex $orient 1]
    lappend pair_channels [list [expr {$x + $width}] $y [expr {$x + $width + $channel}] \
        [expr {$y + $height}] $edge]
}

# Data flows west to east. The channel buffers and the coefficient banks
# stand flush with the west edge of the core, one pair north and one south,
# so that the FFT between them reaches both through their channel mouths and
# no logic lies west of a bank. The covariance MACs sit east of the
# coefficient banks, the covariance banks south of the middle under the map
# banks, and the capacity unit takes the east half between them and the
# egress. The two 256x128 pairs are 84 um tall, so they keep apart in x.
set pair_channels {}
place_pair u_chbuf0 u_chbuf1 north west
place_pair u_coef0  u_coef1  south west
place_pair u_map0   u_map1   north [expr {$core_left + 0.45 * $core_width}]
place_pair u_cov0   u_cov1   south [expr {$core_left + $core_width / 2}]

# The candidate list stands east of the map pair, its pins facing the selector
# logic between them.
set map1 [dict get $macros u_map1]
set cand [dict get $macros u_cand]
set cand_gap 10.0
set cand_x [snap [expr {[um [[$map1 getBBox] xMax]] + $cand_gap}] $site_width]
set cand_y [expr {floor(($core_north - [um [[$cand getMaster] getHeight]]) / $pin_track) * $pin_track}]
place_macro -macro_name [$cand getName] -location [list $cand_x $cand_y] -orientation R0

# Macros must lie inside the core, apart from one another with their halos
# clear.
set placed [dict values $macros]
foreach inst $placed {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[um [$box xMin]] < $core_left || [um [$box xMax]] > $core_right
            || [um [$box yMin]] < $core_south || [um [$box yMax]] > $core_north} {
        error "floorplan: [$inst getName] lies outside the core"
    }
}
for {set i 0} {$i < [llength $placed]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
        set a [[lindex $placed $i] getBBox]
        set b [[lindex $placed $j] getBBox]
        set gap [expr {max([um [$b xMin]] - [um [$a xMax]], [um [$a xMin]] - [um [$b xMax]],
                           [um [$b yMin]] - [um [$a yMax]], [um [$a yMin]] - [um [$b yMax]])}]
        if {$gap < 2 * $halo} {
            error [format "floorplan: %s and %s are %.3f um apart, less than two halos" \
                [[lindex $placed $i] getName] [[lindex $placed $j] getName] $gap]
        }
    }
}

# --------------------------------------------------------------------------
# Halos and channel blockages
# --------------------------------------------------------------------------

# Rows are cut around every macro, and tap cells end each row segment.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Global placement keeps out of each pair channel and its mouth, so that the
# channel's wires leave it freely. Buffers and legalization may still use it.
set mouth_depth 6.0
foreach channel $pair_channels {
    lassign $channel x1 y1 x2 y2 edge
    if {$edge eq "north"} {
        set y1 [expr {$y1 - $mouth_depth}]
    } else {
        set y2 [expr {$y2 + $mouth_depth}]
    }
    create_blockage -region [list [expr {$x1 + $halo}] $y1 [expr {$x2 - $halo}] $y2] -soft
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Pins of one edge are spaced evenly about a centre point, alternating
# between two layers. Each is snapped to its layer's track by place_pin,
# which reports every move.
suppress_message PPL 70

proc place_edge_pins {names edge layers centre pitch} {
    global die_width die_height
    set count [llength $names]
    set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
    for {set i 0} {$i < $count} {incr i} {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set along [expr {$start + $i * $pitch}]
        switch $edge {
            west  { set location [list 0 $along];           set size {0.240 0.032} }
            east  { set location [list $die_width $along];  set size {0.240 0.032} }
            south { set location [list $along 0];           set size {0.032 0.240} }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Channel input on the west edge, report output on the east edge, both
# about the middle of the edge.
set pin_pitch 0.96
set west_pins [concat [port_names {s_axis_tdata[*]}] s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready]
place_edge_pins $west_pins west {M4 M6} [expr {$die_height / 2}] $pin_pitch

set east_pins [concat [port_names {m_axis_tdata[*]}] m_axis_tlast m_axis_tvalid m_axis_tready]
place_edge_pins $east_pins east {M4 M6} [expr {$die_height / 2}] $pin_pitch

# Clock, reset and scan on the south edge, in the gap between the coefficient
# and covariance pairs, with the clock in the middle.
set south_gap_west [um [[[dict get $macros u_coef1] getBBox] xMax]]
set south_gap_east [um [[[dict get $macros u_cov0] getBBox] xMin]]
set south_pins [concat [port_names {scan_in[*]}] rst_n clk scan_en [port_names {scan_out[*]}]]
place_edge_pins $south_pins south {M5 M7} [expr {($south_gap_west + $south_gap_east) / 2}] $pin_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}

write_db $build/2_1_floorplan.odb
