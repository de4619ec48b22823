# Floorplan, scan and keep-out targets on the placed or routed design

set misses 0
proc miss {text} {
  upvar #0 misses misses
  incr misses
  puts "MISS $text"
}
proc pass {text} {
  puts "ok   $text"
}

# Flow settings from the make file named by CHECK_CONFIG
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Placed design from CHECK_DEF, and the floorplan's DEF from CHECK_FLOORPLAN_DEF below
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set target_utilization 55.0
set utilization_tolerance 1.0
set side 25.0
set channel 60.0
set middle_channel 100.0
set chains 16
set capture_chains 15

# Outline against the settings
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [dict get $settings CORE_AREA]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set die_expected [dict get $settings DIE_AREA]
set outline_match 1
foreach value $die_box expected $die_expected {
  if {abs($value - $expected) > 0.001} {
    set outline_match 0
  }
}
if {$outline_match} {
  pass "die $die_box um as set"
} else {
  miss "die is $die_box um, the flow sets $die_expected"
}

# Keep-out square
set keepout_size [dict get $settings KEEPOUT_SIZE]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set keepout [list [expr {$die_x1 - $keepout_size}] [expr {$die_y1 - $keepout_size}] $die_x1 $die_y1]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}
proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 + 1e-6 && $oy0 <= $iy0 + 1e-6 && $ox1 >= $ix1 - 1e-6 && $oy1 >= $iy1 - 1e-6}]
}
proc box_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Utilization at the start, from the floorplan's own cells and taps
set cell_area 0.0
set floorplan [open $::env(CHECK_FLOORPLAN_DEF)]
set in_components 0
while {[gets $floorplan line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
      miss "floorplan cell master $master_name is not in the LEFs"
    } elseif {![$master isBlock]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $floorplan

set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set keepout_in_core [expr {max(0.0, min($keepout_x1, $core_x1) - max($keepout_x0, $core_x0)) \
  * max(0.0, min($keepout_y1, $core_y1) - max($keepout_y0, $core_y0))}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_area - $macro_area - $keepout_in_core}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set text [format "utilization at the start %.2f %% (%.0f um2 of cells and taps over %.0f um2)" $utilization $cell_area $free_area]
if {abs($utilization - $target_utilization) <= $utilization_tolerance} {
  pass $text
} else {
  miss "$text, target $target_utilization +- $utilization_tolerance"
}

set placed_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set placed_area [expr {$placed_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
puts [format "     utilization as placed %.2f %%" [expr {100.0 * $placed_area / $free_area}]]

# Keep-out is empty and blocked
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [box_of [$inst getBBox]] $keepout]} {
    lappend inside [$inst getName]
  }
}
if {[llength $inside]} {
  miss "keep-out holds [llength $inside] cells, such as [lindex $inside 0]"
} else {
  pass "keep-out $keepout um holds no cells"
}
set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $keepout]} {
    incr rows_inside
  }
}
if {$rows_inside} {
  miss "keep-out holds $rows_inside rows"
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_of [$blockage getBBox]] $keepout]} {
    set placement_blocked 1
  }
}
if {$placement_blocked} {
  pass "keep-out has a placement blockage"
} else {
  miss "keep-out has no placement blockage"
}
# The final DEF is written without the routing blockages, so on a routed
# layout the shapes themselves are checked further down instead.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
foreach layer [$tech getLayers] {
  if {$routed || [$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] == $layer && [covers [box_of $box] $keepout]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    miss "keep-out has no routing blockage on [$layer getName]"
  }
}
set grid_inside 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps [box_of $wire] $keepout]} {
        incr grid_inside
      }
    }
  }
}
if {$grid_inside} {
  miss "keep-out holds $grid_inside grid shapes"
} else {
  pass "keep-out holds no grid shapes"
}
set fill_inside {}
foreach fill [$block getFills] {
  if {[overlaps [box_of [$fill getRect]] $keepout]} {
    lappend fill_inside "[[$fill getTechLayer] getName] at [lrange [box_of [$fill getRect]] 0 1]"
  }
}
if {[llength $fill_inside]} {
  miss "keep-out holds [llength $fill_inside] fill shapes, such as [lindex $fill_inside 0]"
} elseif {$routed} {
  pass "keep-out holds no fill among [llength [$block getFills]] fill shapes"
}

