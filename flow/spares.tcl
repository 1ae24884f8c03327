# Spare groups among the placed cells, legalized with every other cell held in place
set block [ord::get_db_block]
set placed_cells [$block getInsts]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set tile [expr {round($spare_tile * 1000)}]
set west_edge [expr {$core_x0 + round($west_strip * 1000)}]
set east_edge [expr {$core_x1 - round($east_logic * 1000)}]

# Cell area by tile
set area {}
foreach inst $placed_cells {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {($x - $core_x0) / $tile}] [expr {($y - $core_y0) / $tile}]]
    dict incr area $key [expr {[$master getWidth] * [$master getHeight]}]
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name in the libraries"
    }
    return $master
}

# Groups at the tile centres, inputs on the group's tie-low net
set group_number 0
set spare_area 0
set spares {}
foreach key [lsort -dictionary [dict keys $area]] {
    lassign $key column row
    set x [expr {$core_x0 + $column * $tile + $tile / 2}]
    set y [expr {$core_y0 + $row * $tile + $tile / 2}]
    set strip [expr {$x < $west_edge || $x > $east_edge}]
    set share [expr {($strip ? $spare_area_strip : $spare_area_columns) * 1e6}]
    set groups [expr {round([dict get $area $key] / $share)}]
    for {set group 0} {$group < $groups} {incr group} {
        set prefix spare_$group_number
        incr group_number
        set tie [odb::dbInst_create $block [spare_master $spare_tie_low] ${prefix}_tielo]
        set tie_net [odb::dbNet_create $block ${prefix}_tie]
        [$tie findITerm L] connect $tie_net
        set cells [list $tie [odb::dbInst_create $block [spare_master $spare_tie_high] ${prefix}_tiehi]]
        set count 0
        foreach cell $spare_cells {
            set inst [odb::dbInst_create $block [spare_master $cell] ${prefix}_$count]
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
            set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
            incr offset [[$inst getMaster] getWidth]
            lappend spares $inst
        }
    }
}
puts "Spares: $group_number groups, [format %.1f [expr {$spare_area / 1e6}]] um2"

# Later repairs leave the spares as they are
foreach inst $spares {
    $inst setDoNotTouch 1
}

# Only the spares move in legalization
set locked {}
foreach inst $placed_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
