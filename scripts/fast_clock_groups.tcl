# Clock report groups of the fast grade: clock-pin slew and depth, trunk taps and clock-net transition

# Cells from the port to the driver of a clock net, by name
set chains {}
proc chain_to {net} {
  global chains
  set name [get_full_name $net]
  if {[dict exists $chains $name]} {
    return [dict get $chains $name]
  }
  set chain {}
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        set chain [concat [chain_to [get_nets -of_objects $input]] [list [get_full_name $cell]]]
        break
      }
    }
  }
  dict set chains $name $chain
  return $chain
}

# Slew in ps, depth and path of every register and SRAM clock pin of a clock
proc clock_pins {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match *clkp* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set slew [expr {1000.0 * [get_property $pin slew_max]}]
    dict set found [get_full_name $pin] [list $slew [chain_to [get_nets -of_objects $pin]]]
  }
  return $found
}

proc depth_row {label pins} {
  set slews [lmap item $pins {lindex $item 0}]
  set depths [lmap item $pins {llength [lindex $item 1]}]
  format "%-50s %7d %9.1f %9.1f %7d %7d" $label [llength $pins] [tcl::mathfunc::max {*}$slews] \
    [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [tcl::mathfunc::min {*}$depths] \
    [tcl::mathfunc::max {*}$depths]
}

set depth_heading [format "%-50s %7s %9s %9s %7s %7s" group pins "max slew" "mean slew" "min lvl" "max lvl"]
lappend lines "" "Clock-pin slew (ps) and depth (cells from the port), registers and SRAMs" $depth_heading
set pins_of {}
foreach clock $clocks {
  dict set pins_of $clock [clock_pins $clock]
  lappend lines [depth_row $clock [dict values [dict get $pins_of $clock]]]
}
set capture_pins [dict get $pins_of [lindex $clocks 0]]
for {set lane 0} {$lane < 10} {incr lane} {
  set prefix "g_lane\[$lane\].u_lane.u_window."
  set items {}
  dict for {pin item} $capture_pins {
    if {[string equal -length [string length $prefix] $prefix $pin]} {
      lappend items $item
    }
  }
  lappend lines [depth_row "g_lane\[$lane\].u_lane.u_window" $items]
}
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
  foreach port {0 1} {
    set pin "$macro/clk$port"
    if {[dict exists $capture_pins $pin]} {
      lappend lines [depth_row $pin [list [dict get $capture_pins $pin]]]
    }
  }
}

# Taps of the trunk: the first cell below the spine, column, rib and delay
# cells on a clock pin's path
set taps {}
set tap_inputs {}
dict for {pin item} $capture_pins {
  set chain [lindex $item 1]
  set index 0
  while {$index < [llength $chain] && [regexp {^clock_(spine|column|rib|delay)_} [lindex $chain $index]]} {
    incr index
  }
  if {$index == 0 || $index >= [llength $chain]} {
    continue
  }
  if {[dict exists $capture $pin]} {
    dict lappend taps [lindex $chain $index] [dict get $capture $pin]
  }
}
if {[dict size $taps]} {
  lappend lines "" "Trunk taps ([lindex $clocks 0])" \
    [format "%-50s %7s %8s %8s %8s %8s %8s" tap sinks trunk min mean max skew]
  foreach tap [lsort [dict keys $taps]] {
    set cell [get_cells $tap]
    set trunk ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        set trunk [arrival $input rise]
      }
    }
    lassign [stats [dict get $taps $tap]] count low mean high
    lappend lines [format "%-50s %7d %8.3f %8.3f %8.3f %8.3f %8.3f" $tap $count $trunk $low $mean $high \
      [expr {$high - $low}]]
  }
  lappend lines "Trunk is the arrival at the tap's clock input."
}

# Worst transition on a clock net: at the inputs of every cell on the clock
# paths and at the clock pins
set worst 0.0
set worst_pin ""
set cells {}
foreach clock $clocks {
  dict for {pin item} [dict get $pins_of $clock] {
    foreach cell [lindex $item 1] {
      dict set cells $cell 1
    }
    if {[lindex $item 0] > $worst} {
      set worst [lindex $item 0]
      set worst_pin $pin
    }
  }
}
foreach cell [dict keys $cells] {
  foreach input [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    if {[llength [get_property $input clocks]]} {
      set slew [expr {1000.0 * [get_property $input slew_max]}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $input]
      }
    }
  }
}
lappend lines "" [format "Worst clock-net transition: %.1f ps at %s, over %d tree cells and the clock pins." \
  $worst $worst_pin [dict size $cells]]