# Pins by edge
set edges {st_* west cap_clk west cap_rst_n west ts_* north mc_* east \
  ahb_* south hclk south hresetn south scan_* south}
set pin_misses 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {pattern side_name} $edges {
    if {[string match $pattern $name]} {
      set edge $side_name
      break
    }
  }
  if {$edge == ""} {
    miss "pin $name has no edge by its prefix"
    incr pin_misses
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      lassign [box_of $box] x0 y0 x1 y1
      set on [dict create \
        west [expr {abs($x0 - $die_x0) < 1e-3}] east [expr {abs($x1 - $die_x1) < 1e-3}] \
        south [expr {abs($y0 - $die_y0) < 1e-3}] north [expr {abs($y1 - $die_y1) < 1e-3}]]
      if {![dict get $on $edge]} {
        miss "pin $name at ($x0 $y0) is not on the $edge edge"
        incr pin_misses
      } elseif {[overlaps [list $x0 $y0 $x1 $y1] $keepout]} {
        miss "pin $name lies in the keep-out"
        incr pin_misses
      }
      if {[[$box getTechLayer] getRoutingLevel] > 4} {
        miss "pin $name is on [[$box getTechLayer] getName], above met4"
        incr pin_misses
      }
    }
  }
  if {!$placed} {
    miss "pin $name is not placed"
    incr pin_misses
  }
  incr pin_count
}
if {$pin_misses == 0} {
  pass "$pin_count pins on their edges"
}

# Macros
set dictionary_count 0
set staging_count 0
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master == "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    incr dictionary_count
  } elseif {$master == "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    incr staging_count
  }
}
if {[llength $macros] == 14 && $dictionary_count == 10 && $staging_count == 4} {
  pass "14 macros: 10 dictionary and 4 staging SRAMs"
} else {
  miss "[llength $macros] macros ($dictionary_count dictionary, $staging_count staging), expected 14 (10 and 4)"
}

set macro_misses 0
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX}} {
    miss "macro $name is $orientation, not R0 or MX"
    incr macro_misses
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $core_x0 + $side - 1e-6 || $x1 > $core_x1 - $side + 1e-6} {
    miss "macro $name is within $side um of the core's side"
    incr macro_misses
  }
  if {$y0 < $core_y0 + $channel - 1e-6 || $y1 > $core_y1 - $channel + 1e-6} {
    miss "macro $name is within $channel um of the core's top or bottom"
    incr macro_misses
  }
  if {abs(fmod($y1 - 0.8 + 1e-6, 6.9)) > 0.01} {
    miss "macro $name tops at $y1 um, not 0.8 um above the 6.9 um grid"
    incr macro_misses
  }
  if {[overlaps [list $x0 $y0 $x1 $y1] $keepout]} {
    miss "macro $name overlaps the keep-out"
    incr macro_misses
  }
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
    set x_gap [expr {max($ox0 - $x1, $x0 - $ox1)}]
    set y_gap [expr {max($oy0 - $y1, $y0 - $oy1)}]
    if {$x_gap < 0 && $y_gap < 0} {
      miss "macro $name overlaps [$other getName]"
      incr macro_misses
    } elseif {$y_gap < 0 && $x_gap < $side - 1e-6 && [string compare $name [$other getName]] < 0} {
      miss "macros $name and [$other getName] are [format %.2f $x_gap] um apart at their sides"
      incr macro_misses
    } elseif {$x_gap < 0 && $y_gap < $channel - 1e-6 && [string compare $name [$other getName]] < 0} {
      miss "macros $name and [$other getName] leave a channel of [format %.2f $y_gap] um"
      incr macro_misses
    }
  }
}
if {$macro_misses == 0} {
  pass "macros R0 or MX, inside the core, $side um at sides and $channel um channels"
}

