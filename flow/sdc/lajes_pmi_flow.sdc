# ==========================================================================
# lajes_pmi_flow.sdc : constraints that the flow repairs against
# ==========================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

source [file join [file dirname [info script]] lajes_pmi_func.sdc]

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------

# scan_en is left free here, unlike in the functional sign-off mode, so
# that design repair buffers its net to the scan flip-flops and clock gates
# and hold repair sees the shift paths (Q to SI). It only changes in shift,
# which sign-off times against the 10 ns shift clock with 2.0 ns outside the
# block, leaving 8.0 ns inside. The same 8.0 ns is given here at the
# functional period, as an outside delay of 889 - 8,000 = -7,111 ps.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max -7111 [get_ports scan_en]
