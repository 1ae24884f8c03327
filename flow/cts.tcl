# Clock tree: the trunk from the corner port to the middle of the die, the clock gates at their taps, trees below
# the gates, and the SRAM clock pins on the parents of their registers' leaves
set flow_corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
open_design 3_4_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc sram_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [$inst findITerm clk]
        }
    }
    return $pins
}

# Taps on the line through the middle of the mid strip: the middle of the west strip, of each bank channel
# between its key and record columns, and of the east strip between the last bank and the page buffers
set core [$block getCoreArea]
set south_top 0
set north_bottom [$core yMax]
set banks_west [$core xMax]
set banks_east 0
set pages_west [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne $bank_macro} {
        set pages_west [expr {min($pages_west, [$box xMin])}]
        continue
    }
    if {[$box yMin] == [$core yMin]} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
    set banks_west [expr {min($banks_west, [$box xMin])}]
    set banks_east [expr {max($banks_east, [$box xMax])}]
}
set tap_y [um [expr {($south_top + $north_bottom) / 2}]]
set tap_x [dict create west [um [expr {([$core xMin] + $banks_west) / 2}]] \
    east [um [expr {($banks_east + $pages_west) / 2}]]]
foreach bank $bank_instances {
    set key_east 0
    set record_west [$core xMax]
    foreach inst [instances_of $bank_macro $bank.*] {
        if {[string match [dict get $bank_macro_roles key_south] [$inst getName]] || \
            [string match [dict get $bank_macro_roles key_north] [$inst getName]]} {
            set key_east [expr {max($key_east, [[$inst getBBox] xMax])}]
        } else {
            set record_west [expr {min($record_west, [[$inst getBBox] xMin])}]
        }
    }
    dict set tap_x $bank [um [expr {($key_east + $record_west) / 2}]]
}

# The net on a buffer's input
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The clock gate above a clock net, found through the buffers that drive it
proc gate_of {net} {
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            return [$inst getName]
        }
        set net [input_net $inst]
    }
    return ""
}

# SRAM clock pins off the gated nets, so that the tree builder leaves them out. Each keeps the gate that it had.
set sram_gates {}
foreach pin [sram_pins] {
    dict set sram_gates [[$pin getInst] getName] [gate_of [$pin getNet]]
    $pin disconnect
}

# Clock gates to the tap nearest the centre of their registers, side by side where several share a tap, each on
# its layout cell
set gates {}
set at_tap {}
foreach gate $clock_gates {
    set found [instances_of $clock_gate_cell $gate.*]
    if {[llength $found] != 1} {
        error "$gate: found [llength $found] clock gates of $clock_gate_cell, expected one"
    }
    set inst [lindex $found 0]
    set sum 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set sum [expr {$sum + [lindex [[$iterm getInst] getLocation] 0]}]
            incr count
        }
    }
    if {!$count} {
        error "$gate: clocks no register"
    }
    set centre [um [expr {$sum / $count}]]
    set tap {}
    dict for {name x} $tap_x {
        if {$tap eq "" || abs($x - $centre) < abs([dict get $tap_x $tap] - $centre)} {
            set tap $name
        }
    }
    dict incr at_tap $tap
    set x [expr {[dict get $tap_x $tap] - 3.5 + 1.5 * [dict get $at_tap $tap]}]
    place_inst -name [$inst getName] -location [list $x $tap_y]
    dict set gates [$inst getName] [dict get $tap_x $tap]
    puts [format "Clock gate: %s at the tap of %s, its registers centred at x = %.1f um" $gate $tap $centre]
}
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell && [[$inst findITerm CLK] getNet] eq [[$block findBTerm clk] getNet]} {
        incr gate_count
    }
}
if {$gate_count != [dict size $gates]} {
    error "clk drives $gate_count clock gates, and [dict size $gates] have taps"
}
foreach gate [dict keys $gates] {
    [$block findInst $gate] swapMaster [[ord::get_db] findMaster $clock_gate_layout_cell]
}

