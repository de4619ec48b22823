# Pin regions by edge, from the ports' prefixes and the placed macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set keepout_x [expr {$die_x1 - $::env(KEEPOUT_SIZE)}]
set keepout_y [expr {$die_y1 - $::env(KEEPOUT_SIZE)}]
set margin 25.0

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

proc box_microns {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Macro edges that bound the regions
set dictionaries {}
set slice_tops {}
set slice_bottoms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_microns $inst] x0 y0 x1 y1
  if {[string match {*g_lane*} [$inst getName]]} {
    lappend dictionaries [list $x0 $y0 $x1 $y1]
  } elseif {[string match {*g_slice*} [$inst getName]]} {
    lappend slice_tops $y1
    lappend slice_bottoms $y0
  }
}
set north_row_top [tcl::mathfunc::max {*}[lmap box $dictionaries {lindex $box 3}]]
set south_row_bottom [tcl::mathfunc::min {*}[lmap box $dictionaries {lindex $box 1}]]
set north_row_east 0.0
set south_row_east 0.0
foreach box $dictionaries {
  lassign $box x0 y0 x1 y1
  if {$y1 > $north_row_top - 1.0} {
    set north_row_east [expr {max($north_row_east, $x1)}]
  }
  if {$y0 < $south_row_bottom + 1.0} {
    set south_row_east [expr {max($south_row_east, $x1)}]
  }
}
set lower_staging_top [tcl::mathfunc::min {*}$slice_tops]
set upper_staging_bottom [tcl::mathfunc::max {*}$slice_bottoms]

# State input on the west edge, at the mouths of the channels between the
# west dictionary rows, so that no input runs along the 25 um strip beside
# the column. Lanes 0 and 1 take the lowest channel, the valid, qualify and
# trigger bits, both capture pins and lanes 2 to 5 the middle one, and
# lanes 6 to 9 the highest.
set west_boxes [lsort -real -index 1 [lmap box $dictionaries {
  if {[lindex $box 0] < 2 * $margin} { set box } else { continue }
}]]
set mouths {}
foreach lower [lrange $west_boxes 0 end-1] upper [lrange $west_boxes 1 end] {
  lappend mouths [list [expr {[lindex $lower 3] + 5.0}] [expr {[lindex $upper 1] - 5.0}]]
}
proc st_bits {from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "st_data\[$bit\]"
  }
  return $names
}
lassign [lindex $mouths 0] low_from low_to
lassign [lindex $mouths 1] middle_from middle_to
lassign [lindex $mouths 2] high_from high_to
set_io_pin_constraint -pin_names [st_bits 0 31] -region left:$low_from-$low_to
set_io_pin_constraint -pin_names [concat [ports {st_valid st_qualify st_trigger cap_clk cap_rst_n}] [st_bits 32 95]] \
  -region left:$middle_from-$middle_to
set_io_pin_constraint -pin_names [st_bits 96 159] -region left:$high_from-$high_to
set west_from $low_from
set west_to $high_to

# Timestamp on the north edge, from the end of the west block to the keep-out
set block_east 0.0
foreach box $dictionaries {
  if {[lindex $box 3] > $north_row_top - 1.0} {
    set block_east [expr {max($block_east, [lindex $box 2])}]
  }
}
set north_from [expr {$block_east + $margin}]
set north_to [expr {$keepout_x - $margin}]
set_io_pin_constraint -pin_names [ports {ts_*}] -region top:$north_from-$north_to

# Link on the east edge, in the staging block's middle channel
set east_from [expr {$lower_staging_top + 5.0}]
set east_to [expr {$upper_staging_bottom - 5.0}]
set_io_pin_constraint -pin_names [ports {mc_*}] -region right:$east_from-$east_to

# Bus, fabric clock and scan on the south edge, east of the south macro row
set south_from [expr {$south_row_east + $margin}]
set south_to [expr {$die_x1 - $margin}]
set_io_pin_constraint -pin_names [ports {ahb_* hclk hresetn scan_*}] -region bottom:$south_from-$south_to

utl::info FLW 921 [format "Pin regions: west %.1f-%.1f, north %.1f-%.1f, east %.1f-%.1f, south %.1f-%.1f um." \
  $west_from $west_to $north_from $north_to $east_from $east_to $south_from $south_to]
