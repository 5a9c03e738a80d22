# ==========================================================================
# check_clock.tcl : clock skew and insertion delay at one corner
# ==========================================================================

set stage   $::env(STAGE)
set corners [list $::env(CORNER)]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/parasitics.tcl

read_db $build/$stage.odb
source $platform/setRC.tcl
read_constraints $sdc_func

if {[string match {[56]_*} $stage]} {
    read_extracted_parasitics $build/${stage}_clock_$::env(CORNER).spef
} else {
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
}
report_worst_slack -max

# --------------------------------------------------------------------------
# Limits of the specification
# --------------------------------------------------------------------------

set limits {
    slow {skew 100 insertion 450 port 30}
    fast {skew 60  insertion 250 port 30}
}
set max_skew      [dict get $limits $::env(CORNER) skew]
set max_insertion [dict get $limits $::env(CORNER) insertion]
set max_port      [dict get $limits $::env(CORNER) port]

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------

# Every flip-flop and SRAM clock pin, at the rising edge, latest arrival.
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend sinks [get_pins [$inst getName]/clk]
    }
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "clock: no arrival at [get_full_name $pin]"
    }
    return $value
}

set count 0
set total 0.0
set early ""
set late  ""
foreach pin $sinks {
    set value [arrival $pin]
    incr count
    set total [expr {$total + $value}]
    if {$early eq "" || $value < [lindex $early 0]} {
        set early [list $value [get_full_name $pin]]
    }
    if {$late eq "" || $value > [lindex $late 0]} {
        set late [list $value [get_full_name $pin]]
    }
}
if {$count < 1000} {
    error "clock: only $count clock sinks found"
}
set mean [expr {$total / $count}]
set skew [expr {[lindex $late 0] - [lindex $early 0]}]

# --------------------------------------------------------------------------
# Port registers
# --------------------------------------------------------------------------

# The registers behind the channel and report ports and the reset. Their
# offset from the mean is what the port budgets see; scan ports are left
# out, since they are timed in shift mode.
# Each such port reaches its register through buffers alone, so the
# search follows buffers and inverters from the pin.
proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_registers {net direction depth} {
    set found {}
    if {$depth > 64 || $net eq "NULL"} {
        return $found
    }
    if {$direction eq "in"} {
        set iterms [lsearch -all -inline -not [$net getITerms] {}]
        foreach iterm $iterms {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend found {*}[port_registers [[$inst findITerm Y] getNet] in [expr {$depth + 1}]]
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                lappend found [$inst getName]/CLK
            }
        }
    } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[is_buffer $inst]} {
                lappend found {*}[port_registers [[$inst findITerm A] getNet] out [expr {$depth + 1}]]
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                lappend found [$inst getName]/CLK
            }
        }
    }
    return $found
}

set port_sinks {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(s_axis_tdata|s_axis_tuser|s_axis_tlast|s_axis_tvalid|m_axis_tready|rst_n)} $name]} {
        set direction in
    } elseif {[regexp {^(s_axis_tready|m_axis_tdata|m_axis_tlast|m_axis_tvalid)} $name]} {
        set direction out
    } else {
        continue
    }
    foreach pin [port_registers [$bterm getNet] $direction 0] {
        lappend port_sinks [get_pins $pin]
    }
}
set port_sinks [lsort -unique $port_sinks]
if {[llength $port_sinks] < 150} {
    error "clock: only [llength $port_sinks] port registers found"
}
set worst_port 0.0
foreach pin $port_sinks {
    set offset [expr {abs([arrival $pin] - $mean)}]
    if {$offset > $worst_port} {
        set worst_port $offset
    }
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

puts [format "clock sinks            %d flip-flops and SRAMs" $count]
puts [format "insertion delay mean   %.1f ps" $mean]
puts [format "earliest               %.1f ps at %s" {*}$early]
puts [format "latest                 %.1f ps at %s" {*}$late]
puts [format "port registers         %d, at most %.1f ps from the mean" [llength $port_sinks] $worst_port]

set failed 0
set passed [expr {$skew <= $max_skew}]
puts [format "%-4s skew                 %.1f ps (at most %d)" [expr {$passed ? "PASS" : "FAIL"}] $skew $max_skew]
incr failed [expr {!$passed}]
set passed [expr {[lindex $late 0] <= $max_insertion}]
puts [format "%-4s insertion delay      %.1f ps latest (at most %d)" [expr {$passed ? "PASS" : "FAIL"}] [lindex $late 0] $max_insertion]
incr failed [expr {!$passed}]
set passed [expr {$worst_port <= $max_port}]
puts [format "%-4s port registers       %.1f ps from the mean (at most %d)" [expr {$passed ? "PASS" : "FAIL"}] $worst_port $max_port]
incr failed [expr {!$passed}]

if {$failed} {
    puts "CLOCK FAIL $stage $::env(CORNER)"
    exit 1
}
puts "CLOCK PASS $stage $::env(CORNER)"
