# Global placement: a first pass to find the flops for scan stitching, a timing-driven one after it
source [file join [file dirname [info script]] setup.tcl]
open_design $::env(FLOW_FROM)

set_routing_layers -signal [join $signal_layers -]
if {$::env(FLOW_PASS) eq "first"} {
    global_placement -density $place_density -random_seed 1
} else {
    global_placement -density $place_density -random_seed 1 -timing_driven -incremental
}

save_stage $::env(FLOW_TO)
