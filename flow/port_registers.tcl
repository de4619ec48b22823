# State input registers beside their pins

# The placer pulls each input register towards the lanes it feeds, up to
# 1.5 mm from its pin, so that the input nets run along the west strip and
# the port budget is spent on wire. Each mouth of the west channels gets a
# region that holds the registers of the pins placed there. Other cells may
# enter it, so that hold buffers find room beside the registers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set depth [ord::microns_to_dbu 12.0]
set density 0.5
if {[info exists ::env(PORT_REGISTER_DENSITY)]} {
  set density $::env(PORT_REGISTER_DENSITY)
}

set registers {}
foreach bterm [$block getBTerms] {
  if {![string match st_* [$bterm getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [regexp {__s?df} [[$inst getMaster] getName]]} {
      lappend registers [list $inst $y]
    }
  }
}

# One group for each run of pins without a gap of 30 um
set groups [dict create]
set key 0
set last ""
foreach register [lsort -integer -index 1 $registers] {
  if {$last ne "" && [lindex $register 1] - $last > [ord::microns_to_dbu 30.0]} {
    incr key
  }
  dict lappend groups $key $register
  set last [lindex $register 1]
}

foreach key [dict keys $groups] {
  set members [dict get $groups $key]
  set ys [lmap member $members {lindex $member 1}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set area 0
  foreach member $members {
    set master [[lindex $member 0] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set height [expr {max($top - $bottom, [ord::microns_to_dbu 20.0])}]
  set width [expr {int($area / $density / $height)}]
  # A run of a few pins still gets room for its registers' hold buffers
  set width [expr {max($width, [ord::microns_to_dbu 30.0])}]
  set x0 [expr {[$core xMin] + $depth}]
  set y0 [expr {($top + $bottom) / 2 - $height / 2}]
  set name "st_registers_$key"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    $group addInst [lindex $member 0]
  }
  utl::info FLW 944 [format "%s: %d registers in %.1f x %.1f um at (%.1f, %.1f)." $name [llength $members] \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
}
