# ==========================================================================
# lajes_pmi_shift.sdc : scan shift mode at 100 MHz
# ==========================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Shift mode. scan_en is timed here, from its port to the SE pins of the
# scan flip-flops and clock gates, with the outside delay below, so it is not
# held by case analysis. Both the SI and the D paths are therefore timed at
# the shift clock. Capture is timed in the functional mode.

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# get_ports * would also match the supply ports of the grid, and a load set
# on one of them after the timing graph is built crashes OpenROAD.
set_load 4 [concat [all_inputs] [all_outputs]]

# --------------------------------------------------------------------------
# Every port
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 2000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views exist at the typical corner only, so their delays are
# derated by 10% in place of a slow and a fast view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]