# The link pins sit in the staging block's middle channel
set east_pins {}
foreach bterm [$block getBTerms] {
  if {[string match mc_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend east_pins [um [$box yMin]] [um [$box yMax]]
      }
    }
  }
}
if {[llength $east_pins]} {
  set low [tcl::mathfunc::min {*}$east_pins]
  set high [tcl::mathfunc::max {*}$east_pins]
  set below -1e9
  set above 1e9
  foreach inst $macros {
    if {[[$inst getMaster] getName] != "sky130_sram_2kbyte_1rw1r_32x512_8"} {
      continue
    }
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$y1 <= $low} {
      set below [expr {max($below, $y1)}]
    } elseif {$y0 >= $high} {
      set above [expr {min($above, $y0)}]
    } else {
      miss "link pins from $low to $high um run past [$inst getName]"
    }
  }
  if {$above - $below >= $middle_channel} {
    pass [format "link pins in a middle channel of %.2f um" [expr {$above - $below}]]
  } else {
    miss [format "middle channel around the link pins is %.2f um, under %.0f um" [expr {$above - $below}] $middle_channel]
  }
}

# Scan chains, traced through buffers from scan_in[i] to scan_out[i]
proc is_buffer {inst} {
  return [regexp {__(clkbuf|buf|clkinv|inv|dlygate|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}
proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current == "NULL"} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "SCD"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        lappend nets [buffer_output $inst]
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current == "NULL"} {
      continue
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] == $port} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend nets [buffer_output [$iterm getInst]]
      }
    }
  }
  return 0
}
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input == "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] != "NULL"} {
    incr scan_flops
  }
}
set stitched 0
set chain_misses 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set expected_clock [expr {$chain < $capture_chains ? "cap_clk" : "hclk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    miss "chain $chain has no scan_in or scan_out port"
    incr chain_misses
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set wrong_clock {}
  set ended 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      miss "chain $chain forks after $length flops"
      incr chain_misses
      break
    }
    set flop [lindex $loads 0]
    incr length
    if {[clock_source $flop] != $expected_clock} {
      lappend wrong_clock [$flop getName]
    }
    set net [[$flop findITerm Q] getNet]
    if {$length > $scan_flops} {
      miss "chain $chain loops"
      incr chain_misses
      break
    }
  }
  if {$length && [reaches_port $net [$scan_out getName]]} {
    set ended 1
  }
  incr stitched $length
  if {!$ended} {
    miss "chain $chain ($length flops) does not end at scan_out\[$chain\]"
    incr chain_misses
  }
  if {[llength $wrong_clock]} {
    miss "chain $chain holds [llength $wrong_clock] flops not clocked by $expected_clock, such as [lindex $wrong_clock 0]"
    incr chain_misses
  }
  puts "     chain $chain: $length flops on $expected_clock"
}
if {$stitched != $scan_flops} {
  miss "$stitched flops in chains of $scan_flops scan flops"
  incr chain_misses
}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__e?df[a-z]+_[0-9]+$} $master] && ![string match *first_stage* [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  miss "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
  incr chain_misses
}
set enable_net [[$block findBTerm scan_en] getNet]
set enabled 0
set nets [list $enable_net]
while {[llength $nets]} {
  set nets [lassign $nets current]
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] == "SCE" && [[$iterm getInst] findITerm SCD] != "NULL"} {
      incr enabled
    } elseif {[is_buffer [$iterm getInst]]} {
      lappend nets [buffer_output [$iterm getInst]]
    }
  }
}
if {$enabled != $scan_flops} {
  miss "scan_en reaches $enabled of $scan_flops scan enables"
  incr chain_misses
}
if {$chain_misses == 0} {
  pass "$chains chains of $stitched flops, $capture_chains on cap_clk and one on hclk, scan_en at every flop"
}

