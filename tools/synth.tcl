# Synthesis of memtable_engine at SS with gatesyn: gatesyn tools/synth.tcl OUT_FOLDER RTL_FILES..
source flow/settings.tcl
set out [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set_thread_count $threads

# Libraries: the cells first, since the first file sets the units, then the macros
foreach lib $slow_libs {
    read_liberty $lib
}
set_dont_use $synth_dont_use

# The plan's units stay modules, so that in the flat netlist every cell carries its unit's name
read_rtl -top $design {*}$rtl_files
set_keep_hierarchy {*}[lmap unit $synth_units { string cat $unit * }]

# Registers stay as the RTL writes them, with their own polarity, so that the checks pair them by name. The RTL
# places its own clock gates; the always-enabled ones stay only under dont_touch.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

read_sdc -read_dir /opt/signoff constraints/flow.sdc
synthesize -stages $out/1_synth_stages

report_results > $out/reports/1_synth_results.txt
report_estimate > $out/reports/1_synth_estimate.txt
report_cell_usage > $out/reports/1_synth_cells.txt
write_netlist -flat -paths $out/1_synth.v
