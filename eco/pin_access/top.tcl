# Trial top of the pin-access check: four copies of the abstract in a row, and one net from the die's edge to each
# signal pin of copy_1. PIN_ACCESS_LEF names the abstract, PIN_ACCESS_DEF the DEF to write.
source flow/settings.tcl
set abstract_lef $::env(PIN_ACCESS_LEF)
set top_def $::env(PIN_ACCESS_DEF)

read_lef $tech_lef
read_lef $abstract_lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$abstract_lef holds no macro $design"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} { expr {round($microns * $::dbu)} }

# Row of copies. The channel between two copies takes the 259 flush nets of the west copy and the 388 command and
# response nets of the east one (integration notes, Routing over the block). Copy origins are rounded up to
# 0.192 um, a common multiple of the M5 and M7 pitches, so that every copy's pins sit on the top's tracks.
set copies 4
set routed_copy 1
set channel 20.0
set margin_x 20.16
set margin_y 10.08
set grid 0.192
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set copy_pitch [expr {ceil(($width + $channel) / $grid) * $grid}]
set die_width [expr {2 * $margin_x + ($copies - 1) * $copy_pitch + $width}]
set die_height [expr {2 * $margin_y + $height}]
set origin_x [expr {$margin_x + $routed_copy * $copy_pitch}]
set origin_y $margin_y

# Signal pins of the routed copy, in the top's coordinates
set west {}
set east {}
set south {}
set north {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set x0 [expr {$origin_x + [$box xMin] / double($dbu)}]
    set y0 [expr {$origin_y + [$box yMin] / double($dbu)}]
    set x1 [expr {$origin_x + [$box xMax] / double($dbu)}]
    set y1 [expr {$origin_y + [$box yMax] / double($dbu)}]
    set pin [list [$mterm getName] [$mterm getIoType] $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]

    # A pin goes with its nearest edge, so that one moved inwards still gets its net
    set distances [list west [$box xMin] east [expr {[$master getWidth] - [$box xMax]}] south [$box yMin] \
        north [expr {[$master getHeight] - [$box yMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    lappend $nearest $pin
}

# Pin slots at a channel's mouth on the die's edge: every other track of M3, M5 and M7, a micron clear of the
# copies on either side, spread evenly over the pins that need them
proc mouth_slots {x0 x1 count} {
    global tech
    set slots {}
    foreach {name offset pitch} {M3 0.009 0.036 M5 0.012 0.048 M7 0.016 0.064} {
        set step [expr {2 * $pitch}]
        set x [expr {$offset + ceil(($x0 + 1.0 - $offset) / $step) * $step}]
        while {$x <= $x1 - 1.0} {
            lappend slots [list $x $name]
            set x [expr {$x + $step}]
        }
    }
    set slots [lsort -real -index 0 $slots]
    if {[llength $slots] < $count} {
        error "[llength $slots] slots between $x0 and $x1 for $count pins"
    }
    set picked {}
    for {set i 0} {$i < $count} {incr i} {
        lappend picked [lindex $slots [expr {int($i * [llength $slots] / double($count))}]]
    }
    return $picked
}

# Top pins: west pins leave by the channel to the west, the lower half of them at its south mouth and the upper
# half at its north one, east pins by the channel to the east at its north mouth, and the edge pins straight on
set channel_west [list [expr {$origin_x - $copy_pitch + $width}] $origin_x]
set channel_east [list [expr {$origin_x + $width}] [expr {$origin_x + $copy_pitch}]]
set west [lsort -real -index 4 $west]
set half [expr {[llength $west] / 2}]
set top_pins {}
foreach {pins side channel} [list [lrange $west 0 [expr {$half - 1}]] south $channel_west \
    [lrange $west $half end] north $channel_west [lsort -real -index 4 $east] north $channel_east] {
    if {$side eq "south"} {
        set pins [lreverse $pins]
    }
    foreach pin $pins slot [mouth_slots {*}$channel [llength $pins]] {
        lappend top_pins [list {*}[lrange $pin 0 1] [lindex $slot 1] [lindex $slot 0] $side]
    }
}
foreach pin $south {
    lappend top_pins [list {*}[lrange $pin 0 3] south]
}
foreach pin $north {
    lappend top_pins [list {*}[lrange $pin 0 3] north]
}

# DEF of the trial top
set out [open $top_def w]
puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN pin_access_top ;\nUNITS DISTANCE MICRONS $dbu ;"
puts $out "DIEAREA ( 0 0 ) ( [dbu $die_width] [dbu $die_height] ) ;"
puts $out "COMPONENTS $copies ;"
for {set copy 0} {$copy < $copies} {incr copy} {
    puts $out "    - copy_$copy $design + FIXED ( [dbu [expr {$margin_x + $copy * $copy_pitch}]] [dbu $origin_y] ) N ;"
}
puts $out "END COMPONENTS"
puts $out "PINS [llength $top_pins] ;"
set pin_length 0.12
foreach pin $top_pins {
    lassign $pin name direction layer x side
    set half_width [expr {[[$tech findLayer $layer] getWidth] / 2}]
    if {$side eq "south"} {
        set y 0
        set shape "( -$half_width 0 ) ( $half_width [dbu $pin_length] )"
    } else {
        set y [dbu $die_height]
        set shape "( -$half_width -[dbu $pin_length] ) ( $half_width 0 )"
    }
    puts $out "    - $name + NET $name + DIRECTION $direction + USE SIGNAL\n      + PORT + LAYER $layer $shape + FIXED ( [dbu $x] $y ) N ;"
}
puts $out "END PINS"
puts $out "NETS [llength $top_pins] ;"
foreach pin $top_pins {
    set name [lindex $pin 0]
    puts $out "    - $name ( PIN $name ) ( copy_$routed_copy $name ) + USE SIGNAL ;"
}
puts $out "END NETS\nEND DESIGN"
close $out

puts [format "trial top %.3f x %.3f um, copies %.3f um apart (channel %.3f um), %d nets to copy_%d" $die_width \
    $die_height $copy_pitch [expr {$copy_pitch - $width}] [llength $top_pins] $routed_copy]
puts [format "pins of copy_%d: %d west, %d east, %d south, %d north" $routed_copy [llength $west] [llength $east] \
    [llength $south] [llength $north]]
