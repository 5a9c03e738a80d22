# ==========================================================================
# picture.tcl : layout picture of a stage, coloured by unit
# ==========================================================================

set stage $::env(STAGE)
read_db $::env(BUILD_DIR)/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------

# Each unit takes one of the viewer's eight highlight groups, whose colours
# are fixed. The legend repeats those colours. Cells that belong to no unit
# (port, scan and clock buffers at the top) keep the plain outline.
set units {
    u_ingress    0  #00ff00  "ingress"
    u_fft        1  #ffff00  "FFT"
    u_power      2  #00ffff  "accumulator"
    u_topk       3  #ff00ff  "selector"
    u_covariance 4  #ff0000  "covariance"
    u_capacity   5  #008000  "capacity"
    u_egress     6  #800080  "egress"
    u_sequencer  7  #0000ff  "sequencer"
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Each fakeram sits in its wrapper, whose instance name labels it. A macro
# too narrow for its name is labelled just beyond its open end, the two
# banks of a pair at different depths.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set colour black
    if {([$box xMax] - [$box xMin]) / double($dbu) < 12.0} {
        set colour white
        set depth [expr {[$inst getOrient] eq "MY" ? 4 : 10}]
        if {$y > $die_height / 2} {
            set y [expr {[$box yMin] / double($dbu) - $depth}]
        } else {
            set y [expr {[$box yMax] / double($dbu) + $depth}]
        }
    }
    lappend macros [list [lindex [split [$inst getName] /] 0] $x $y $colour]
}

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

# Macros, cells and pins at about 2,000 pixels across the die, with the
# legend in a margin east of it. WIRES=1 adds the routed wires.
set legend_width 85.0
set pixel [expr {$die_width / 2000.0}]
set image $::env(BUILD_DIR)/reports/$stage.png
if {[info exists ::env(WIRES)]} {
    set image $::env(BUILD_DIR)/reports/${stage}_routed.png
}
file delete $image

set script {
    gui::set_display_controls {Nets/*} visible [info exists ::env(WIRES)]
    gui::set_display_controls {Misc/Instances/Pins} visible false
    gui::set_display_controls {Misc/Instances/Names} visible false
    gui::set_display_controls {Misc/Scale bar} visible true

    foreach {unit group colour title} $units {
        if {[select -type Inst -name $unit/* -highlight $group] == 0} {
            error "picture: no cells of $unit"
        }
    }
    gui::clear_selections

    foreach macro $macros {
        lassign $macro name x y colour
        add_label -position [list $x $y] -anchor center -color $colour -size 11 $name
    }

    add_label -position [list 4 [expr {$die_height / 2}]] -anchor "left center" \
        -color white -size 13 "s_axis in"
    add_label -position [list [expr {$die_width - 4}] [expr {$die_height / 2}]] \
        -anchor "right center" -color white -size 13 "m_axis out"

    set x [expr {$die_width + 8}]
    set y [expr {$die_height - 10}]
    add_label -position [list $x $y] -anchor "left center" -color white -size 16 "$stage"
    foreach {unit group colour title} $units {
        set y [expr {$y - 12}]
        add_label -position [list $x $y] -anchor "left center" -color $colour -size 16 \
            "\u2588\u2588"
        add_label -position [list [expr {$x + 9}] $y] -anchor "left center" -color white -size 16 \
            "$unit ($title)"
    }
    set y [expr {$y - 12}]
    add_label -position [list $x $y] -anchor "left center" -color #c0c0c0 -size 16 "\u2591\u2591"
    add_label -position [list [expr {$x + 9}] $y] -anchor "left center" -color white -size 16 \
        "top level"

    save_image -area [list -2 -2 [expr {$die_width + $legend_width}] [expr {$die_height + 2}]] \
        -resolution $pixel $image
}
gui::show $script false

if {![file exists $image]} {
    error "picture: $image was not written"
}
