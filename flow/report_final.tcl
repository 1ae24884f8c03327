# Routed timing at SS and FF of one mode (REPORT_MODE, func by default) on the flow's own extraction, and in the
# functional mode also the area, hold buffers and threshold voltages. The functional run extracts and writes the
# parasitics that the other modes read.
set flow_corners {ss ff}
set clock_tree_built 1
# Gates whose inputs share a signal are timed one input at a time, as the sign-off timer does (tools/ notes)
set timing_as_signoff 1
source [file join [file dirname [info script]] setup.tcl]
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
open_design 6_final constraints/$mode.sdc
set_propagated_clock [all_clocks]
set report $build/reports/6_final[expr {$mode eq "func" ? "" : "_$mode"}]

# ASAP7 has one set of extraction rules, so both corners read the same parasitics
if {$mode eq "func"} {
    extract_layout
    foreach corner $flow_corners {
        write_spef $build/6_final.$corner.spef
    }
}
foreach corner $flow_corners {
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

# Worst path of each corner and check, with its ends; a name without a slash is a port
set figures {}
set paths {}
foreach corner $flow_corners {
    foreach {check side} {setup max hold min} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $side -sort_by_slack -group_path_count 1] 0]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        lappend figures ${check}_wns_${corner}_ps [format %.1f [get_property $path slack]] \
            ${check}_tns_${corner}_ps [format %.1f [total_negative_slack -corner $corner -$side]]
        lappend paths "${check}_path_$corner $start -> $end[expr {[string first / $start] < 0 || \
            [string first / $end] < 0 ? " (port path)" : ""}]"
    }
}
if {$mode ne "func"} {
    set summary [open $report.summary w]
    foreach {name value} $figures {
        puts $summary "$name $value"
        puts "Routed $mode: $name $value"
    }
    foreach line $paths {
        puts $summary $line
        puts "Routed $mode: $line"
    }
    close $summary
    exit
}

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
foreach line $paths {
    puts $summary $line
    puts "Routed: $line"
}
close $summary
