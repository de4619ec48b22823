# Keep-out, rows and scan flops on the initialized floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Keep-out square at the north-east corner of the die
set size [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set keepout_x [expr {[$die xMax] - $size}]
set keepout_y [expr {[$die yMax] - $size}]

odb::dbBlockage_create $block $keepout_x $keepout_y [$die xMax] [$die yMax]

# The monitor below takes no wires either, so every routing and cut layer is blocked
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $keepout_x $keepout_y [$die xMax] [$die yMax]
  }
}

# Rows stop 1.5 um short of the keep-out. Cells that touched its edge left
# met1 spacing errors against the obstruction that the router could not clear.
set row_end [expr {$keepout_x - [ord::microns_to_dbu 1.5]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {($row_end - $origin_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient $direction $sites $spacing
  }
}

source [file join [file dirname [info script]] scan_swap.tcl]
