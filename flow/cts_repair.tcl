# Timing repair behind the tree: the constraints again with port budgets at the mean clock arrival, then setup at SS
# and hold at SS and FF, with the functional and the shift paths together
set flow_corners {ss ff}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
open_design 4_1_cts
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock $trunk_layers
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect
check_supplies

report_worst_slack -max
report_worst_slack -min
save_stage 4_2_repair
