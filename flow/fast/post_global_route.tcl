# After global routing: long nets get buffers along their way, then antennas

# The timing repairs of the tree and global route stages rebuffer a net from
# its driver's side, and some of their buffers end up far from their loads.
# On the fourth arrangement's first route, sign-off's timer found 45 nets over
# the 1.0 ns transition limit with 1.4 to 3.4 mm of wire each, such as one
# from a buffer by the west pins to lane 8's input registers 2.6 mm east, and
# the worst setup paths ran through such nets. Every net longer than
# MAX_WIRE_LENGTH_UM is buffered here on the global routes, and setup and hold
# are repaired again with the new buffers in place.
estimate_parasitics -global_routing
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

source [file join [file dirname [file dirname [file normalize [info script]]]] antennas.tcl]
