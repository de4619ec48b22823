# Lane cells into their regions, then the scan chains by location
set join_lanes 0
source [file join [file dirname [info script]] lane_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
