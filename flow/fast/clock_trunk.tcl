# Clock trunk of the capture clock, built from the placement ahead of the tree

# The flow sources hooks inside a procedure, and the procedures below share these
global block free_rows wire_cap trunk_load input_cap trunk_cells trunk_nets cell_count gate_cells
global axis direction port_u spine_v

set block [ord::get_db_block]

proc trunk_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set trunk_clock [trunk_setting CLOCK_TRUNK_CLOCK cap_clk]
set trunk_cell [trunk_setting CLOCK_TRUNK_CELL sky130_fd_sc_hd__clkinv_16]
set tap_cell [trunk_setting CLOCK_TRUNK_TAP_CELL sky130_fd_sc_hd__clkbuf_16]
set group_sinks [trunk_setting CLOCK_TRUNK_GROUP_SINKS 1000]
set trunk_span [ord::microns_to_dbu [trunk_setting CLOCK_TRUNK_SPAN 600]]
set trunk_load [trunk_setting CLOCK_TRUNK_LOAD 0.25]
# pF per um of met3, the layer that the platform prices clock wires by
set wire_cap [expr {[trunk_setting CLOCK_TRUNK_WIRE_CAP 0.000215] / [ord::microns_to_dbu 1.0]}]

# The legalizations below need the tie cells' padding as well
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Free stretches of every row, clear of macros, blockages and the fences
# that trunk cells may not enter
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span left right
      if {$x1 <= $left || $x0 >= $right} {
        lappend cut $span
        continue
      }
      if {$x0 > $left} {
        lappend cut [list $left $x0]
      }
      if {$x1 < $right} {
        lappend cut [list $x1 $right]
      }
    }
    set spans $cut
  }
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] origin_x origin_y
  foreach span $spans {
    lappend free_rows [list $origin_y {*}$span $origin_x $site [$row getOrient]]
  }
}

# Nearest free place in a row for a cell centred at x, y
proc place_near {inst x y} {
  global free_rows
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach free $free_rows {
    lassign $free row_y left right origin site orient
    if {$right - $left < $width} {
      continue
    }
    set at [expr {min(max($x - $width / 2, $left), $right - $width)}]
    set at [expr {$origin + (($at - $origin + $site - 1) / $site) * $site}]
    if {$at + $width > $right} {
      set at [expr {$at - $site}]
    }
    set distance [expr {abs($at + $width / 2 - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $at $row_y $orient]
    }
  }
  if {$best eq ""} {
    utl::error FLW 981 "No free row for [$inst getName]."
  }
  lassign $best distance at row_y orient
  $inst setOrient $orient
  $inst setLocation $at $row_y
  $inst setPlacementStatus PLACED
  return [list [expr {$at + $width / 2}] $row_y]
}

proc pin_at {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Halves of equal count across the longer side, for items {x y ...}
proc halves {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$height > $width}] $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  lassign [halves $items] first second
  return [concat [split_groups $first $limit] [split_groups $second $limit]]
}

proc move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Trunk cells
proc cell_pins {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 982 "No cell $name for the clock trunk."
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  set cap [get_property [lindex [get_lib_pins */$name/$input] 0] capacitance]
  return [list $master $input $output $cap [get_property [lindex [get_lib_cells */$name] 0] is_inverter]]
}
set trunk_pins [cell_pins $trunk_cell]
set tap_pins [cell_pins $tap_cell]
set input_cap [lindex $trunk_pins 3]
if {![lindex $trunk_pins 4] || [lindex $tap_pins 4]} {
  utl::error FLW 987 "The trunk takes an inverter for its spine and ribs and a buffer for its taps."
}
set trunk_cells {}
set trunk_nets {}
set cell_count 0

# A cell at x, y driving the given input pins; returns {x y input}
proc drive {pins prefix x y loads} {
  global block trunk_cells trunk_nets cell_count
  lassign $pins master input output
  set name ${prefix}_[incr cell_count]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm $output] connect $net
  foreach load $loads {
    move_pin $load $net
  }
  lappend trunk_cells $inst
  lappend trunk_nets $net
  return [list {*}[place_near $inst $x $y] [$inst findITerm $input]]
}

