# ==========================================================================
# parasitics.tcl : extracted parasitics for timing a routed database
# ==========================================================================

# OpenRCX keeps its result in the database, and OpenSTA times the wires as
# empty until a SPEF is read. The extraction is therefore written out and
# read back for each loaded corner, and a driver left without parasitics at
# any corner stops the script.
proc read_extracted_parasitics {spef} {
    global platform corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    check_parasitic_annotation $spef
}

# A driver whose net has no load (an unused output, a dummy clock load) has
# nothing to extract and is not counted.
proc loaded_driver {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "parasitics: driver $name not found"
    }
    if {$net in {"" NULL}} {
        return 0
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    return [expr {[llength $loads] > 0}]
}

proc check_parasitic_annotation {spef} {
    global corners
    foreach corner $corners {
        sta::set_cmd_scene [sta::find_scene $corner]
        utl::redirectStringBegin
        report_parasitic_annotation -report_unannotated
        set log [utl::redirectStringEnd]
        if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
                $log -> missing missing_list partial partial_list]} {
            error "parasitics: annotation report at corner $corner not understood"
        }
        set names [concat [string trim $missing_list] [string trim $partial_list]]
        if {[llength $names] != $missing + $partial} {
            error "parasitics: annotation report at corner $corner lists [llength $names]\
                drivers for $missing + $partial"
        }
        set loaded 0
        foreach name $names {
            if {[loaded_driver $name]} {
                incr loaded
                if {$loaded <= 5} {
                    puts "parasitics: no parasitics at $name, corner $corner"
                }
            }
        }
        if {$loaded > 0} {
            error "parasitics: $loaded loaded drivers without full parasitics at corner $corner"
        }
        puts "parasitics: every loaded driver annotated from $spef at corner $corner\
            ([llength $names] unloaded drivers left out)"
    }
    sta::set_cmd_scene [sta::find_scene [lindex $corners 0]]
}
