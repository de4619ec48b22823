# Partial blockage over the gap east of the west dictionary columns

# Every wire from the west pins to the east part of the block crosses the
# gap between the west columns and the macros east of them. The placer
# filled it with window logic, and the router left most of its shorts there
# (968 of 1,362 in 200 um round its middle). The gap keeps a lower density.
set block [ord::get_db_block]
set core [$block getCoreArea]
set density $::env(JUNCTION_DENSITY)

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

# West columns: the macros that stand within 100 um of the core's west edge,
# and those in line with them
set west_edge [expr {[$core xMin] + [ord::microns_to_dbu 100.0]}]
set first_column [lmap box $macros {
  if {[$box xMin] < $west_edge} { set box } else { continue }
}]
set first_east [tcl::mathfunc::max {*}[lmap box $first_column {$box xMax}]]
set second_column [lmap box $macros {
  if {[$box xMin] > $first_east && [$box xMin] < $first_east + [ord::microns_to_dbu 100.0]} { set box } else { continue }
}]
set west_block_east [tcl::mathfunc::max {*}[lmap box $second_column {$box xMax}]]
set east_block_west [tcl::mathfunc::min {*}[lmap box $macros {
  if {[$box xMin] > $west_block_east} { $box xMin } else { continue }
}]]

set blockage [odb::dbBlockage_create $block $west_block_east [$core yMin] $east_block_west [$core yMax]]
$blockage setSoft
$blockage setMaxDensity $density
utl::info FLW 970 [format "Gap from x %.1f to %.1f um held to %s%% density." \
  [ord::dbu_to_microns $west_block_east] [ord::dbu_to_microns $east_block_west] $density]

# Boxes kept free of cells where the west columns' middle channel turns into
# the gap (JUNCTION_MOUTH, corners in um, four numbers a box)
if {[info exists ::env(JUNCTION_MOUTH)]} {
  foreach {x0 y0 x1 y1} $::env(JUNCTION_MOUTH) {
    set mouth [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    # Soft, since the tap cells that come after it stand in every row
    $mouth setSoft
    utl::info FLW 971 "No cells from ($x0, $y0) to ($x1, $y1) um."
  }
}
