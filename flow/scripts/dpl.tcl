# ==========================================================================
# dpl.tcl : repair and detailed placement
# ==========================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/3_2_scan_stitch.odb
source $platform/setRC.tcl
read_constraints $sdc_flow

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement

# Slew, capacitance and fanout first.
repair_design

# Setup at the slow corner. SLVT is open to repair, and its share of the
# cells is reported against the 25% cap.
repair_timing -setup -repair_tns 100 -skip_last_gasp

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Tie cells, port, scan and repair buffers joined after the grid was built.
global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/3_3_dpl.odb