# Trunk. The root stands at the clock port, the middle buffer halfway between the buffers of the west and east
# halves, and each half's buffer halfway between its outer taps, so every tap lies equally far from the root.
set tap_xs [lsort -real -unique [dict values $tap_x]]
set half [expr {[llength $tap_xs] / 2}]
set west_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs $half-1]) / 2}]
set east_x [expr {([lindex $tap_xs $half] + [lindex $tap_xs end]) / 2}]
set middle_x [expr {($west_x + $east_x) / 2}]
set west_pins {}
set east_pins {}
dict for {gate x} $gates {
    if {$x < $middle_x} {
        lappend west_pins $gate/CLK
    } else {
        lappend east_pins $gate/CLK
    }
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk {}
proc trunk_buffer {name cell location args} {
    set inst [[ord::get_db_block] findInst [get_name [insert_buffer -buffer_cell $cell {*}$args -location $location \
        -buffer_name $name -net_name ${name}_output]]]
    $inst rename $name
    lappend ::trunk $inst
}
trunk_buffer clock_trunk_root $trunk_cell [list [um [$port_box xMin]] [expr {[um [$core yMax]] - $trunk_inset}]] -net clk
trunk_buffer clock_trunk_middle $trunk_cell [list $middle_x $tap_y] -load_pins [get_pins [concat $west_pins $east_pins]]
trunk_buffer clock_trunk_west $branch_cell [list $west_x $tap_y] -load_pins [get_pins $west_pins]
trunk_buffer clock_trunk_east $branch_cell [list $east_x $tap_y] -load_pins [get_pins $east_pins]
foreach inst $trunk {
    [output_net $inst] rename [$inst getName]_output
}
detailed_placement
foreach inst [concat $trunk [lmap gate [dict keys $gates] { $block findInst $gate }]] {
    $inst setPlacementStatus FIRM
}

# Trunk wires on M6 and M7, wide and spaced
set_routing_layers -signal [join $signal_layers -] -clock $trunk_layers
lassign [split $trunk_layers -] low high
create_ndr -name clock_trunk -width [list $low $trunk_width $high $trunk_width] \
    -spacing [list $low $trunk_spacing $high $trunk_spacing]
set trunk_nets [lmap inst $trunk { [output_net $inst] getName }]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]

