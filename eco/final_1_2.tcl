# Release 1.2's layout with the changed nets' wiring spliced in, saved as a database. The fillers are release
# 1.1's, untouched.
source flow/setup.tcl
read_def $build/6_2_spliced.def
source $rc_settings
source $::env(FLOW_HOOKS)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_supplies
write_db $build/6_final.odb
write_def $build/6_final.def
