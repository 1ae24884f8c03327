# Route of the nets whose pins changed, in a scratch design where every other net is held as special wires. The
# scratch design closes M5 to M7 round the change and keeps new wires a track from clock wires. The top layer
# stays M7 because the router takes up and routes anew every net with wire above its top layer.
source flow/setup.tcl
read_def $build/6_2_scratch.def
source $rc_settings
source $::env(FLOW_HOOKS)
set_routing_layers -signal M2-M4
set report $build/reports/6_2_route

global_route -congestion_report_file $report.congestion.rpt
detailed_route -output_drc $report.drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
check_antennas -report_file $report.antennas.rpt
write_def $build/6_2_scratch_routed.def
