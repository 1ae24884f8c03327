# Route of the nets that the ECO changed, in a scratch design where every other net is held as special wires
source flow/setup.tcl
read_def $build/6_2_scratch.def
source $rc_settings
source $::env(FLOW_HOOKS)
set_routing_layers -signal [join $signal_layers -] -clock $trunk_layers
set report $build/reports/6_2_route

global_route -congestion_report_file $report.congestion.rpt
lassign $signal_layers bottom top
detailed_route -output_drc $report.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
check_antennas -report_file $report.antennas.rpt
write_def $build/6_2_scratch_routed.def
