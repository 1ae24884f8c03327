# Release 1.2 on release 1.1's final database: spare cells rewired to compute the logic difference. No cell is
# created, moved or resized, and fillers stay.
source flow/setup.tcl
read_db $::env(ECO_BASE)/6_final.odb
source $build/spares.tcl

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Pins of every net before the change
proc signature {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [signature $net]
}

proc pin_of {cell pin} {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} {
        error "no cell $cell in the base"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $cell"
    }
    return $iterm
}
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

# Spare outputs drive new nets
foreach entry $spare_nets {
    lassign $entry name cell pin
    if {[$block findNet $name] ne "NULL"} {
        error "net $name is already in the base"
    }
    set iterm [pin_of $cell $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "$cell/$pin is not open"
    }
    $iterm connect [odb::dbNet_create $block $name]
}

# Spare inputs leave their group's tie net
foreach entry $spare_connections {
    lassign $entry cell pin name
    set iterm [pin_of $cell $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_*_tie [$tie getName]]} {
        error "$cell/$pin is not on its group's tie net"
    }
    $iterm disconnect
    $iterm connect [net_named $name]
}

# Register inputs taken over by the spare logic
foreach entry $spare_rewired {
    lassign $entry cell pin name
    set iterm [pin_of $cell $pin]
    $iterm disconnect
    $iterm connect [net_named $name]
}

if {[llength [$block getInsts]] != $cells_before} {
    error "the cell count changed"
}

# Nets whose pins changed: the router takes up and routes again those that lost a pin, and adds branches to
# those that only gained pins
set changed {}
set lost {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [signature $net]} continue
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
foreach {file names} [list changed $changed lost $lost] {
    set out [open $build/6_1_${file}_nets.txt w]
    puts $out [join $names \n]
    close $out
}
puts "ECO: [llength $changed] nets changed, [llength $lost] of them lost pins"

write_db $build/6_1_cells.odb
write_def $build/6_1_cells.def