# Trees below the gates and for the APB clock
set gated_nets [lmap gate [dict keys $gates] { [[[$block findInst $gate] findITerm GCLK] getNet] getName }]
set apb_net [[[$block findBTerm apb_clk] getNet] getName]
clock_tree_synthesis -clk_nets [concat $gated_nets $apb_net] -buf_list $tree_cells \
    {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sinks below a gate, and their mean arrival at SS
proc gate_sinks {gate} {
    set sinks {}
    set nets [list [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            } elseif {[output_net $inst] ne "NULL"} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $sinks
}
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# Balance the gates. The trees below the gates differ in depth and span, and the builder balances each one
# alone, so the gates of the quicker trees get delay buffers at their clock input. A buffer brings a gate's mean
# arrival up to, never past, a target that lies balance_allowance under the latest gate's, so that the latest
# gate, which has no buffer, still sets the insertion delay on the extracted layout.
set sinks {}
foreach gate [dict keys $gates] {
    dict set sinks $gate [gate_sinks $gate]
}
set arrivals {}
dict for {gate pins} $sinks {
    dict set arrivals $gate [mean_arrival $pins]
}
set target [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $balance_allowance}]
dict for {gate arrival} $arrivals {
    while {$target - $arrival > $balance_tolerance} {
        lassign [[$block findInst $gate] getLocation] x y
        set inst [$block findInst [get_name [insert_buffer -buffer_cell [lindex $balance_cells 0] \
            -load_pins [get_pins $gate/CLK] -location [list [um $x] [um $y]] \
            -buffer_name clock_balance -net_name clock_balance_output]]]
        set trials {}
        foreach cell $balance_cells {
            replace_cell [get_cells [$inst getName]] $cell
            set trial [mean_arrival [dict get $sinks $gate]]
            if {$trial <= $target} {
                lappend trials [list [expr {$target - $trial}] $cell $trial]
            }
        }
        lassign [lindex [lsort -real -index 0 $trials] 0] gap cell trial
        if {![llength $trials] || $gap >= $target - $arrival} {
            # An empty list would take out every buffer, the tree's too
            set buffer [get_cells [$inst getName]]
            if {[llength $buffer] != 1} {
                error "$gate: can't find its trial buffer [$inst getName]"
            }
            remove_buffers $buffer
            break
        }
        replace_cell [get_cells [$inst getName]] $cell
        set arrival $trial
        puts [format "Clock balance: %s gets %s, mean arrival %.1f ps against %.1f ps" $gate $cell $arrival $target]
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_balance* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
estimate_parasitics -placement

# SRAM clock pins. Each gets a buffer of its own beside the pin, fed from one of the nets one or two levels above the
# leaves that clock the registers of its address, write data and enables, so that it gets its clock ahead of them
# and its hold at FF needs no buffers. Hung on that net directly, a far pin slowed the net's edge past the slew limit. Only nets below
# its own clock gate qualify, since its registers may also hang on an always-enabled gate. The net and buffer that
# put the pin nearest the planned lead within the slew limit are kept; a second round chooses again with every other
# pin in place.
set sram_registers {}
set sram_parents {}
set sram_buffers {}
foreach pin [sram_pins] {
    set macro [[$pin getInst] getName]
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input && name != clk"]
    set registers {}
    set parents {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $start is_register_clock]} continue
        lappend registers $start
        set leaf_buffer [[[sta::sta_to_db_pin $start] getNet] getFirstOutput]
        set parent [input_net [$leaf_buffer getInst]]
        if {$parent eq "NULL" || [gate_of $parent] ne [dict get $sram_gates $macro]} continue
        dict set parents [$parent getName] 1
        set driver [$parent getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] findITerm GCLK] eq "NULL"} {
            dict set parents [[input_net [$driver getInst]] getName] 1
        }
    }
    if {![dict size $parents]} {
        error "$macro: no leaf below [dict get $sram_gates $macro] clocks the registers behind its inputs"
    }
    dict set sram_registers $macro $registers
    dict set sram_parents $macro [dict keys $parents]
    $pin connect [$block findNet [lindex [dict keys $parents] 0]]
    lassign [$pin getAvgXY] - x y
    dict set sram_buffers $macro [$block findInst [get_name [insert_buffer -buffer_cell [lindex $sram_cells 0] \
        -load_pins [get_pins $macro/clk] -location [list [um $x] [um $y]] -buffer_name clock_sram \
        -net_name clock_sram_output]]]
}
proc sram_lead {macro} {
    expr {[mean_arrival [dict get $::sram_registers $macro]] - [get_property [get_pins $macro/clk] arrival_max_rise]}
}
foreach round {1 2} {
    dict for {macro buffer} $sram_buffers {
        set input [$buffer findITerm A]
        set trials {}
        foreach parent [dict get $sram_parents $macro] {
            $input disconnect
            $input connect [$block findNet $parent]
            foreach cell $sram_cells {
                replace_cell [get_cells [$buffer getName]] $cell
                estimate_parasitics -placement
                set lead [sram_lead $macro]
                set slew [get_property [get_pins $macro/clk] slew_max_rise]
                lappend trials [list [expr {abs($lead - $sram_lead) + ($slew > $sram_max_slew ? 1e3 : 0)}] \
                    $parent $cell]
            }
        }
        lassign [lindex [lsort -real -index 0 $trials] 0] gap parent cell
        $input disconnect
        $input connect [$block findNet $parent]
        replace_cell [get_cells [$buffer getName]] $cell
    }
}
detailed_placement
dict for {macro buffer} $sram_buffers {
    $buffer setPlacementStatus FIRM
}
estimate_parasitics -placement
dict for {macro buffer} $sram_buffers {
    puts [format "SRAM clock: %s/clk behind %s from %s, %.1f ps ahead of its %d registers, slew %.1f ps" $macro \
        [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName] [sram_lead $macro] \
        [llength [dict get $sram_registers $macro]] [get_property [get_pins $macro/clk] slew_max_rise]]
}

# The trunk is built by hand, and repair after global routing rebuffered it with small cells, since its estimate
# for the wide wires was far off: no repair may touch it
set held $trunk
foreach inst [$block getInsts] {
    if {[string match clock_balance* [$inst getName]]} {
        lappend held $inst
    }
}
set_dont_touch [get_nets [lmap inst $held { [output_net $inst] getName }]]

report_cts
report_clock_latency
check_placement
global_connect
check_supplies

save_stage 4_1_cts
