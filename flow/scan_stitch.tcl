# Scan stitch: chains by location within each clock, after the first global placement
source [file join [file dirname [info script]] setup.tcl]
open_design 3_1_global

set block [ord::get_db_block]
lassign $scan_twin plain scan

proc is_port {object} {
    string match *dbBTerm* $object
}

# The driver of a net, as an instance pin or a port
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# Follow a net back through buffers, inverters and clock gates to the first other driver
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [is_port $driver]} {
            return $driver
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
            return $driver
        }
        set net [[lindex $inputs 0] getNet]
    }
    return NULL
}

# Scan flops by clock port
set clock_of {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match $scan* [[$inst getMaster] getName]]} continue
    set root [source_of [[$inst findITerm CLK] getNet]]
    if {$root eq "NULL" || ![is_port $root]} {
        error "[$inst getName]: the clock pin does not lead back to a clock port"
    }
    dict set clock_of $inst [$root getName]
    lappend flops $inst
}

# Synchronizers are instances of the RTL's synchronizer module, whose two registers keep their names. The second
# stage follows the first in the chain, so that no chain ends on a first stage.
lassign $synchronizer_stages first_stage second_stage
set by_name {}
foreach inst $flops {
    dict set by_name [$inst getName] $inst
}
set follower {}
set followed {}
dict for {name inst} $by_name {
    set at [string last .$first_stage $name]
    if {$at < 0} continue
    set stem [string range $name 0 $at]
    set partners {}
    foreach other [dict keys $by_name] {
        if {[string first $stem$second_stage $other] == 0} {
            lappend partners $other
        }
    }
    if {[llength $partners] != 1} {
        error "synchronizer $name: found [llength $partners] second stages"
    }
    set next [dict get $by_name [lindex $partners 0]]
    if {[dict get $clock_of $next] ne [dict get $clock_of $inst]} {
        error "synchronizer $name: its stages are on different clocks"
    }
    dict set follower $inst $next
    dict set followed $next $inst
}

# Chain units: a flop, or a synchronizer's two stages, placed where the first one stands
set dbu [$block getDbUnitsPerMicron]
proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}
proc unit_of {inst} {
    global follower
    if {[dict exists $follower $inst]} {
        return [list $inst [dict get $follower $inst]]
    }
    return [list $inst]
}

# Order units along a U: north through the west half in bands, south through the east half
proc order_units {units} {
    set by_x [lsort -real -index 1 [lmap unit $units { list $unit {*}[location [lindex $unit 0]] }]]
    set half [expr {[llength $by_x] / 2}]
    set ordered {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set bands {}
        foreach entry $part {
            dict lappend bands [expr {int([lindex $entry 2] / $::scan_band)}] $entry
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set turn 0
        foreach key $keys {
            set band [lsort -real -index 1 [dict get $bands $key]]
            if {$turn % 2} {
                set band [lreverse $band]
            }
            lappend ordered {*}[lmap entry $band { lindex $entry 0 }]
            incr turn
        }
    }
    return $ordered
}

# Split the core clock's units into chains of equal length by x, then order each chain
set core_units {}
set apb_units {}
foreach inst $flops {
    if {[dict exists $followed $inst]} continue
    switch [dict get $clock_of $inst] {
        clk { lappend core_units [unit_of $inst] }
        apb_clk { lappend apb_units [unit_of $inst] }
        default { error "[$inst getName]: clock [dict get $clock_of $inst] has no scan chain" }
    }
}
set core_units [lsort -real -index 1 [lmap unit $core_units { list $unit {*}[location [lindex $unit 0]] }]]
set chains {}
set total [llength $core_units]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    dict set chains $chain [order_units [lmap entry [lrange $core_units $first $last] { lindex $entry 0 }]]
}
dict set chains $apb_chain [order_units $apb_units]

# Stitch. A chain starts at its scan_in port and its last flop's output becomes the scan_out port's net. The net
# that held the port low goes, with the tie cell and buffers that fed nothing else.
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || [is_port $driver]} return
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        remove_dead_net $input
    }
}
set record [open $build/scan_chains.txt w]
dict for {chain units} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set length 0
    foreach unit $units {
        foreach inst $unit {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            puts $record "$chain [dict get $clock_of $inst] [$inst getName]"
            incr length
        }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL"} {
        remove_dead_net $old
    }
    puts "Scan chain $chain: $length flops on [dict get $clock_of [lindex $units 0 0]]"
}
close $record
puts "Scan stitch: [dict size $follower] synchronizers kept with their second stage"

save_stage 3_2_scan_stitch
