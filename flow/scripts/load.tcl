# ==========================================================================
# load.tcl : libraries, parasitics and checks shared by every stage
# ==========================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set sdc_flow $::env(FLOW_DIR)/sdc/lajes_pmi_flow.sdc
set sdc_func $::env(FLOW_DIR)/sdc/lajes_pmi_func.sdc

set_thread_count $::env(NUM_CORES)

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

# Placement is timed at the slow corner alone (SS, 0.63 V, 100 C). From the
# clock tree on, a stage sets corners to {slow fast} before it sources this
# file, so that hold is repaired at the fast corner (FF) as well.
if {![info exists corners]} {
    set corners {slow}
}
define_corners {*}$corners

source $platform/liberty_suppressions.tcl

set corner_tags {slow SS fast FF}
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt {LVT SLVT} {
        foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz     \
                            INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                            OA_${vt}_${tag}_nldm_211120.lib.gz     \
                            SEQ_${vt}_${tag}_nldm_220123.lib       \
                            SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
}

# The fakeram views exist at the typical corner only, and serve every
# corner. The SDC derates them by 10%.
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeram7_64x28}
foreach corner $corners {
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# --------------------------------------------------------------------------
# Cells kept out of repair
# --------------------------------------------------------------------------

# The platform's list, plus DFFHQx4, which has no scan twin. Scan flip-flops
# are only made by the scan swap, and clock gates only by the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------

# Signals stay on M1 to M7 and M8 and M9 carry power. M1 holds the cell pins
# and rails, so routing starts on M2 as on the platform. The clock runs on
# M6 and M7, the least resistive signal layers, because its tree spans the
# die from a pin on one edge.
set signal_layers {M2 M7}
set clock_layers  {M6 M7}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# A warning while the SDC is read (a pattern that matches nothing, a bad
# option) stops the stage, and so does an unclocked register, a missing port
# delay or an unconstrained endpoint that check_setup reports.
proc read_constraints {sdc {chains stitched}} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "reading $sdc: $message"
    }
    if {[regexp -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log warning]} {
        error "reading $sdc: $warning"
    }

    utl::teeStringBegin
    check_setup -verbose -no_clock -no_input_delay -no_output_delay \
        -multiple_clock -loops -generated_clocks
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} {
        error "check_setup found problems with $sdc"
    }

    # Until the chains are stitched after global placement, the SI and SE
    # pins of the scan flip-flops are open and so unconstrained. Those pins
    # alone are left out here.
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints
    set log [string trim [utl::redirectStringEnd]]
    set open_scan_inputs 0
    set unconstrained {}
    foreach line [lrange [split $log "\n"] 1 end] {
        set pin [sta::find_pin [string trim $line]]
        if {$chains eq "open" && $pin ne "NULL" && [get_name $pin] in {SI SE} \
                && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
            incr open_scan_inputs
        } else {
            lappend unconstrained [string trim $line]
        }
    }
    if {$open_scan_inputs} {
        puts "check_setup: $open_scan_inputs open SI and SE pins before stitching"
    }
    if {[llength $unconstrained]} {
        error "check_setup: [llength $unconstrained] unconstrained endpoints with $sdc,\
            [lrange $unconstrained 0 4]"
    }
}

# --------------------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------------------

# Every instance has one VDD and one VSS pin, so each supply net must reach
# as many pins as there are instances.
proc check_supply_pins {} {
    set block [ord::get_db_block]
    set count [llength [$block getInsts]]
    foreach name {VDD VSS} {
        set net  [$block findNet $name]
        set pins [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
        if {$pins != $count} {
            error "supply: $name reaches $pins pins of $count instances"
        }
    }
}
