# ==========================================================================
# unit.sdc : one unit out of context at 1.125 GHz
# ==========================================================================
# Units are those of the ASAP7 Liberty: ps and fF. Only register-to-register
# paths are timed, so the ports get no delays.

create_clock -name clk -period 889 [get_ports clk]

# A submodule can take its gated clock as a port. It gets a clock of its own
# with the same period, so that its registers are timed too.
set gated_clock [get_ports -quiet gclk]
if {[llength $gated_clock]} {
    create_clock -name gclk -period 889 $gated_clock
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_case_analysis 0 [get_ports -quiet scan_en]
