# Pin regions of the fast grade, from the placed macros, the lane regions and
# the first placement of the scan flops

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set keepout_x [expr {$die_x1 - $::env(KEEPOUT_SIZE)}]
set margin 25.0
set capture_chains 15

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc box_microns {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc st_bits {from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "st_data\[$bit\]"
  }
  return $names
}

# Macros
set core [box_microns [$block getCoreArea]]
set west_boxes {}
set dictionary_boxes {}
set slice_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_microns [$inst getBBox]]
  if {[string match {*g_lane*} [$inst getName]]} {
    lappend dictionary_boxes $box
    if {[lindex $box 0] < [lindex $core 0] + 2 * $margin} {
      lappend west_boxes $box
    }
  } elseif {[string match {*g_slice*} [$inst getName]]} {
    lappend slice_boxes $box
  }
}

# State input on the west edge, at the mouths of the bands above the west
# column. Each lane's bits go to the mouth nearest the westmost box of its
# region, where they enter it, and the valid, qualify and trigger bits and
# both capture pins to the middle mouth.
set west_boxes [lsort -real -index 1 $west_boxes]
set mouths {}
foreach lower $west_boxes upper [concat [lrange $west_boxes 1 end] [list [list 0 [lindex $core 3] 0 0]]] {
  lappend mouths [list [expr {[lindex $lower 3] + 5.0}] [expr {[lindex $upper 1] - 5.0}]]
}

# A lane without a region enters at its dictionary's read edge
set entries [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    dict set entries $lane [lindex [box_microns [$inst getBBox]] 3]
  }
}
foreach region [$block getRegions] {
  if {![regexp {^lane_([0-9]+)$} [$region getName] -> lane]} {
    continue
  }
  set entry ""
  foreach box [$region getBoundaries] {
    lassign [box_microns $box] x0 y0 x1 y1
    set key [list $x0 [expr {-($x1 - $x0) * ($y1 - $y0)}] [expr {($y0 + $y1) / 2}]]
    if {$entry eq "" || [lindex $key 0] < [lindex $entry 0] - 1e-3 || \
      (abs([lindex $key 0] - [lindex $entry 0]) < 1e-3 && [lindex $key 1] < [lindex $entry 1])} {
      set entry $key
    }
  }
  dict set entries $lane [lindex $entry 2]
}

set lanes_at [dict create]
dict for {lane middle} $entries {
  set nearest 0
  for {set mouth 1} {$mouth < [llength $mouths]} {incr mouth} {
    lassign [lindex $mouths $mouth] from to
    lassign [lindex $mouths $nearest] best_from best_to
    if {abs(($from + $to) / 2 - $middle) < abs(($best_from + $best_to) / 2 - $middle)} {
      set nearest $mouth
    }
  }
  dict lappend lanes_at $nearest [list $lane $middle]
}
set control_mouth [expr {[llength $mouths] / 2}]

dict for {mouth lanes} $lanes_at {
  lassign [lindex $mouths $mouth] from to
  set groups {}
  foreach entry [lsort -real -index 1 $lanes] {
    set lane [lindex $entry 0]
    lappend groups [st_bits [expr {16 * $lane}] [expr {16 * $lane + 15}]]
  }
  # The control bits join the middle lane's run, since a run of three
  # registers gets a region narrower than a flop
  if {$mouth == $control_mouth} {
    set middle [expr {[llength $groups] / 2}]
    lset groups $middle [concat [lindex $groups $middle] [ports {st_valid st_qualify st_trigger cap_clk cap_rst_n}]]
  }
  # Each group keeps to a short run in the middle of its share of the mouth,
  # so that its input registers form one region beside it
  set step [expr {($to - $from) / [llength $groups]}]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set pins [lindex $groups $index]
    set run [expr {min($step, max(20.0, 1.4 * [llength $pins]))}]
    set low [expr {$from + ($index + 0.5) * $step - $run / 2}]
    set_io_pin_constraint -pin_names $pins -region left:$low-[expr {$low + $run}]
  }
}

# Timestamp on the north edge, between the third column and the keep-out,
# where the marker and the packer sit
set block_east 0.0
foreach box $dictionary_boxes {
  set block_east [expr {max($block_east, [lindex $box 2])}]
}
set north_from [expr {$block_east + $margin}]
set north_to [expr {$keepout_x - $margin}]
set_io_pin_constraint -pin_names [ports {ts_*}] -region top:$north_from-$north_to

# Link on the east edge, in the channel between the east column's first two slices
set east_column [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 0}]]
set below -1e9
set above 1e9
foreach box $slice_boxes {
  if {[lindex $box 0] < $east_column - 1.0} {
    continue
  }
  if {[lindex $box 1] < [lindex $core 1] + 2 * $margin + 60.0} {
    set below [expr {max($below, [lindex $box 3])}]
  } else {
    set above [expr {min($above, [lindex $box 1])}]
  }
}
set east_from [expr {$below + 5.0}]
set east_to [expr {$above - 5.0}]
set_io_pin_constraint -pin_names [ports {mc_*}] -region right:$east_from-$east_to

# Bus, fabric clock and scan enables under the west columns
set west_column_x0 [lindex [lindex $west_boxes 0] 0]
set south_from [expr {$west_column_x0 + $margin}]
set south_to 0.0
foreach box $dictionary_boxes {
  if {[lindex $box 1] < [lindex $core 1] + 2 * $margin + 60.0 && [lindex $box 2] < $east_column} {
    set south_to [expr {max($south_to, [lindex $box 2])}]
  }
}
set_io_pin_constraint -pin_names [ports {ahb_* hclk hresetn scan_en scan_mode}] -region bottom:$south_from-$south_to

# Chains: the capture flops are cut into stripes of equal count from west to
# east, and the fabric flops form one more. Each chain has its input under
# the west half of its stripe and its output under the east half, where it
# starts and ends.
set hclk_flops [dict create]
set nets [list [[$block findBTerm hclk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      dict set hclk_flops $inst 1
    } elseif {[regexp {__(sdlclkp|dlclkp|clkbuf|buf|clkinv|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set xs {}
set fabric_xs {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    if {[dict exists $hclk_flops $inst]} {
      lappend fabric_xs [ord::dbu_to_microns $x]
    } else {
      lappend xs [ord::dbu_to_microns $x]
    }
  }
}
proc chain_pins {chain xs} {
  upvar die_x0 die_x0 die_x1 die_x1 margin margin
  set first [lindex $xs 0]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set last [lindex $xs end]
  foreach {port center} [list "scan_in\[$chain\]" [expr {($first + $middle) / 2}] \
    "scan_out\[$chain\]" [expr {($middle + $last) / 2}]] {
    set low [expr {max($die_x0 + $margin, min($center - 10.0, $die_x1 - $margin - 20.0))}]
    set_io_pin_constraint -pin_names [list $port] -region bottom:$low-[expr {$low + 20.0}]
  }
}
set xs [lsort -real $xs]
set total [llength $xs]
for {set chain 0} {$chain < $capture_chains} {incr chain} {
  chain_pins $chain [lrange $xs [expr {$chain * $total / $capture_chains}] [expr {($chain + 1) * $total / $capture_chains - 1}]]
}
chain_pins $capture_chains [lsort -real $fabric_xs]

utl::info FLW 921 [format "Pin regions: west %d mouths, north %.1f-%.1f, east %.1f-%.1f, south %.1f-%.1f um." \
  [llength $mouths] $north_from $north_to $east_from $east_to $south_from $south_to]
