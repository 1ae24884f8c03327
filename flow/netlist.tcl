# Netlist of the placed design for the equivalence check: taps left out, and the scan outputs, which the RTL
# ties low, taken off
source [file join [file dirname [info script]] setup.tcl]
open_design 3_4_place

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lappend taps [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $taps] $build/3_4_place_equivalence.v
