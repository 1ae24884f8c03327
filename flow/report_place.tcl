# Placed timing at SS in the functional mode, area and cell mix
source [file join [file dirname [info script]] setup.tcl]
open_design 3_4_place constraints/func.sdc
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/3_place

# Nothing unconstrained, no check that the timer can't make
with_output_to_variable problems { check_setup -verbose }
if {[string trim $problems] ne ""} {
    puts $problems
    error "check_setup is not clean"
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay max -group_path_count 30 -format end -digits 1 > $report.setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report.electrical.rpt

# Cells by threshold voltage and by unit, the first level of the hierarchy, without taps. Cells that
# placement added have no unit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {R 0 L 0 SL 0}
set cells 0
set cell_area 0
set macro_area 0
set unit_cells {}
set unit_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macro_area $area
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} continue
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr counts $vt
    incr cells
    incr cell_area $area
    set name [$inst getName]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(placement)"}]
    dict incr unit_cells $unit
    dict incr unit_area $unit $area
}
proc um2 {area} { expr {$area / double($::dbu) / $::dbu} }
set table [open $report.units w]
foreach unit [lsort [dict keys $unit_cells]] {
    puts $table [format "%-26s %8d %10.1f" $unit [dict get $unit_cells $unit] [um2 [dict get $unit_area $unit]]]
}
close $table
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy]}]

set summary [open $report.summary w]
foreach {name value} [list \
    setup_wns_ps [format %.1f [worst_slack -max]] \
    setup_tns_ps [format %.1f [total_negative_slack -max]] \
    hold_wns_ps [format %.1f [worst_slack -min]] \
    cells $cells \
    cell_area_um2 [format %.1f [um2 $cell_area]] \
    macro_area_um2 [format %.1f [um2 $macro_area]] \
    core_area_um2 [format %.1f [um2 $core_area]] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]] \
    lvt_pct [format %.1f [expr {100.0 * [dict get $counts L] / $cells}]] \
    rvt_pct [format %.1f [expr {100.0 * [dict get $counts R] / $cells}]]] {
    puts $summary "$name $value"
    puts "Placed: $name $value"
}
close $summary
