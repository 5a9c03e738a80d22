# ==========================================================================
# grt.tcl : global route and repair on routed estimates
# ==========================================================================

set corners {slow fast}
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/stage_report.tcl

read_db $build/4_1_cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints $sdc_flow

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Elapsed time of each step, for the log
proc elapsed {step} {
    global step_start
    puts [format "grt: %-32s %8.1f s" $step [expr {([clock milliseconds] - $step_start) / 1000.0}]]
    set step_start [clock milliseconds]
}
set step_start [clock milliseconds]

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# A quarter of each layer's tracks is held back for the detailed router, as
# on the platform. M2 gives up more, because the cell pins on M1 reach
# their wires through it.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3-M7 0.25

# The fakerams block M1 to M4, so a bus that crosses a bank runs east-west
# on M6 alone, about 10 tracks a micron after adjustment. Run flow-6's first
# pass overflowed by 6,869 tracks, 94% of them over u_coef1 at the height
# of its data pins, where 256 reads cross the bank to the covariance unit
# east of it. The floorplan sets that, and the extra iterations clear it.
#
# Pin access is left to the detailed router, which computes it again after
# repair. Here it would only put each pin on an access point for the global
# router, at 12 minutes on 8 threads.
global_route -verbose -congestion_report_file $build/reports/5_1_grt_congestion.rpt \
    -congestion_iterations 100
elapsed "global route"

# --------------------------------------------------------------------------
# Repair on global-route parasitics
# --------------------------------------------------------------------------

set_wire_rc -clock -layer M6
estimate_global_route_parasitics
report_worst_slack -max
report_worst_slack -min

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
elapsed "design repair"

# Setup repair works on the worst 5% of the failing endpoints only: the
# clock-tree stage's repair ran over 35 minutes on 2,545 endpoints (run
# flow-5), and the paths that remain are set by the frozen RTL.
estimate_global_route_parasitics
repair_timing -setup -repair_tns 5 -skip_last_gasp
elapsed "setup repair"
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
elapsed "hold repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file $build/reports/5_1_grt_congestion_repair.rpt
elapsed "incremental route"

check_placement -verbose
global_connect
check_supply_pins

estimate_global_route_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage_report 5_1_grt "global-route estimates"
elapsed "report"

write_guides $build/5_1_grt.guide
write_db $build/5_1_grt.odb
