# After global routing: long nets get buffers along their way, then antennas

# The timing repairs of the tree and global route stages rebuffer a net from
# its driver's side, and some of their buffers end up far from their loads.
# On the fourth arrangement's first route, sign-off's timer found 45 nets over
# the 1.0 ns transition limit with 1.4 to 3.4 mm of wire each, such as one
# from a buffer by the west pins to lane 8's input registers 2.6 mm east, and
# the worst setup paths ran through such nets. Every net longer than
# MAX_WIRE_LENGTH_UM is buffered here on the global routes, and setup and hold
# are repaired again with the new buffers in place.
# A buffer or inverter that stands far off the box of its driver and loads
# makes its net run out and back: one such buffer by the west pins carried a
# state input from the open band to lane 8's registers, 2.6 mm east of it,
# and its path missed setup once routed. Each that stands more than
# OFF_PATH_UM off that box moves to the box's middle before the repair.
set block [ord::get_db_block]
set limit [ord::microns_to_dbu $::env(OFF_PATH_UM)]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] || ![regexp {__(buf|inv|clkbuf|clkinv|bufbuf)_[0-9]+$} [$master getName]]} {
    continue
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set input $net
    } elseif {[$iterm isOutputSignal]} {
      set output $net
    }
  }
  # Clock tree nets keep their buffers where the tree builder put them
  if {$input eq "" || $output eq "" || [string match clknet* [$output getName]]} {
    continue
  }
  set points {}
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [concat [$input getBTerms] [$output getBTerms]] {
    lappend points [lrange [$bterm getFirstPinLocation] 1 2]
  }
  if {[llength $points] < 2} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  lassign [$inst getLocation] x y
  set off [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
  if {$off > $limit} {
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    incr moved
  }
}
utl::info FLW 972 "Moved $moved buffers and inverters that stood over $::env(OFF_PATH_UM) um off their nets."
global_route -start_incremental
detailed_placement
global_route -end_incremental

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
