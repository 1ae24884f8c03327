# deliberate test bug: one flop of scan chain 4 takes its SI from two flops back, so the chain skips a flop
# Damages the routed netlist in place. The arguments name another netlist, chain file, chain and position.
set defaults {build/flow/views/memtable_engine.v build/flow/scan_chains.txt 4 1000}
lassign [concat $argv [lrange $defaults [llength $argv] end]] netlist chain_file chain position

set flops {}
set in [open $chain_file]
while {[gets $in line] >= 0} {
    if {[lindex $line 0] == $chain} {
        lappend flops [string map {\\ {}} [lindex [split $line] 2]]
    }
}
close $in
if {$position < 2 || $position >= [llength $flops]} {
    error "chain $chain has no flop at position $position with one before it"
}

set in [open $netlist]
set text [read $in]
close $in

# The SI pin of a flop instance: where its net name starts and ends in the text
proc si_net {name} {
    global text
    set quoted [regsub -all {\W} $name {\\&}]
    if {![regexp -indices "\\\\$quoted +\\(\[^;\]*\\.SI\\((\[^)\]+)\\)" $text -> net]} {
        error "no flop $name with an SI pin in the netlist"
    }
    return $net
}

# Position counts from 1 at scan_in, so the flop there is index position - 1 and its predecessor index - 1
set skipped [lindex $flops [expr {$position - 2}]]
set target [lindex $flops [expr {$position - 1}]]
lassign [si_net $skipped] from to
set net [string range $text $from $to]
lassign [si_net $target] from to
set text [string replace $text $from $to $net]

set out [open $netlist w]
puts -nonewline $out $text
close $out
puts "scan chain $chain: $target now takes SI from net $net, which skips $skipped"
