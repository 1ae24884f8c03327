# Hand-off views of one corner, VIEW_CORNER, in a session of its own: the timing model on the sign-off command's
# parasitics of the final layout (VIEW_PARASITICS), and at SS also the abstract and the netlist. The constraints
# leave out set_driving_cell, which the model would count into every arc.
set view_corner $::env(VIEW_CORNER)
set flow_corners [list $view_corner]
set clock_tree_built 1
# Gates whose inputs share a signal are timed one input at a time, as the sign-off timer does (tools/ notes)
set timing_as_signoff 1
source [file join [file dirname [info script]] setup.tcl]
set views $build/views
open_design 6_final $views/timing_model.sdc
set_propagated_clock [all_clocks]

read_spef $::env(VIEW_PARASITICS)/[string toupper $view_corner].spef
write_timing_model -library_name ${design}_$view_corner -cell_name $design $views/${design}_$view_corner.lib

if {$view_corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
}
