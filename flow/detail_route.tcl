# Detailed route on the global routes, with the antenna check
set flow_corners {ss ff}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
open_design 5_1_global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock $trunk_layers
read_guides $build/5_1_route.guide

lassign $signal_layers bottom top
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -verbose 1
check_antennas -report_file $build/reports/5_2_antennas.rpt

save_stage 5_2_detail_route
