# Global route, with timing repair on the routes and the congestion map for the layer settings
set flow_corners {ss ff}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
open_design 4_2_repair
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock $trunk_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# The congestion map is written only where edges overflow
file mkdir $build/reports
file delete $build/reports/5_1_congestion.rpt
global_route -guide_file $build/5_1_route.guide -congestion_report_file $build/reports/5_1_congestion.rpt \
    -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Cells that the repair moved or added get legal places, and every net is routed again. An incremental route
# does only three rounds against the overflow that the new cells bring, which left edges over capacity.
detailed_placement
file delete $build/reports/5_1_congestion.rpt
global_route -guide_file $build/5_1_route.guide -congestion_report_file $build/reports/5_1_congestion.rpt \
    -congestion_iterations 100 -verbose
check_placement -verbose
global_connect
check_supplies
check_antennas

report_worst_slack -max
report_worst_slack -min
save_stage 5_1_global_route
