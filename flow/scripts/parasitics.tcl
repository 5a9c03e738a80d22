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

proc check_parasitic_annotation {spef} {
    global corners
    foreach corner $corners {
        sta::set_cmd_scene [sta::find_scene $corner]
        utl::redirectStringBegin
        report_parasitic_annotation
        set log [utl::redirectStringEnd]
        if {![regexp {Found (\d+) unannotated drivers} $log -> missing]
                || ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
            error "parasitics: annotation report at corner $corner not understood: $log"
        }
        if {$missing > 0 || $partial > 0} {
            error "parasitics: $missing drivers without and $partial drivers with part of\
                their parasitics at corner $corner"
        }
        puts "parasitics: every driver annotated from $spef at corner $corner"
    }
    sta::set_cmd_scene [sta::find_scene [lindex $corners 0]]
}