# Clock gates and the nets behind them
set gate_cells {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_clock_gate]} {
    dict set gate_cells [get_name $cell] 1
  }
}
proc gated_nets {net} {
  global gate_cells
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [dict exists $gate_cells [[$inst getMaster] getName]]} {
      set gated [output_net $inst]
      if {$gated ne ""} {
        lappend found $gated {*}[gated_nets $gated]
      }
    }
  }
  return $found
}

set clock_port [$block findBTerm $trunk_clock]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 983 "No port $trunk_clock for the clock trunk."
}
set root_net [$clock_port getNet]
set gates {}
set registers {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  if {[dict exists $gate_cells [[$inst getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend registers [list {*}[pin_at $iterm] $iterm]
  }
}

# Taps: each clock gate moves beside its registers, and the other registers
# and the SRAM clock pins form groups of equal count, each driven by a tap
# buffer at its middle
set taps {}
set tree_nets {}
foreach iterm $gates {
  set inst [$iterm getInst]
  set gated [output_net $inst]
  set points {}
  foreach load [$gated getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      lappend points [pin_at $load]
    }
  }
  lassign [place_near $inst {*}[centroid $points]] x y
  lappend taps [list $x $y $iterm]
  lappend tree_nets [$gated getName]
  foreach nested [gated_nets $gated] {
    lappend tree_nets [$nested getName]
  }
  utl::info FLW 984 [format "Clock gate %s at (%.1f, %.1f) for %d registers." [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $points]]
}
foreach group [split_groups $registers $group_sinks] {
  set tap [drive $tap_pins clock_tap {*}[centroid $group] [lmap item $group {lindex $item 2}]]
  lappend taps $tap
  lappend tree_nets [[output_net [[lindex $tap 2] getInst]] getName]
  utl::info FLW 985 [format "Register group of %d sinks, tap at (%.1f, %.1f)." [llength $group] \
    [ord::dbu_to_microns [lindex $tap 0]] [ord::dbu_to_microns [lindex $tap 1]]]
}

# Spine from the port straight across the die, away from the port's edge,
# on the middle line of the taps. Coordinates below run along the spine (u)
# and across it (v).
set die [$block getDieArea]
set box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
set edges [list \
  [list [expr {$port_x - [$die xMin]}] 0 1] [list [expr {[$die xMax] - $port_x}] 0 -1] \
  [list [expr {$port_y - [$die yMin]}] 1 1] [list [expr {[$die yMax] - $port_y}] 1 -1]]
lassign [lindex [lsort -integer -index 0 $edges] 0] -> axis direction
set port_u [lindex [list $port_x $port_y] $axis]
set port_v [lindex [list $port_x $port_y] [expr {1 - $axis}]]
proc to_uv {x y} {
  global axis direction port_u spine_v
  set point [list $x $y]
  return [list [expr {([lindex $point $axis] - $port_u) * $direction}] [lindex $point [expr {1 - $axis}]]]
}
proc to_xy {u v} {
  global axis direction port_u spine_v
  set along [expr {$port_u + $u * $direction}]
  if {$axis} {
    return [list $v $along]
  }
  return [list $along $v]
}
set spine_v [lindex [lsort -integer [lmap tap $taps {lindex [to_uv {*}[lrange $tap 0 1]] 1}]] \
  [expr {[llength $taps] / 2}]]

# Wire of a net from a driver at u, v to its loads: a stem across the spine
# to the farthest load and a branch along the spine to each
proc net_load {u v loads} {
  global wire_cap input_cap
  set across 0
  set along 0
  foreach load $loads {
    lassign [to_uv {*}[lrange $load 0 1]] load_u load_v
    set across [expr {max($across, abs($load_v - $v))}]
    set along [expr {$along + abs($load_u - $u)}]
  }
  return [expr {($across + $along) * $wire_cap + [llength $loads] * $input_cap}]
}

# Loads in sets that one cell at u, v can drive, nearest the spine first
proc load_sets {u v loads} {
  global trunk_load
  set sorted [lsort -command [list nearer $v] $loads]
  set sets {}
  set current {}
  foreach load $sorted {
    if {[llength $current] && [net_load $u $v [concat $current [list $load]]] > $trunk_load} {
      lappend sets $current
      set current {}
    }
    lappend current $load
  }
  lappend sets $current
  return $sets
}
proc nearer {v first second} {
  set a [expr {abs([lindex [to_uv {*}[lrange $first 0 1]] 1] - $v)}]
  set b [expr {abs([lindex [to_uv {*}[lrange $second 0 1]] 1] - $v)}]
  return [expr {$a < $b ? -1 : ($a > $b)}]
}

# Rib cells at u on the spine for taps on both sides of it
proc rib_sets {u taps} {
  global spine_v
  set sets {}
  foreach side {-1 1} {
    set side_taps {}
    foreach tap $taps {
      set v [lindex [to_uv {*}[lrange $tap 0 1]] 1]
      if {($v - $spine_v) * $side > 0 || ($side == 1 && $v == $spine_v)} {
        lappend side_taps $tap
      }
    }
    if {[llength $side_taps]} {
      lappend sets {*}[load_sets $u $spine_v $side_taps]
    }
  }
  return $sets
}

# Spine cells stand a span apart. Taps join every second spine net, where
# the clock is upright again, through a column driver at the spine and a
# rib cell that drives a set of taps, so every tap is an even number of
# inverters from the port. Ribs straight on the inverted spine nets would
# save a stage but loaded the spine beyond its limit in trials.
set columns {}
foreach tap $taps {
  set u [lindex [to_uv {*}[lrange $tap 0 1]] 0]
  dict lappend columns [expr {2 * max(0, int(floor(double($u) / (2 * $trunk_span)))) + 1}] $tap
}
set spine_count [expr {[tcl::mathfunc::max {*}[dict keys $columns]] + 1}]
set load {}
for {set index [expr {$spine_count - 1}]} {$index >= 0} {incr index -1} {
  set u [expr {$index * $trunk_span}]
  set loads $load
  if {[dict exists $columns $index]} {
    set ribs [lmap set [rib_sets $u [dict get $columns $index]] {
      drive $trunk_pins clock_rib {*}[to_xy $u $spine_v] [lmap tap $set {lindex $tap 2}]
    }]
    foreach set [load_sets $u $spine_v $ribs] {
      lappend loads [drive $trunk_pins clock_column {*}[to_xy $u $spine_v] [lmap rib $set {lindex $rib 2}]]
    }
  }
  if {$index == 0} {
    lassign [list $port_x $port_y] x y
  } else {
    lassign [to_xy $u $spine_v] x y
  }
  set load [list [drive $trunk_pins clock_spine $x $y [lmap node $loads {lindex $node 2}]]]
}
move_pin [lindex $load 0 2] $root_net

# The trunk stays as built: repair leaves it, and later legalizations move
# other cells round it
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
}
foreach net $trunk_nets {
  if {[$net getName] ni $tree_nets} {
    $net setDoNotTouch 1
  }
}
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
utl::info FLW 986 "Clock trunk of $trunk_clock: [llength $trunk_cells] cells, [llength $taps] taps,\
  $spine_count spine cells."

# Trees below the taps, behind the gates and on every other clock
foreach clock [all_clocks] {
  if {[get_name $clock] eq $trunk_clock} {
    continue
  }
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_name $source]] getNet]
    lappend tree_nets [$net getName] {*}[lmap gated [gated_nets $net] {$gated getName}]
  }
}
set ::env(CTS_ARGS) [concat [trunk_setting CTS_ARGS ""] [list -clk_nets $tree_nets]]
