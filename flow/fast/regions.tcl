# Lane regions beside the dictionaries' read edges

set block [ord::get_db_block]
set density $::env(LANE_REGION_DENSITY)
set side 25.0
# West edge kept for the state input registers and the qualifier
set west_reserve 90.0
set fanout_limit 40

source [file join [file dirname [info script]] rows.tcl]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Unit of every named cell
set unit [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
    dict set unit $inst $lane
  } elseif {[regexp {^(u_[a-z_]+)} $name -> module]} {
    dict set unit $inst $module
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    lappend unnamed $inst
  } else {
    dict set unit $inst top
  }
}

# Synthesis leaves most gates without a module name, so each takes the unit
# that holds most of its neighbours on small nets, round by round. Flat
# synthesis shares some gates between lanes, and a gate whose neighbours
# split with no unit at 70% or more is marked shared and joins no lane.
set neighbours [dict create]
foreach inst $unnamed {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set others [$net getITerms]
    if {[llength $others] > $fanout_limit} {
      continue
    }
    foreach other $others {
      set peer [$other getInst]
      if {$peer ne $inst} {
        lappend list $peer
      }
    }
  }
  dict set neighbours $inst $list
}

for {set round 0} {$round < 30} {incr round} {
  set found {}
  set open {}
  foreach inst $unnamed {
    set votes [dict create]
    set total 0
    foreach peer [dict get $neighbours $inst] {
      if {[dict exists $unit $peer] && [dict get $unit $peer] ne "shared"} {
        dict incr votes [dict get $unit $peer]
        incr total
      }
    }
    if {[dict size $votes] == 0} {
      lappend open $inst
      continue
    }
    set best ""
    set most 0
    dict for {name count} $votes {
      if {$count > $most} {
        set best $name
        set most $count
      }
    }
    if {$most < 0.7 * $total} {
      set best shared
    }
    lappend found $inst $best
  }
  foreach {inst name} $found {
    dict set unit $inst $name
  }
  set unnamed $open
  if {[llength $found] == 0} {
    break
  }
}
utl::info FLW 960 "Cells by connectivity: [llength $unnamed] left without a unit after $round rounds."

