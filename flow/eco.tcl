# ECO on the routed layout: timing, slew and capacitance repair against the sign-off command's parasitics of each
# corner, then legalization of the new cells, incremental global and detailed route, and fill
set flow_corners {ss ff}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
open_design 5_3_fill
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock $trunk_layers
set parasitics $::env(ECO_PARASITICS)
foreach corner $flow_corners {
    read_spef -corner $corner $parasitics/[string toupper $corner].spef
}
set report $build/reports/6_eco

# Worst slacks of each corner. Setup leaves out the scan enable's own paths, which the flow's constraints time at
# the shift mode's share of the period only so that hold repair sees the shift paths. Sign-off holds scan_en
# constant in both modes.
proc slacks {when} {
    set line $when
    foreach corner $::flow_corners {
        set setup {}
        foreach path [find_timing_paths -corner $corner -path_delay max -sort_by_slack -group_path_count 500 \
            -endpoint_path_count 1] {
            if {![string match */SE [get_full_name [get_property $path endpoint]]]} {
                set setup [get_property $path slack]
                break
            }
        }
        if {$setup eq ""} {
            error "no setup path at $corner ends off a scan enable pin among the worst 500"
        }
        append line [format " setup_%s %.1f hold_%s %.1f" $corner $setup $corner [worst_slack -corner $corner -min]]
    }
    puts "ECO: $line"
    return $line
}
proc electrical {file} {
    report_check_types -max_slew -max_capacitance -violators -digits 1 > $file
    set in [open $file]
    set text [read $in]
    close $in
    regexp -all {VIOLATED} $text
}
set before [slacks before]
set before_electrical [electrical $report.before_electrical.rpt]
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $report.before_hold_ff.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 > $report.before_setup_ss.rpt

# Placement and pins of every cell and net before the repair
set block [ord::get_db_block]
proc signature {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName] }]
}
remove_fillers
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [signature $net]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set after [slacks after]

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] && \
        [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved are taken up and routed again
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [signature $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "ECO: $changed nets to route again"
global_route -end_incremental -congestion_report_file $report.congestion.rpt
if {$changed} {
    lassign $signal_layers bottom top
    detailed_route -output_drc $report.route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}
check_antennas -report_file $report.antennas.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# Slack before and after the repair, the second with estimates on the nets that the repair made or changed
set out [open $report.summary w]
puts $out "$before electrical_violations $before_electrical"
puts $out "$after nets_rerouted $changed"
close $out

save_stage 6_final
