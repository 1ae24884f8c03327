# Routed timing at SS and FF on extracted parasitics in the functional mode, with the parasitics of each corner,
# and the area, hold buffers and threshold voltages
set flow_corners {ss ff}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
open_design 6_final constraints/func.sdc
set_propagated_clock [all_clocks]
set report $build/reports/6_final

# ASAP7 has one set of extraction rules, so both corners read the same parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $flow_corners {
    write_spef $build/6_final.$corner.spef
    read_spef -corner $corner $build/6_final.$corner.spef
}

# The timer counts the unread inputs as unconstrained endpoints here, so check_setup goes to a file and sign-off's
# own check judges it
check_setup -verbose > $report.check_setup.rpt
foreach corner $flow_corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $report.$corner.setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $report.$corner.hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report.electrical.rpt
report_clock_skew > $report.skew.rpt
report_clock_latency > $report.latency.rpt

# Cells by threshold voltage, hold buffers by the name that hold repair gives them, without taps and fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {R 0 L 0 SL 0}
set cells 0
set cell_area 0
set hold_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macro_area $area
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} continue
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr counts $vt
    incr cells
    incr cell_area $area
    if {[string match hold* [$inst getName]]} {
        incr hold_area $area
    }
}
proc um2 {area} { expr {$area / double($::dbu) / $::dbu} }
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy]}]
set figures {}
foreach corner $flow_corners {
    lappend figures setup_wns_${corner}_ps [format %.1f [worst_slack -corner $corner -max]] \
        setup_tns_${corner}_ps [format %.1f [total_negative_slack -corner $corner -max]] \
        hold_wns_${corner}_ps [format %.1f [worst_slack -corner $corner -min]] \
        hold_tns_${corner}_ps [format %.1f [total_negative_slack -corner $corner -min]]
}
lappend figures cells $cells \
    cell_area_um2 [format %.1f [um2 $cell_area]] \
    hold_buffer_area_um2 [format %.1f [um2 $hold_area]] \
    hold_buffer_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]] \
    macro_area_um2 [format %.1f [um2 $macro_area]] \
    core_area_um2 [format %.1f [um2 $core_area]] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]] \
    lvt_pct [format %.1f [expr {100.0 * [dict get $counts L] / $cells}]] \
    rvt_pct [format %.1f [expr {100.0 * [dict get $counts R] / $cells}]]
set summary [open $report.summary w]
foreach {name value} $figures {
    puts $summary "$name $value"
    puts "Routed: $name $value"
}
close $summary
