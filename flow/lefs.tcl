# The technology LEF and the cells' and macros' LEFs, for the GDS merge
source [file join [file dirname [info script]] settings.tcl]
puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs] " "]