# Members and their area, lane by lane
set members [dict create]
set member_area [dict create]
dict for {inst name} $unit {
  if {![string is integer -strict $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  set master [$inst getMaster]
  dict lappend members $name $inst
  if {![dict exists $member_area $name]} {
    dict set member_area $name 0.0
  }
  dict set member_area $name [expr {[dict get $member_area $name] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Macros and their boxes
set macros {}
set dictionaries [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    dict set dictionaries $lane $inst
  }
}
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# Box less an obstacle, as up to four boxes
proc subtract {box obstacle} {
  if {![overlap $box $obstacle]} {
    return [list $box]
  }
  lassign $box x0 y0 x1 y1
  lassign $obstacle ox0 oy0 ox1 oy1
  set pieces {}
  if {$oy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $oy0] }
  if {$oy1 < $y1} { lappend pieces [list $x0 $oy1 $x1 $y1] }
  set my0 [expr {max($y0, $oy0)}]
  set my1 [expr {min($y1, $oy1)}]
  if {$ox0 > $x0} { lappend pieces [list $x0 $my0 $ox0 $my1] }
  if {$ox1 < $x1} { lappend pieces [list $ox1 $my0 $x1 $my1] }
  return $pieces
}

proc area {boxes} {
  set total 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $total
}

# Nearest macro edge on one side of a box, over the box's height
proc free_width {box direction macros own limit} {
  lassign $box x0 y0 x1 y1
  set width [expr {$direction eq "east" ? $limit - $x1 : $x0 - $limit}]
  set neighbour ""
  foreach inst $macros {
    if {$inst eq $own} {
      continue
    }
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    if {$my0 >= $y1 - 1e-6 || $my1 <= $y0 + 1e-6} {
      continue
    }
    set gap [expr {$direction eq "east" ? $mx0 - $x1 : $x0 - $mx1}]
    if {$gap >= 0 && $gap < $width} {
      set width $gap
      set neighbour $inst
    }
  }
  return [list $width $neighbour]
}

# Obstacles: every macro, widened by the side clearance except for the
# lane's own dictionary, the west reserve, and regions made before
set reserve [list $core_x0 $core_y0 [expr {$core_x0 + $west_reserve}] $core_y1]
set taken [list $reserve]

set pitch_x [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set pitch_y [um [[[lindex [$block getRows] 0] getSite] getHeight]]
proc snap {box} {
  upvar pitch_x pitch_x pitch_y pitch_y core_x0 core_x0 core_y0 core_y0
  lassign $box x0 y0 x1 y1
  return [list [expr {$core_x0 + ceil(($x0 - $core_x0) / $pitch_x - 1e-6) * $pitch_x}] \
    [expr {$core_y0 + ceil(($y0 - $core_y0) / $pitch_y - 1e-6) * $pitch_y}] \
    [expr {$core_x0 + floor(($x1 - $core_x0) / $pitch_x + 1e-6) * $pitch_x}] \
    [expr {$core_y0 + floor(($y1 - $core_y0) / $pitch_y + 1e-6) * $pitch_y}]]
}

# Read data registers on their SRAM's read pins
# The read data arrives after the falling edge and has half a cycle to its
# register, but the placer left some registers 220 um from their pins, and
# one region along all 32 pins still let bit 0 sit at bit 31's end. So every
# four bits get a region of their own over their four pins, at least 30 um
# wide and six rows deep, and the lane's region is cut around them.
set read_rows 6
set read_bits 4
set read_width 30.0
set read_registers [dict create]
dict for {inst name} $unit {
  if {[string is integer -strict $name] && \
    [regexp {\.u_dictionary\.stored_word\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    dict set read_registers $name $bit $inst
  }
}
dict for {lane sram} $dictionaries {
  if {![dict exists $read_registers $lane]} {
    utl::warn FLW 963 "Lane $lane has no read data registers to place at its SRAM."
    continue
  }
  set registers [dict get $read_registers $lane]
  set pins [dict create]
  foreach iterm [$sram getITerms] {
    if {[regexp {^dout1\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      dict set pins $bit [box_um [$iterm getBBox]]
    }
  }
  for {set first 0} {$first < [dict size $pins]} {incr first $read_bits} {
    set bits {}
    set low ""
    set high ""
    for {set bit $first} {$bit < $first + $read_bits && [dict exists $pins $bit]} {incr bit} {
      lassign [dict get $pins $bit] px0 py0 px1 py1
      set low [expr {$low eq "" ? $px0 : min($low, $px0)}]
      set high [expr {$high eq "" ? $px1 : max($high, $px1)}]
      set edge $py1
      lappend bits $bit
    }
    set middle [expr {($low + $high) / 2}]
    set half [expr {max($read_width, $high - $low) / 2}]
    set box [snap [list [expr {$middle - $half}] $edge [expr {$middle + $half}] \
      [expr {$edge + ($read_rows + 1) * $pitch_y}]]]
    lappend taken $box
    set name "lane_${lane}_read_[expr {$first / $read_bits}]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $region [ord::microns_to_dbu $bx0] [ord::microns_to_dbu $by0] \
      [ord::microns_to_dbu $bx1] [ord::microns_to_dbu $by1]
    set group [odb::dbGroup_create $region $name]
    foreach bit $bits {
      if {[dict exists $registers $bit]} {
        set inst [dict get $registers $bit]
        $group addInst $inst
        dict set unit $inst read
      }
    }
  }
  dict set members $lane [lmap inst [dict get $members $lane] {
    if {[dict get $unit $inst] eq "read"} continue
    set inst
  }]
}

set is_dictionary [dict create]
dict for {lane inst} $dictionaries {
  dict set is_dictionary $inst 1
}

foreach lane [lsort -integer [dict keys $dictionaries]] {
  set sram [dict get $dictionaries $lane]
  set own [box_um [$sram getBBox]]
  lassign $own x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set target [expr {[dict get $member_area $lane] / $density}]

  # Band above the read edge, up to the next macro or the core edge
  set above $core_y1
  set below $core_y0
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    if {$mx0 < $x1 && $mx1 > $x0} {
      if {$my0 >= $y1 - 1e-6} {
        set above [expr {min($above, $my0)}]
      } elseif {$my1 <= $y0 + 1e-6} {
        set below [expr {max($below, $my1)}]
      }
    }
  }
  set band [expr {$above - $y1}]

  # A band that holds the lane alone, else the band with a strip beside the
  # dictionary on the side of the wider free field
  set boxes [list [list $x0 $y1 $x1 $above]]
  if {$width * $band < $target} {
    lassign [free_width $own east $macros $sram $core_x1] east_width east_neighbour
    lassign [free_width $own west $macros $sram $core_x0] west_width west_neighbour
    if {$east_width >= $west_width} {
      set direction east
      set free $east_width
      set neighbour $east_neighbour
    } else {
      set direction west
      set free $west_width
      set neighbour $west_neighbour
    }
    if {$neighbour ne "" && [dict exists $is_dictionary $neighbour]} {
      set limit [expr {$free / 2}]
    } else {
      set limit [expr {$free - $side}]
    }
    set strip [expr {min($limit, ($target - $width * $band) / ($band + $height))}]
    if {$direction eq "east"} {
      set boxes [list [list $x0 $y1 [expr {$x1 + $strip}] $above] [list $x1 $y0 [expr {$x1 + $strip}] $y1]]
    } else {
      set boxes [list [list [expr {$x0 - $strip}] $y1 $x1 $above] [list [expr {$x0 - $strip}] $y0 $x0 $y1]]
    }
  }

  # Clear of other macros, the reserve and other lanes
  foreach inst $macros {
    if {$inst eq $sram} {
      continue
    }
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    set obstacle [list [expr {$mx0 - $side}] $my0 [expr {$mx1 + $side}] $my1]
    set pieces {}
    foreach box $boxes {
      lappend pieces {*}[subtract $box $obstacle]
    }
    set boxes $pieces
  }
  foreach obstacle $taken {
    set pieces {}
    foreach box $boxes {
      lappend pieces {*}[subtract $box $obstacle]
    }
    set boxes $pieces
  }

  # A lane still short of room takes its write side too, where no other
  # lane reads
  if {[area $boxes] < 0.9 * $target && $below == $core_y0} {
    lappend boxes [list $x0 $core_y0 $x1 $y0]
  }

  set kept {}
  foreach box $boxes {
    set box [snap $box]
    lassign $box bx0 by0 bx1 by1
    if {$bx1 - $bx0 >= 10.0 && $by1 - $by0 >= 2 * $pitch_y} {
      lappend kept $box
    }
  }
  lappend taken {*}$kept

  # The side gap left between a region and another unit's macro is too
  # narrow for the cells that the placer would put there, and the legalizer
  # moved them 700 um, so it takes none. Its rows are cut as well, so that
  # no tap lands under the blockage.
  foreach box $kept {
    lassign $box bx0 by0 bx1 by1
    foreach inst $macros {
      if {$inst eq $sram} {
        continue
      }
      lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
      set low [expr {max($by0, $my0)}]
      set high [expr {min($by1, $my1)}]
      if {$high <= $low} {
        continue
      }
      foreach {from to} [list $bx1 $mx0 $mx1 $bx0] {
        if {$to > $from && $to - $from <= $side + 1.0} {
          odb::dbBlockage_create $block [ord::microns_to_dbu $from] [ord::microns_to_dbu $low] \
            [ord::microns_to_dbu $to] [ord::microns_to_dbu $high]
          cut_rows $block [ord::microns_to_dbu $from] [ord::microns_to_dbu $low] \
            [ord::microns_to_dbu $to] [ord::microns_to_dbu $high]
        }
      }
    }
  }

  set name "lane_$lane"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $::env(LANE_REGION_TYPE)
  foreach box $kept {
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $region [ord::microns_to_dbu $bx0] [ord::microns_to_dbu $by0] \
      [ord::microns_to_dbu $bx1] [ord::microns_to_dbu $by1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $lane] {
    $group addInst $inst
  }
  utl::info FLW 961 [format "%s: %d cells of %.0f um2 in %d boxes of %.0f um2 (%.0f%%)." $name \
    [llength [dict get $members $lane]] [dict get $member_area $lane] [llength $kept] [area $kept] \
    [expr {100.0 * [dict get $member_area $lane] / [area $kept]}]]
}
