# ==========================================================================
# lajes_pmi_flow.sdc : constraints that the flow repairs against
# ==========================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

source [file join [file dirname [info script]] lajes_pmi_func.sdc]

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------

# scan_en is left free here, unlike in both sign-off modes' capture and
# shift settings, so that design repair buffers its net to the scan
# flip-flops and clock gates and hold repair sees the shift paths (Q to SI).
# It only changes in shift, which sign-off times at 100 MHz with 2.0 ns
# outside the block, so the flow gives it the whole functional cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
