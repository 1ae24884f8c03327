# Constraints of the layout flow: the functional mode with scan_en left free
source [file join [file dirname [info script]] func.sdc]

# Hold repair has to see the shift paths beside the functional ones, so scan_en is not held here. It is timed on
# clk at the shift mode's share of the period; its paths into apb_clk flops fall under the crossing bound.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 375 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
