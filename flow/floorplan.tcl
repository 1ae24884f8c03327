# Floorplan: die, macros, pins, taps and keep-outs
source [file join [file dirname [info script]] setup.tcl]
open_design netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [expr {[$found getWidth] / double($dbu)}]
        set row_height [expr {[$found getHeight] / double($dbu)}]
    }
}

# Area of the synthesized cells and of the macros, for the utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core outline. The core is a whole number of rows, so a north macro can't be both on the row grid and exactly
# flush with the top edge. We lift it 1.08 um above a multiple of 2.16 um, the least common step of the rows
# (0.27 um) and the M4 tracks (0.048 um), which puts a flipped macro's pins on tracks, and let the core end at the
# first row above it. The height then moves in steps of 2.16 um, and the macro's top stays 0.24 um under the edge.
set bank_width [expr {[[[ord::get_db] findMaster $bank_macro] getWidth] / double($dbu)}]
set bank_height [expr {[[[ord::get_db] findMaster $bank_macro] getHeight] / double($dbu)}]
set page_width [expr {[[[ord::get_db] findMaster $page_macro] getWidth] / double($dbu)}]
set page_height [expr {[[[ord::get_db] findMaster $page_macro] getHeight] / double($dbu)}]
set grid_step 2.16
set lift 1.08
set base_height [expr {ceil(($bank_height + $lift) / $row_height) * $row_height}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set steps [expr {round(($core_height - $base_height) / $grid_step)}]
if {abs($base_height + $steps * $grid_step - $core_height) > 1e-6 || \
    abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6} {
    error "the core of $core_width x $core_height um is off the row, site and track grid"
}
set mid_strip [expr {$lift + $steps * $grid_step - $bank_height}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%, mid strip %.2f um" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $mid_strip]
if {$mid_strip < $min_mid_strip} {
    error "the mid strip between the macro rows is [format %.2f $mid_strip] um, under $min_mid_strip um"
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks

# Bank columns. Each bank is a key column with its pins turned east, its channel, and a record column with its
# pins facing west; the record column of one bank stands back to back with the key column of the next. The macro
# width is off the site grid, so columns that merely snap to it would stand 20 nm apart, under the spacing of
# their M1 to M4 obstructions; they keep macro_gap between them. The
# north macros are flipped, so every SRAM clock pin lies at the mid strip.
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set channel [expr {($core_width - $west_strip - $east_logic - $page_width - 8 * $bank_width) / 4}]
set channel [expr {floor($channel / $site_width) * $site_width}]
puts [format "Floorplan: west strip %.2f um, bank channels %.2f um, east strip %.2f um" \
    $west_strip $channel [expr {$core_width - $west_strip - 4 * $channel - 8 * $bank_width}]]
set south_y $core_y0
set north_y [expr {$core_y0 + $lift + $steps * $grid_step}]
set x [snap_up [expr {$core_x0 + $west_strip}] $site_width]
proc bank_sram {bank role} {
    set found [instances_of $::bank_macro $bank.[dict get $::bank_macro_roles $role]]
    if {[llength $found] != 1} {
        error "$bank: found [llength $found] macros for $role, expected one"
    }
    [lindex $found 0] getName
}
foreach bank $bank_instances {
    set key_x $x
    set record_x [snap_up [expr {$key_x + $bank_width + $channel}] $site_width]
    place_macro -macro_name [bank_sram $bank key_south] -location [list $key_x $south_y] -orientation MY -exact
    place_macro -macro_name [bank_sram $bank key_north] -location [list $key_x $north_y] -orientation R180 -exact
    place_macro -macro_name [bank_sram $bank record_south] -location [list $record_x $south_y] -orientation R0 -exact
    place_macro -macro_name [bank_sram $bank record_north] -location [list $record_x $north_y] -orientation MX -exact
    set x [snap_up [expr {$record_x + $bank_width + $macro_gap}] $site_width]
}

# Page buffers, stacked in the south-east corner with their pins facing the flush logic to the west
set pages [instances_of $page_macro $flush_instance.*]
if {[llength $pages] != 2} {
    error "$flush_instance: found [llength $pages] page buffers, expected two"
}
set page_x [expr {floor(($core_x1 - $page_width) / $site_width) * $site_width}]
set page_y $core_y0
foreach page $pages {
    place_macro -macro_name [$page getName] -location [list $page_x $page_y] -orientation R0 -exact
    set page_top [expr {$page_y + $page_height}]
    set page_y [snap_up $page_top $grid_step]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Taps, and keep-outs over row pieces too short to hold one
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
set keepouts 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $min_tap_row * $dbu} {
        create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        incr keepouts
    }
}
puts "Floorplan: $keepouts keep-outs over rows under $min_tap_row um"

# Pins. Command and response on the west edge, the stream on the east edge north of the page buffers, APB and
# scan on the south edge in the west strip and the first bank channel, the clock at the north-west corner, as
# the 933 MHz grade placed them. This grade takes every signal pin's shape from release 1.2's abstract, so that
# it drops into the same slots; a pin placer run on the new netlist had moved 150 of them.
set pin_list [open $pin_reference]
set placed_pins 0
while {[gets $pin_list line] >= 0} {
    if {[string match #* $line] || [lindex $line 0] eq "outline"} continue
    lassign $line name direction use layer x0 y0 x1 y1
    if {$use in {POWER GROUND}} continue
    if {[$block findBTerm $name] eq "NULL"} {
        error "release 1.2's pin $name is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed_pins
}
close $pin_list
set signal_ports [llength [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}
}]]
if {$placed_pins != $signal_ports} {
    error "placed $placed_pins pins from $pin_reference for $signal_ports signal ports"
}
puts "Floorplan: $placed_pins pins where release 1.2 has them"

# Macros legal: inside the core, on the row grid, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || \
        [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) || \
        ([$box yMin] - [$core yMin]) % round($row_height * $dbu)} {
        error "macro [$inst getName] is off the row grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

save_stage 2_1_floorplan
