# Lane cells and lane regions

set block [ord::get_db_block]
set regions {}
foreach region [$block getRegions] {
  if {[regexp {^lane_[0-9]+$} [$region getName]]} {
    lappend regions [lindex [$region getGroups] 0] [$region getBoundaries]
  }
}

proc inside {box boundaries} {
  foreach boundary $boundaries {
    if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && \
      [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
      return 1
    }
  }
  return 0
}

# The placer holds a lane's cells to the outline of its region, which for an
# L-shaped region includes the SRAM in its corner. A lane cell left outside
# the region's boxes moves to the nearest place inside them, so that repair
# and legalization see where it will stand. Repair puts some of its new
# buffers into a lane's group wherever they stand, up to 800 um away on a
# net that leaves the lane, so such a buffer outside the region leaves the
# group instead.
set moved 0
set released 0
foreach {group boundaries} $regions {
  foreach inst [$group getInsts] {
    if {[$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[inside $box $boundaries]} {
      continue
    }
    if {![regexp {^(g_lane|_[0-9]+_$)} [$inst getName]]} {
      $group removeInst $inst
      incr released
      continue
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set best ""
    foreach boundary $boundaries {
      set x [expr {min(max([$box xMin], [$boundary xMin]), [$boundary xMax] - $width)}]
      set y [expr {min(max([$box yMin], [$boundary yMin]), [$boundary yMax] - $height)}]
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    lassign $best distance x y
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]
    incr moved
  }
}

# The legalizer keeps every cell that belongs to no group out of the
# regions, although repair puts buffers there freely, and it moved such
# cells up to 930 um. Before legalization each ungrouped cell that stands in
# a lane region therefore joins that lane's group.
set joined 0
if {$join_lanes} {
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {group boundaries} $regions {
      foreach boundary $boundaries {
        if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
}
utl::info FLW 962 "Lane cells: $moved moved into their regions, $released repair cells outside left them, $joined others in them joined."
