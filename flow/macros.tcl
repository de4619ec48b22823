# SRAM placement from the data flow

set block [ord::get_db_block]
set db [ord::get_db]

set side 25.0
set channel 60.0
set middle_channel 110.0

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# SRAM top edges 0.8 um above the 6.9 um grid of the global router's tiles
# routed, and other offsets overflowed at the SRAM pins.
proc top_at_or_above {y} {
  return [expr {ceil(($y - 0.8) / 6.9 - 1e-9) * 6.9 + 0.8}]
}

proc top_at_or_below {y} {
  return [expr {floor(($y - 0.8) / 6.9 + 1e-9) * 6.9 + 0.8}]
}

# Left edges on the site grid, so that cut rows line up with the sites
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

proc on_sites {x origin pitch} {
  return [expr {$origin + ceil(($x - $origin) / $pitch - 1e-9) * $pitch}]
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

# Width beyond the tightest fit is shared by the three gaps between the
# columns. Each carries north-south traffic past side pins, and a 25 um gap
# overflowed in global routing where the 89 um one did not.
set tightest [expr {5 * $side + 2 * $dictionary_width + 2 * $staging_width}]
set spare_x [expr {max(0.0, floor(($core_x1 - $core_x0 - $tightest - 5 * $site_width) / 3 / $site_width) * $site_width)}]

# Columns, west to east
set west_column [on_sites [expr {$core_x0 + $side}] $core_x0 $site_width]
set east_column [on_sites [expr {$west_column + $dictionary_width + $side + $spare_x}] $core_x0 $site_width]
set staging_west [on_sites [expr {$east_column + $dictionary_width + $side + $spare_x}] $core_x0 $site_width]
set staging_east [on_sites [expr {$staging_west + $staging_width + $side + $spare_x}] $core_x0 $site_width]
set north_row_east [on_sites [expr {$staging_west + $dictionary_width + $channel}] $core_x0 $site_width]

# Dictionary rows, lanes 0 to 7 in two columns and lanes 8 and 9 in the north
# row east of them. Height beyond the tightest fit goes into the three
# channels between the rows, in whole steps of the 6.9 um grid.
set first_top [top_at_or_above [expr {$core_y0 + $channel + $dictionary_height}]]
set pitch [expr {[top_at_or_above [expr {$first_top + $channel + $dictionary_height}]] - $first_top}]
set spare_steps [expr {int(floor(($core_y1 - $channel - $first_top - 3 * $pitch) / 6.9 + 1e-9))}]
set tops {}
for {set row 0} {$row < 4} {incr row} {
  lappend tops [expr {$first_top + $row * $pitch + ($spare_steps * $row / 3) * 6.9}]
}

# Staging sits on the south edge with its read edges facing the link channel,
# and lanes 8 and 9 stand in the north row above it. The band between them is
# the one open area wide enough for whole windows, so it is kept in one piece.
set lower_top [top_at_or_above [expr {$core_y0 + $channel + $staging_height}]]
set upper_top [top_at_or_above [expr {$lower_top + $middle_channel + $staging_height}]]
set north_top [lindex $tops 3]

# Fit
set die [$block getDieArea]
set keepout_x [expr {[microns [$die xMax]] - $::env(KEEPOUT_SIZE)}]
if {$staging_east + $staging_width + $side > $core_x1 + 1e-6} {
  utl::error FLW 913 "Staging block ends [format %.2f [expr {$staging_east + $staging_width}]] um, past the core less $side um."
}
if {$north_top + $channel > $core_y1 + 1e-6} {
  utl::error FLW 914 "North dictionary row tops at $north_top um, within $channel um of the core edge."
}
if {$north_row_east + $dictionary_width + $side > $keepout_x + 1e-6} {
  utl::error FLW 915 "Lane 9 ends within $side um of the keep-out."
}
if {$north_top - $dictionary_height - $upper_top < $channel} {
  utl::error FLW 916 "Band above the staging block is under $channel um."
}

# Placed by the top edge, which the 6.9 um grid applies to
proc place {inst x top orientation} {
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr {$top - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Dictionaries
for {set lane 0} {$lane < 8} {incr lane} {
  set x [expr {$lane % 2 ? $east_column : $west_column}]
  place [dict get $dictionaries $lane] $x [lindex $tops [expr {$lane / 2}]] R0
}
place [dict get $dictionaries 8] $staging_west $north_top MX
place [dict get $dictionaries 9] $north_row_east $north_top MX

# Staging slices 0 and 1 below the middle channel, 2 and 3 above it
place [dict get $slices 0] $staging_west $lower_top R0
place [dict get $slices 1] $staging_east $lower_top R0
place [dict get $slices 2] $staging_west $upper_top MX
place [dict get $slices 3] $staging_east $upper_top MX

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
