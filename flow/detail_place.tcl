# Placement repair: port buffers, buffering for slew and load, setup repair on ideal clocks, legal placement, spares
source [file join [file dirname [info script]] setup.tcl]
open_design 3_3_global

set_routing_layers -signal [join $signal_layers -]
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
source [file join [file dirname [info script]] spares.tcl]
check_placement -verbose
global_connect
check_supplies

save_stage 3_4_place