# Routing layers
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {$min_layer == "met1" && $max_layer == "met4"} {
  pass "signals route on $min_layer to $max_layer"
} else {
  miss "signals route on $min_layer to $max_layer, not met1 to met4"
}
# Signal wires and vias, read from the DEF's NETS. Each wire segment is
# widened by half its layer's width, and a via counts at its point.
set half_widths [dict create]
foreach layer [$tech getLayers] {
  dict set half_widths [$layer getName] [expr {[um [$layer getWidth]] / 2.0}]
}
set dbu_per_um [expr {double([$block getDefUnits])}]
set signal_wires_high 0
set routes_inside {}
set def [open $::env(CHECK_DEF)]
set in_nets 0
set net_name ""
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {!$in_nets} {
    continue
  }
  regexp {^\s*-\s+(\S+)} $line -> net_name
  if {![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer_name rest]} {
    continue
  }
  if {$layer_name == "met5"} {
    incr signal_wires_high
  }
  set half [expr {[dict exists $half_widths $layer_name] ? [dict get $half_widths $layer_name] : 0.0}]
  set last {}
  set tokens [regexp -all -inline {\([^)]*\)|\S+} $rest]
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    if {$token in {RECT VIRTUAL}} {
      set values [string trim [lindex $tokens [incr index]] "()"]
      if {$token == "RECT" && [llength $last] == 2 && [llength $values] == 4} {
        lassign $last x y
        lassign $values dx0 dy0 dx1 dy1
        set box [list [expr {$x + $dx0 / $dbu_per_um}] [expr {$y + $dy0 / $dbu_per_um}] \
          [expr {$x + $dx1 / $dbu_per_um}] [expr {$y + $dy1 / $dbu_per_um}]]
        if {[overlaps $box $keepout]} {
          lappend routes_inside "$net_name patch on $layer_name"
        }
      } elseif {$token == "VIRTUAL" && [llength $values] >= 2} {
        set last [list [expr {[lindex $values 0] / $dbu_per_um}] [expr {[lindex $values 1] / $dbu_per_um}]]
      }
    } elseif {[string index $token 0] == "("} {
      set values [string trim $token "()"]
      if {[llength $values] < 2} {
        continue
      }
      lassign $values x y
      lassign $last last_x last_y
      set x [expr {$x == "*" ? $last_x : $x / $dbu_per_um}]
      set y [expr {$y == "*" ? $last_y : $y / $dbu_per_um}]
      if {[llength $last] == 2} {
        set box [list [expr {min($x, $last_x) - $half}] [expr {min($y, $last_y) - $half}] \
          [expr {max($x, $last_x) + $half}] [expr {max($y, $last_y) + $half}]]
        if {[overlaps $box $keepout]} {
          lappend routes_inside "$net_name wire on $layer_name at ($x $y)"
        }
      }
      set last [list $x $y]
    } elseif {[regexp {^[A-Za-z]} $token] && $token ni {MASK STYLE SHAPE TAPER TAPERRULE} && [llength $last] == 2} {
      lassign $last x y
      if {[overlaps [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] $keepout]} {
        lappend routes_inside "$net_name via $token at ($x $y)"
      }
    }
  }
}
close $def
if {$signal_wires_high} {
  miss "$signal_wires_high signal wires on met5"
}
if {[llength $routes_inside]} {
  miss "keep-out holds [llength $routes_inside] signal wires and vias, such as [lindex $routes_inside 0]"
} elseif {$routed} {
  pass "keep-out holds no signal wires or vias"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  if {[dict exists $layers met5] && [dict exists $layers met4] && [dict exists $layers met1]} {
    pass "grid [$net getName] on met1, met4 and met5"
  } else {
    miss "grid [$net getName] is on [dict keys $layers], not met1, met4 and met5"
  }
}

