# Scan swap: every plain flop becomes its scan twin, with its scan enable on scan_en
source [file join [file dirname [info script]] setup.tcl]
open_design 2_2_power

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
lassign $scan_twin plain scan
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $plain* $master]} continue
    set twin [[ord::get_db] findMaster [string map [list $plain $scan] $master]]
    if {$twin eq "NULL"} {
        error "[$inst getName]: no scan twin for $master"
    }
    # The twin has two more pins, which the database can't swap in place: a new instance takes the name and the
    # nets of the old one.
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
check_supplies
puts "Scan swap: $swapped flops"

save_stage 2_3_scan_swap
