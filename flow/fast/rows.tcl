# Rows split around a box, as whole sites
proc cut_rows {block x0 y0 x1 y1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set end_x [$box xMax]
    odb::dbRow_destroy $row
    set left [expr {($x0 - $origin_x) / $spacing}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $left $spacing
    }
    set start [expr {$origin_x + (($x1 - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    set right [expr {($end_x - $start) / $spacing}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $start $origin_y $orient $direction $right $spacing
    }
  }
}
