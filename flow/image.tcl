# Picture of a stage's layout, from its DEF: cells and macros, and the signal routes if IMAGE_ROUTES is set, without
# the power grid
source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set routes [expr {[info exists ::env(IMAGE_ROUTES)] ? "true" : "false"}]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list Layers/* $routes] $::env(IMAGE_FILE)
