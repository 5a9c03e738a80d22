# ==========================================================================
# unit.sdc : one unit out of context at 1.125 GHz
# ==========================================================================
# Units are those of the ASAP7 Liberty: ps and fF. Only register-to-register
# paths are timed, so the ports get no delays.

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_case_analysis 0 [get_ports -quiet scan_en]
