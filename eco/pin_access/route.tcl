# Pin access, global and detailed route of the trial top. PIN_ACCESS_LEF names the abstract, PIN_ACCESS_DEF the
# trial top and PIN_ACCESS_BUILD the folder of its results.
source flow/settings.tcl
set build $::env(PIN_ACCESS_BUILD)
file mkdir $build/reports

read_lef $tech_lef
read_lef $::env(PIN_ACCESS_LEF)
read_def $::env(PIN_ACCESS_DEF)
source $tracks
set_routing_layers -signal [join $signal_layers -]

# Access points on their own first, so that a pin without one is told before any routing
pin_access

set_global_routing_layer_adjustment [join $signal_layers -] 0.2
global_route -guide_file $build/route.guide -congestion_report_file $build/reports/congestion.rpt -verbose

lassign $signal_layers bottom top
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -verbose 1
drt::check_drc -output_file $build/reports/check_drc.rpt

write_def $build/routed.def
