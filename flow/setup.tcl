# Views, constraints and wire values shared by every stage
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Corners: SS alone, unless the stage lists others in flow_corners before it sources this file
if {![info exists flow_corners]} {
    set flow_corners {ss}
}
set corner_files {ss slow_libs tt typical_libs ff fast_libs}
if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        foreach lib [set [dict get $corner_files $corner]] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [set [dict get $corner_files $flow_corners]] {
        read_liberty $lib
    }
}

# Open the design: the synthesized netlist for the floorplan, the previous stage's database after it
proc open_design {stage {sdc constraints/flow.sdc}} {
    global build design
    if {$stage eq "netlist"} {
        read_verilog $build/1_synth.v
        link_design $design
    } else {
        read_db $build/$stage.odb
    }
    read_sdc $sdc
    source $::rc_settings
    set_dont_use $::dont_use
    if {[info exists ::env(FLOW_HOOKS)]} {
        source $::env(FLOW_HOOKS)
    }
}

# Options of the layout tool's own for one of the commands above, as the hooks give them
proc tool_options {command} {
    if {[info exists ::tool_options($command)]} {
        return $::tool_options($command)
    }
    return {}
}

# Save a stage as a database and as DEF
proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# Find instances by master and name pattern, sorted by name
proc instances_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# The extraction rules leave the cuts without resistance, so each via layer takes the kit's value from its wire
# settings (in kOhm there)
proc set_via_resistance {} {
    set in [open $::rc_settings]
    set count 0
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via ohms]} {
            [[ord::get_db_tech] findLayer $via] setResistance [expr {$ohms * 1000.0}]
            incr count
        }
    }
    close $in
    if {!$count} {
        error "no via resistance found in $::rc_settings"
    }
}

# Parasitics of the routed layout
proc extract_layout {} {
    set_via_resistance
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
}

# Every supply pin on its net
proc check_supplies {} {
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open_pins
            }
        }
    }
    if {$open_pins} {
        error "$open_pins supply pins are not connected"
    }
}
