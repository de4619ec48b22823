# Lane cells into their regions, and padding, before legalization
set join_lanes 1
source [file join [file dirname [info script]] lane_cells.tcl]
source [file join [file dirname [file dirname [info script]]] padding.tcl]
