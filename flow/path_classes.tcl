# Worst setup path at SS of each class of the speed-grade trial, on the placed layout (ideal clocks, placement
# parasitics) or on a routed one (propagated clocks, the sign-off parasitics in PATH_PARASITICS, else the flow's
# own extraction)
set clock_tree_built [expr {![string match 3_* $::env(PATH_STAGE)]}]
set timing_as_signoff 1
source [file join [file dirname [info script]] setup.tcl]
set stage $::env(PATH_STAGE)
set mode [expr {[info exists ::env(PATH_MODE)] ? $::env(PATH_MODE) : "func"}]
open_design $stage constraints/$mode.sdc
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
    if {[info exists ::env(PATH_PARASITICS)]} {
        read_spef $::env(PATH_PARASITICS)/SS.spef
    } else {
        extract_layout
    }
} else {
    estimate_parasitics -placement
}

# Pins of the classes
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set bank_srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set bank_sram_inputs [get_pins -of_objects $bank_srams -filter "direction == input && name != clk"]
proc registers {pattern} {
    get_pins -hierarchical $pattern -filter "direction == input && name == D"
}
set classes [list \
    "SRAM output capture" [list -through $sram_outputs] \
    "key and sequence compare" [list -to [registers u_bank_*.step*]] \
    "pointer select and scheduler" [list -to $bank_sram_inputs] \
    "context broadcast" [list -to [registers u_bank_*.u_context_store.*]] \
    "merge" [list -to [registers u_result_merge.*]] \
    "west ports" [list -through [get_ports {cmd_* rsp_*}]] \
    "east ports" [list -through [get_ports flush_*]] \
    "crossings between clk and apb_clk" [list -from [get_clocks apb_clk] -to [get_clocks clk]] \
    "crossings from clk to apb_clk" [list -from [get_clocks clk] -to [get_clocks apb_clk]] \
    "FILL and NEARLY_FULL read" [list -to [registers u_apb_bridge.response_read_data*]] \
    "every path" {}]

set out [open $build/reports/path_classes_${stage}_$mode.txt w]
set header [format "%-36s %9s  %s" class "slack ps" "worst path"]
puts $out $header
puts $header
foreach {class arguments} $classes {
    set path [lindex [find_timing_paths {*}$arguments -path_delay max -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        error "no path in the class $class"
    }
    set line [format "%-36s %9.1f  %s -> %s" $class [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $out $line
    puts $line
}
close $out
