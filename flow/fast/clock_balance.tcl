# Delay ahead of the early taps of the clock trunk, once the trees below them are built

# The flow sources hooks inside a procedure, and the procedures below share these
global block tree_cells routed

set block [ord::get_db_block]
set rounds 8
set tolerance 0.05

# Delay cells with their delay at the slow corner into a light load, as the
# library gives it. The figures are a first guess and follow what each
# round measures.
set delays {
  sky130_fd_sc_hd__clkbuf_2 0.26
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.43
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.57
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.85
}

set tree_cells {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_clock_gate] || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set tree_cells [get_name $cell] 1
  }
}

# Register clock pins below a net, through the tree's cells and clock gates
proc sinks_below {net} {
  global tree_cells
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $tree_cells [[$inst getMaster] getName]]} {
      set output [output_of $inst]
      if {$output ne ""} {
        lappend found {*}[sinks_below [$output getNet]]
      }
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      lappend found $pin
    }
  }
  return $found
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Taps are the loads of the rib cells
set taps {}
foreach inst [$block getInsts] {
  if {![string match clock_rib_* [$inst getName]]} {
    continue
  }
  set rib [[output_of $inst] getNet]
  foreach iterm [$rib getITerms] {
    set load [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && ![string match clock_rib_* [$load getName]]} {
      dict set taps [$load getName] [list $iterm [sinks_below [[output_of $load] getNet]]]
    }
  }
}
if {![dict size $taps]} {
  utl::error FLW 991 "No clock trunk taps found."
}

# After global routing the rounds time the routes, and each round's cells
# are routed incrementally
set routed [expr {[llength [$rib getGuides]] > 0}]

# Fences and SRAM leaves, before global routing only
if {!$routed} {
  # Tree cells that drive only members of one fence's group stand at the
  # middle of their loads and join that group, leaves first, because the tree
  # builder leaves them outside the fence and legalizing would keep them
  # there.
  set joined 0
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"
          || ![dict exists $tree_cells [[$inst getMaster] getName]]} {
        continue
      }
      set output [output_of $inst]
      if {$output eq "" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set groups {}
      set points {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          set group [[$iterm getInst] getGroup]
          dict set groups [expr {$group eq "NULL" ? "" : $group}] 1
          lappend points [lrange [$iterm getAvgXY] 1 2]
        }
      }
      set group [lindex [dict keys $groups] 0]
      if {[dict size $groups] != 1 || $group eq "" || [[$group getRegion] getRegionType] ne "EXCLUSIVE"} {
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      $inst setLocation $x $y
      $group addInst $inst
      incr joined
      set moved 1
    }
  }
  if {$joined} {
    detailed_placement
    utl::info FLW 994 "$joined tree cells joined the fences of their registers."
  }

  # The tree builder gives each SRAM clock pin a leaf of its own, often a
  # weak one (inv_1, buf_2, clkinvlp_4), and the routed wire to the pin at
  # the macro's corner then passed the slew aim at the typical corner by up
  # to 45 ps. Such leaves become clock cells of size 8.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      foreach driver [$net getITerms] {
        set leaf [$driver getInst]
        if {[$driver getIoType] ne "OUTPUT" || [$leaf getPlacementStatus] ne "PLACED"
            || [regexp {__clk(inv|buf)_(8|16)$} [[$leaf getMaster] getName]]} {
          continue
        }
        set inverting [get_property [lindex [get_lib_cells */[[$leaf getMaster] getName]] 0] is_inverter]
        replace_cell $leaf [expr {$inverting ? "sky130_fd_sc_hd__clkinv_8" : "sky130_fd_sc_hd__clkbuf_8"}]
      }
    }
  }
}

# Middle of the latest and earliest arrival at a tap's registers. The
# earlier edge at a pin is the clock's rising edge, also where the tree
# inverts it for registers of the falling edge.
proc middle {pins} {
  set times [lmap pin $pins {expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}}]
  return [expr {([tcl::mathfunc::max {*}$times] + [tcl::mathfunc::min {*}$times]) / 2.0}]
}

proc estimate {} {
  global routed
  estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]
}

set added {}
set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_delay_*]]
for {set round 1} {$round <= $rounds} {incr round} {
  estimate
  if {$routed} {
    global_route -start_incremental
  }
  set arrivals {}
  dict for {name tap} $taps {
    dict set arrivals $name [middle [lindex $tap 1]]
  }

  # Measured delay of the cells of the last round
  foreach {cell name before} $added {
    set measured [expr {[dict get $arrivals $name] - $before}]
    dict set delays $cell [expr {([dict get $delays $cell] + $measured) / 2.0}]
  }
  set added {}

  # The taps wait for the latest of the first round, which no cell may pass
  # by more than the tolerance
  if {$round == 1} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    foreach {name arrival} [lsort -stride 2 -index 1 -real -decreasing $arrivals] {
      lassign [dict get $taps $name] pin registers
      set trunk [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
      utl::info FLW 993 [format "Tap %s: %d registers at %.3f ns, %.3f ns from the trunk." $name [llength $registers] \
        $arrival $trunk]
    }
  }
  dict for {name tap} $taps {
    set short [expr {$latest - [dict get $arrivals $name]}]
    if {$short <= $tolerance} {
      continue
    }
    set best ""
    dict for {cell delay} $delays {
      set left [expr {abs($short - $delay)}]
      if {$delay <= $short + $tolerance && ($best eq "" || $left < [lindex $best 1])} {
        set best [list $cell $left]
      }
    }
    if {$best eq "" || [lindex $best 1] >= $short} {
      continue
    }
    set cell [lindex $best 0]

    # The new cell takes over the tap's pin and drives it from beside it
    set pin [lindex $tap 0]
    set net [$pin getNet]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master clock_delay_[incr count]]
    set driven [odb::dbNet_create $block clock_delay_${count}_net]
    $driven setSigType CLOCK
    set tap_inst [$pin getInst]
    set kept [list [$net isDoNotTouch] [$tap_inst isDoNotTouch]]
    $net setDoNotTouch 0
    $tap_inst setDoNotTouch 0
    $pin disconnect
    $pin connect $driven
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm connect $net
        dict set taps $name [list $iterm [lindex $tap 1]]
      } else {
        $iterm connect $driven
      }
    }
    $net setDoNotTouch [lindex $kept 0]
    $tap_inst setDoNotTouch [lindex $kept 1]
    lassign [$tap_inst getLocation] x y
    $inst setLocation $x $y
    if {[$tap_inst getGroup] ne "NULL"} {
      [$tap_inst getGroup] addInst $inst
    }
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    $driven setDoNotTouch 1
    lappend added $cell $name [dict get $arrivals $name]
  }
  utl::info FLW 992 [format "Clock balance round %d: taps %.3f to %.3f ns, %d delay cells added." $round \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
    [expr {[llength $added] / 3}]]
  if {$routed} {
    detailed_placement
    global_route -end_incremental
  }
  if {![llength $added]} {
    break
  }
}
if {!$routed} {
  detailed_placement
}
estimate