# Lane regions, where the flow makes them
if {[dict exists $settings LANE_REGION_DENSITY]} {
  set reach [dict get $settings READ_REGISTER_REACH]
  # A lane's region may come in parts, such as lane_3 and lane_3_read_0
  set regions [dict create]
  foreach region [$block getRegions] {
    if {[regexp {^lane_([0-9]+)(_[a-z0-9_]+)?$} [$region getName] -> lane]} {
      dict lappend regions $lane $region
    }
  }
  set srams [dict create]
  foreach inst $macros {
    if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} {
      dict set srams $lane $inst
    }
  }
  proc inside_region {box boundaries} {
    lassign $box x0 y0 x1 y1
    foreach corner [list [list $x0 $y0] [list $x1 $y0] [list $x0 $y1] [list $x1 $y1]] {
      lassign $corner x y
      set found 0
      foreach boundary $boundaries {
        lassign $boundary bx0 by0 bx1 by1
        if {$x >= $bx0 - 1e-6 && $x <= $bx1 + 1e-6 && $y >= $by0 - 1e-6 && $y <= $by1 + 1e-6} {
          set found 1
          break
        }
      }
      if {!$found} {
        return 0
      }
    }
    return 1
  }

  # Every cell of a lane, by name or by its group, inside the lane's region.
  # Tie cells that hold only SRAM pins belong at those pins and are left out.
  proc ties_macro_pins {inst} {
    if {![regexp {__conb_} [[$inst getMaster] getName]]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {$load != $iterm && ![[[$load getInst] getMaster] isBlock]} {
          return 0
        }
      }
    }
    return 1
  }
  set lane_cells [dict create]
  set pin_ties 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp {^g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} {
      if {[ties_macro_pins $inst]} {
        incr pin_ties
      } else {
        dict set lane_cells $lane $inst 1
      }
    }
  }
  set region_misses 0
  set checked 0
  foreach lane [lsort -integer [dict keys $srams]] {
    if {![dict exists $regions $lane]} {
      miss "lane $lane has no region lane_$lane"
      incr region_misses
      continue
    }
    set boundaries {}
    set cells [expr {[dict exists $lane_cells $lane] ? [dict get $lane_cells $lane] : [dict create]}]
    foreach region [dict get $regions $lane] {
      foreach boundary [$region getBoundaries] {
        lappend boundaries [box_of $boundary]
      }
      foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
          dict set cells $inst 1
        }
      }
    }
    set outside {}
    foreach inst [dict keys $cells] {
      if {![inside_region [box_of [$inst getBBox]] $boundaries]} {
        lappend outside [$inst getName]
      }
    }
    incr checked [dict size $cells]
    if {[llength $outside]} {
      miss "lane $lane: [llength $outside] of [dict size $cells] cells outside its region, such as [lindex $outside 0]"
      incr region_misses
    }
  }
  if {$region_misses == 0} {
    pass "[dict size $srams] lanes hold all $checked of their cells inside their regions"
  }
  puts "     $pin_ties tie cells at SRAM pins not counted as lane cells"

  # Each read data register within reach of its bit's read pin
  set worst 0.0
  set worst_name ""
  set register_misses 0
  foreach lane [lsort -integer [dict keys $srams]] {
    set sram [dict get $srams $lane]
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp "^g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_lane\\.u_dictionary\\.stored_word\\\\?\\\[(\[0-9\]+)\\\\?\\\]" [$inst getName] -> bit]} {
        continue
      }
      incr found
      set pin [$sram findITerm "dout1\[$bit\]"]
      if {$pin == "NULL"} {
        miss "lane $lane: [$inst getName] has no pin dout1\[$bit\] on its SRAM"
        incr register_misses
        continue
      }
      lassign [box_of [$pin getBBox]] px0 py0 px1 py1
      lassign [box_of [$inst getBBox]] cx0 cy0 cx1 cy1
      set distance [expr {abs(($px0 + $px1) / 2 - ($cx0 + $cx1) / 2) + abs(($py0 + $py1) / 2 - ($cy0 + $cy1) / 2)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_name [$inst getName]
      }
      if {$distance > $reach} {
        miss [format "lane %d: %s lies %.1f um from dout1\[%d\], over %s um" $lane [$inst getName] $distance $bit $reach]
        incr register_misses
      }
    }
    if {$found != 32} {
      miss "lane $lane: $found read data registers found, expected 32"
      incr register_misses
    }
  }
  if {$register_misses == 0} {
    pass [format "read data registers within %s um of their read pins, the farthest %.1f um (%s)" $reach $worst $worst_name]
  }
}

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
