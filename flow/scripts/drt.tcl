# ==========================================================================
# drt.tcl : detailed route
# ==========================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/5_1_grt.odb

# The router's thread count is its own, fixed, so that a run repeats. At six
# threads, run flow-6's database took it past 37 GB at 30% of its first
# pass, so it is held to eight on the 48 GB machine.
set_thread_count $::env(ROUTE_CORES)

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The layer range comes from set_routing_layers above.
detailed_route \
    -output_drc $build/reports/5_2_route_drc.rpt \
    -drc_report_iter_step 10 \
    -or_seed 42 \
    -verbose 1

# The kit's technology LEF states no antenna rules; the check is kept so
# that a rule added there is seen.
check_antennas -report_file $build/reports/5_2_route_antennas.rpt

if {![design_is_routed -verbose]} {
    error "drt: the design has unrouted nets"
}

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Decaps, largest first, and fillers take every free site after routing, as
# in the platform's own flow, so that the router does not carry their
# 230,000 instances. A gap between SLVT cells takes SLVT fill, because the
# placer matches the implant of its neighbours.
set fillers {}
foreach vt {L SL} {
    foreach size {10 6 4 2 1} {
        lappend fillers DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

global_connect
check_supply_pins

write_db $build/5_2_route.odb
