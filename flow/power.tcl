# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 straps, and macro grids on the SRAMs' M4 pins
source [file join [file dirname [info script]] setup.tcl]
open_design 2_1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. M8 straps lie between the M6 pairs, so the stacked vias from M6 to M9 never cross an M8 strap of
# the other net.
proc strap {layer settings} {
    dict with settings {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
}
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
strap M5 $strap_m5
strap M6 $strap_m6
strap M8 $strap_m8
strap M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Above M6 the kit's default via arrays break the cut spacing rules, so the cuts get a wider pitch. The stack from
# M6 to M9 leaves an M7 pad as wide as its cut array, and M7 may be at most 0.64 um wide across, so the array keeps
# to stack_columns columns.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $cut_pitch_m6_m9 -max_columns $stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM grids: the core's M5 straps run over the macros and drop onto their M4 supply stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every supply pin on its net, and each net in one piece
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_2_power
