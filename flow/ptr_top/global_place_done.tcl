set top_scripts [file dirname [file normalize [info script]]]
source $top_scripts/release_strips.tcl
source $top_scripts/../scripts/spare_cells.tcl
