# Release 1.1 on release 1.0's final database: the logic difference's cells and the spare groups, placed in free
# sites beside their nets while every base cell stays where it is
source flow/setup.tcl
source eco/settings.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_sdc constraints/flow.sdc
source $rc_settings
set_dont_use $dont_use
source $::env(FLOW_HOOKS)
source $build/edits.tcl

set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
set base_cells [$block getInsts]

# Pins and places of every net before the change
proc signature {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[$iterm getInst] getLocation] }]
}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [signature $net]
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "no cell $name in the libraries"
    }
    return $found
}
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the base"
    }
    return $net
}

# Cells and nets of the logic difference
foreach entry $eco_cells {
    lassign $entry name cell
    odb::dbInst_create $block [master $cell] $name
}
foreach entry $eco_nets {
    lassign $entry name cell pin
    set net [odb::dbNet_create $block $name]
    [[$block findInst $cell] findITerm $pin] connect $net
}

# Inputs of the new cells, from new nets, base nets, cell pins or ports
proc source_net {where} {
    lassign $where kind name pin
    switch $kind {
        net - base { return [net_named $name] }
        pin { return [[[$::block findInst $name] findITerm $pin] getNet] }
        port { return [[$::block findBTerm $name] getNet] }
    }
    error "unknown source $where"
}
foreach entry $eco_inputs {
    lassign $entry cell pin where
    [[$block findInst $cell] findITerm $pin] connect [source_net $where]
}

# Register inputs taken over by the new logic. The net that drove each before keeps its cells, which stay in
# place unloaded when nothing else reads them.
foreach entry $eco_rewired {
    lassign $entry cell pin where
    set iterm [[$block findInst $cell] findITerm $pin]
    $iterm disconnect
    $iterm connect [source_net $where]
}

# Each new cell starts at the centre of the base cells on its nets, and cells with only new neighbours follow
# those in later passes
proc centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set unplaced [lmap entry $eco_cells { $block findInst [lindex $entry 0] }]
for {set pass 0} {$pass < 10 && [llength $unplaced]} {incr pass} {
    set left {}
    foreach inst $unplaced {
        set point [centre $inst]
        if {[llength $point]} {
            $inst setLocation {*}$point
            $inst setPlacementStatus PLACED
        } else {
            lappend left $inst
        }
    }
    set unplaced $left
}
if {[llength $unplaced]} {
    error "[llength $unplaced] new cells have no placed neighbour"
}

# Spare groups, one for each share of standard-cell area in a tile of the core, more densely in the west and
# east strips than over the SRAM columns
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set tile [expr {round($spare_tile * 1000)}]
set west_edge [expr {$core_x0 + round($west_strip * 1000)}]
set east_edge [expr {$core_x1 - round($east_logic * 1000)}]
set area {}
foreach inst $base_cells {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {($x - $core_x0) / $tile}] [expr {($y - $core_y0) / $tile}]]
    dict incr area $key [expr {[$master getWidth] * [$master getHeight]}]
}
set group_number 0
set spare_area 0
dict for {key cell_area} $area {
    lassign $key column row
    set x [expr {$core_x0 + $column * $tile + $tile / 2}]
    set y [expr {$core_y0 + $row * $tile + $tile / 2}]
    set strip [expr {$x < $west_edge || $x > $east_edge}]
    set share [expr {($strip ? $spare_area_strip : $spare_area_columns) * 1e6}]
    set groups [expr {round($cell_area / $share)}]
    for {set group 0} {$group < $groups} {incr group} {
        set prefix spare_$group_number
        incr group_number
        set tie [odb::dbInst_create $block [master $spare_tie_low] ${prefix}_tielo]
        set tie_net [odb::dbNet_create $block ${prefix}_tie]
        [$tie findITerm L] connect $tie_net
        set cells [list $tie [odb::dbInst_create $block [master $spare_tie_high] ${prefix}_tiehi]]
        set count 0
        foreach cell $spare_cells {
            set inst [odb::dbInst_create $block [master $cell] ${prefix}_$count]
            incr count
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend cells $inst
        }
        set offset 0
        foreach inst $cells {
            $inst setLocation [expr {min($x + $offset, $core_x1 - 2000)}] [expr {min($y + $group * 540, $core_y1 - 540)}]
            $inst setPlacementStatus PLACED
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
            incr offset [$master getWidth]
        }
    }
}
puts "ECO: $group_number spare groups, [format %.1f [expr {$spare_area / 1e6}]] um2"

# Legalization moves only the new cells, and keeps them clear of the clock wires on the lower layers, which the
# router would otherwise move to reach their pins
source $build/clock_keepout.tcl
set blockages [lmap box $clock_keepout { odb::dbBlockage_create $block {*}$box }]
foreach inst $base_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose
global_connect
check_supplies

# Nets whose pins changed or moved, which the route stage takes up and routes again. A clock net among them
# would change the frozen tree.
# A net that only gained pins keeps its wire, and the router adds the branches; one that lost a pin is routed
# again, since its old wire still reaches that pin.
set changed {}
set lost {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [signature $net]} {
        if {[$net getSigType] eq "CLOCK"} {
            error "clock net $name changed"
        }
        lappend changed $name
        if {[dict exists $nets_before $name]} {
            set now [signature $net]
            foreach pin [dict get $nets_before $name] {
                if {$pin ni $now} {
                    lappend lost $name
                    break
                }
            }
        }
    }
}
foreach {file names} [list changed $changed lost $lost] {
    set out [open $build/6_1_${file}_nets.txt w]
    puts $out [join $names \n]
    close $out
}
puts "ECO: [llength $changed] nets changed, [llength $lost] of them lost pins"

write_db $build/6_1_cells.odb
write_def $build/6_1_cells.def
