# ==========================================================================
# gpl.tcl : timing-driven global placement
# ==========================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/2_3_pdn.odb
source $platform/setRC.tcl
read_constraints $sdc_flow open

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# --------------------------------------------------------------------------
# Buffers
# --------------------------------------------------------------------------

# Synthesis leaves one tie cell per module, and a constant can reach
# thousands of pins behind a kept module boundary, so each pin gets a tie
# cell of its own. That comes before buffer removal, since a tie may drive
# buffers.
repair_tie_fanout */TIELOx1_ASAP7_75t_L/L
repair_tie_fanout */TIEHIx1_ASAP7_75t_L/H

# Synthesis buffers are taken out next, because the placer's timing loop
# removes them far more slowly. Every port with a load then gets a buffer of
# its own. The scan ports get theirs when the chains are stitched.
remove_buffers
buffer_ports -inputs -outputs

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# The cells take under half of the free rows. A target density of 0.55
# keeps them closer than an even spread would, and leaves room near the
# macro pins for the hold buffers that come with the clock tree.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# Tie cells and buffers added here join the supply nets.
global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_1_gpl.odb
