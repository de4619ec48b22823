# Keep-out cleared before the final database is written

# Density fill ignores the keep-out's obstructions and fills it like any
# open area. Every fill shape that reaches into the square is taken out here,
# because the monitor below it must see no metal on any layer.
set block [ord::get_db_block]
set die [$block getDieArea]
set size [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set keepout_x [expr {[$die xMax] - $size}]
set keepout_y [expr {[$die yMax] - $size}]

set removed 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
utl::info FLW 941 "Removed $removed fill shapes from the keep-out."
