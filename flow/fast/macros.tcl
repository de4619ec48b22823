# SRAM placement of the fast grade, by lane region

set block [ord::get_db_block]

set side 25.0
set channel 60.0
# The gaps beside the dictionary columns carry north-south wires past side
# pins, and a 25 um gap overflowed in the base layout, so these get 45 um.
set column_gap 45.0
set link_channel 110.0

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# SRAM top edges 0.8 um above the 6.9 um grid of the global router's tiles
proc top_at_or_above {y} {
  return [expr {ceil(($y - 0.8) / 6.9 - 1e-9) * 6.9 + 0.8}]
}

proc top_nearest {y} {
  return [expr {round(($y - 0.8) / 6.9) * 6.9 + 0.8}]
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

proc on_sites {x origin pitch} {
  return [expr {$origin + ceil(($x - $origin) / $pitch - 1e-9) * $pitch}]
}

proc below_on_sites {x origin pitch} {
  return [expr {$origin + floor(($x - $origin) / $pitch + 1e-9) * $pitch}]
}

# Macros by master and instance name
set dictionaries [dict create]
set slices [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master == "sky130_sram_1kbyte_1rw1r_32x256_8" && [regexp {g_lane\\?\[([0-9]+)\\?\]} $name -> lane]} {
    dict set dictionaries $lane $inst
  } elseif {$master == "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {g_slice\\?\[([0-9]+)\\?\]} $name -> slice]} {
    dict set slices $slice $inst
  }
}
if {[dict size $dictionaries] != 10 || [dict size $slices] != 4} {
  utl::error FLW 911 "Found [dict size $dictionaries] dictionary and [dict size $slices] staging SRAMs, expected 10 and 4."
}

set dictionary_master [[dict get $dictionaries 0] getMaster]
set staging_master [[dict get $slices 0] getMaster]
set dictionary_width [microns [$dictionary_master getWidth]]
set dictionary_height [microns [$dictionary_master getHeight]]
set staging_width [microns [$staging_master getWidth]]
set staging_height [microns [$staging_master getHeight]]

# Columns, west to east
# Lanes 0 to 2 stand in the west column with a band above each, lanes 3 to 6
# in the second column and lanes 7 to 9 in the third, above staging slice 0.
# Those seven read into the open field between the second and third columns,
# and slices 1 to 3 fill the east column under the keep-out. Slice 0 keeps only the side
# gap to slice 1, which leaves lane 3 more of the field beside it.
set west_column [on_sites [expr {$core_x0 + $side}] $core_x0 $site_width]
set second_column [on_sites [expr {$west_column + $dictionary_width + $column_gap}] $core_x0 $site_width]
set east_column [below_on_sites [expr {$core_x1 - $side - $staging_width}] $core_x0 $site_width]
set third_column [below_on_sites [expr {$east_column - $column_gap - $dictionary_width}] $core_x0 $site_width]
set slice0_x [below_on_sites [expr {$east_column - $side - $staging_width}] $core_x0 $site_width]
set field [expr {$third_column - $second_column - $dictionary_width}]

# Rows. Height beyond the channels is spread evenly over the read side of
# each dictionary, in whole steps of the 6.9 um grid.
set first_top [top_at_or_above [expr {$core_y0 + $channel + $dictionary_height}]]
set slice_top [top_at_or_above [expr {$core_y0 + $channel + $staging_height}]]

set band [expr {($core_y1 - $first_top - 2 * $dictionary_height) / 3}]
set west_tops [list $first_top]
for {set row 1} {$row < 3} {incr row} {
  lappend west_tops [top_nearest [expr {[lindex $west_tops end] + $band + $dictionary_height}]]
}

set pitch [expr {($core_y1 - $first_top - 3 * $dictionary_height) / 4 + $dictionary_height}]
set second_tops {}
for {set row 0} {$row < 4} {incr row} {
  lappend second_tops [top_nearest [expr {$first_top + $row * $pitch}]]
}

set pitch [expr {($core_y1 - $slice_top - 3 * $dictionary_height) / 4 + $dictionary_height}]
set third_tops {}
for {set row 1} {$row <= 3} {incr row} {
  lappend third_tops [top_nearest [expr {$slice_top + $row * $pitch}]]
}

# Slices 1 and 2 face their read edges across the link channel at the east
# pins, and slice 0 reads into the channel that opens into it from the west.
set die [$block getDieArea]
set keepout_y [expr {[microns [$die yMax]] - $::env(KEEPOUT_SIZE)}]
set link_top [top_at_or_above [expr {$slice_top + $link_channel + $staging_height}]]
set upper_slice_top [top_at_or_above [expr {$link_top + $channel + $staging_height}]]

# Fit
if {$upper_slice_top + $channel > $keepout_y + 1e-6} {
  utl::error FLW 912 "Slice 3 tops at $upper_slice_top um, within $channel um of the keep-out."
}
if {$slice0_x - $second_column - $dictionary_width < $side} {
  utl::error FLW 913 "Slice 0 is within $side um of the second column."
}
foreach {column tops count} [list west $west_tops 3 second $second_tops 4 third $third_tops 3] {
  if {[llength $tops] != $count} {
    utl::error FLW 914 "The $column column holds [llength $tops] dictionaries, expected $count."
  }
  set below [expr {$column eq "third" ? $slice_top : $core_y0}]
  foreach top $tops {
    if {$top - $dictionary_height - $below < $channel - 1e-6} {
      utl::error FLW 915 "A channel of the $column column is under $channel um (dictionary top $top um)."
    }
    set below $top
  }
  if {$core_y1 - $below < $channel - 1e-6} {
    utl::error FLW 916 "The $column column tops at $below um, within $channel um of the core edge."
  }
}

# Placed by the top edge, which the 6.9 um grid applies to
proc place {inst x top orientation} {
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr {$top - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Dictionaries, all read edges up
for {set row 0} {$row < 3} {incr row} {
  place [dict get $dictionaries $row] $west_column [lindex $west_tops $row] R0
  place [dict get $dictionaries [expr {7 + $row}]] $third_column [lindex $third_tops $row] R0
}
for {set row 0} {$row < 4} {incr row} {
  place [dict get $dictionaries [expr {3 + $row}]] $second_column [lindex $second_tops $row] R0
}

# Staging slices
place [dict get $slices 0] $slice0_x $slice_top R0
place [dict get $slices 1] $east_column $slice_top R0
place [dict get $slices 2] $east_column $link_top MX
place [dict get $slices 3] $east_column $upper_slice_top MX

utl::info FLW 918 [format "Columns at x = %.2f, %.2f, %.2f and %.2f um, open field %.2f um wide." \
  $west_column $second_column $third_column $east_column $field]

# Soft blockages over the gaps between neighbouring macros keep their side
# pins and the wires through the gaps clear of logic.
set macros [concat [dict values $dictionaries] [dict values $slices]]
foreach left $macros {
  set a [$left getBBox]
  foreach right $macros {
    set b [$right getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    set bottom [expr {max([$a yMin], [$b yMin])}]
    set top [expr {min([$a yMax], [$b yMax])}]
    if {$gap > 0 && $gap < [ord::microns_to_dbu [expr {2 * $side}]] && $top > $bottom} {
      set blockage [odb::dbBlockage_create $block [$a xMax] $bottom [$b xMin] $top]
      $blockage setSoft
    }
  }
}
