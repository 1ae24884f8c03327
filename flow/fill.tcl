# Fillers in every gap of the rows
set flow_corners {ss ff}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
open_design 5_2_detail_route

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

save_stage 5_3_fill
