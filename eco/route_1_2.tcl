# Route of the new nets, the nets that lost pins and the taps of the nets that gained them, in a scratch design
# where every base wire is held as special wiring and keep-outs hold new wires a track from clock wires. Nothing
# routed here has wire above M4, so the router never takes up a held net to lower it.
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
