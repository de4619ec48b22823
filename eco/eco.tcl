# Production ECO on the routed base database: hold and transition repair

# Each step reads the database that the step before it wrote, so that a
# change reruns from the step that it touches:
#   repair  timing repair on sign-off's parasitics, legalization, wire removal
#           and incremental global routing (round 1); in round 2 only the
#           nets that sign-off's timer still finds over the limit once routed
#   route   detailed routing of the touched nets and antenna repair
#   spot    round 4: the nets that the rounds leave because their pins span a
#           crowded spot get a buffer half way along their own route
#   held    the router's copy, in which every net but the changed ones and
#           their neighbours is special wiring that the router keeps
#   import  the spliced DEF as the database again, with the router's rule
#           check against the count before the spot step
#   finish  fillers, metal fill, the keep-out and the final views
set step $::env(ECO_STEP)
set results $::env(ECO_RESULTS)
set_thread_count $::env(ECO_THREADS)

proc note {text} {
  puts "ECO: $text"
  set log [open $::env(ECO_RESULTS)/eco_figures.log a]
  puts $log $text
  close $log
}

# Timing views: three corners, the SRAMs with their typical view at each
proc load_timing {database} {
  define_corners {*}$::env(ECO_CORNERS)
  foreach corner $::env(ECO_CORNERS) {
    foreach lib [concat $::env(ECO_LIB_$corner) $::env(ECO_SRAM_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database

  # scan_en stays free as in the base flow, so that shift paths get hold repair
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

  # Routing layers, layer adjustments and padding as the base flow has them
  set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
  source $::env(ECO_GLOBAL_ROUTE_SETTINGS)
}

proc read_signoff_parasitics {} {
  foreach corner $::env(ECO_CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
}

proc timing_summary {title} {
  note "$title"
  foreach corner $::env(ECO_CORNERS) {
    foreach side {max min} {
      set slack ""
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        set path_slack [get_property $path slack]
        if {$slack eq "" || $path_slack < $slack} {
          set slack $path_slack
        }
      }
      if {$slack ne ""} {
        set slack [format %.3f $slack]
      }
      note [format "  %-14s %-5s worst slack %s ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  set worst 0.0
  set over 0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      continue
    }
    if {$slew > $::env(ECO_MAX_TRANSITION)} {
      incr over
    }
    set worst [expr {max($worst, $slew)}]
  }
  note [format "  worst transition %.3f ns, %d pins over %.1f ns" $worst $over $::env(ECO_MAX_TRANSITION)]
}

# The state of every instance and net, kept to find what the ECO changed
proc snapshot {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} {
      continue
    }
    dict set state inst [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $state
}

proc write_snapshot {state file} {
  set out [open $file w]
  puts $out $state
  close $out
}

# The drive variants of each cell function, as {drive master} pairs
proc cell_variants {} {
  set variants [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {__(probe|lpflow)} $name] || ![regexp {^(.*)_([0-9]+)$} $name -> family drive]} {
        continue
      }
      if {[get_lib_cells -quiet */$name] eq ""} {
        continue
      }
      dict lappend variants $family [list $drive $master]
    }
  }
  return $variants
}

# One net over the transition limit in sign-off's timer. A driver that may
# change gets a variant of twice its drive (or the strongest there is),
# which keeps the net's route. A frozen driver, a port or a driver at its
# strongest gets a buffer half way to the loads instead.
proc find_net {block name} {
  # The timer prints names plainly, and the database keeps their brackets
  # escaped where they are not a bus index
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL" && [regexp {^(.*)(\[[0-9]+\])$} $name -> stem index]} {
    set net [$block findNet "[string map {[ \\[ ] \\]} $stem]$index"]
  }
  return $net
}

proc fix_transition {block variants name slew} {
  set net [find_net $block $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    note "  left $name ([format %.3f $slew] ns): no signal net of that name may change"
    return
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  set places [lmap iterm $loads { lrange [$iterm getAvgXY] 1 2 }]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend places [lrange [$bterm getFirstPinLocation] 1 2]
    }
  }
  if {![llength $places]} {
    return
  }

  # The incremental route does not close in the most crowded spots of the
  # base, so a net whose pins span one of them is left as it is
  set pins $places
  if {$driver ne ""} {
    lappend pins [lrange [$driver getAvgXY] 1 2]
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set net_x0 [tcl::mathfunc::min {*}$xs]
  set net_x1 [tcl::mathfunc::max {*}$xs]
  set net_y0 [tcl::mathfunc::min {*}$ys]
  set net_y1 [tcl::mathfunc::max {*}$ys]
  foreach {x0 y0 x1 y1} $::env(ECO_CROWDED_SPOTS) {
    if {$net_x1 >= [ord::microns_to_dbu $x0] && $net_x0 <= [ord::microns_to_dbu $x1] &&
        $net_y1 >= [ord::microns_to_dbu $y0] && $net_y0 <= [ord::microns_to_dbu $y1]} {
      note [format "  left %s (%.3f ns): its pins span a crowded spot" $name $slew]
      return
    }
  }

  if {$driver ne "" && ![[$driver getInst] isDoNotTouch]} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive] && [dict exists $variants $family]} {
      set choice ""
      foreach variant [lsort -integer -index 0 [dict get $variants $family]] {
        lassign $variant strength stronger
        if {$strength > $drive} {
          set choice $stronger
          if {$strength >= 2 * $drive} {
            break
          }
        }
      }
      if {$choice ne ""} {
        $inst swapMaster $choice
        note [format "  sized %s %s to %s for %s (%.3f ns)" [$inst getName] [$master getName] [$choice getName] $name $slew]
        return
      }
    }
  }

  if {$driver ne ""} {
    lassign [$driver getAvgXY] found driver_x driver_y
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found driver_x driver_y
  }
  set x 0.0
  set y 0.0
  foreach place $places {
    lassign $place load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set x [expr {int(($driver_x + $x / [llength $places]) / 2.0)}]
  set y [expr {int(($driver_y + $y / [llength $places]) / 2.0)}]
  # A frozen register keeps its cell and place, but the buffer may take over
  # its pin's net, so dont_touch is lifted for this edit only
  set frozen {}
  foreach iterm [concat $driver $loads] {
    if {$iterm ne "" && [[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 0
      lappend frozen [$iterm getInst]
    }
  }
  insert_buffer -net $name -buffer_cell $::env(ECO_SLEW_BUFFER) \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_slew
  foreach inst $frozen {
    $inst setDoNotTouch 1
  }
  note [format "  buffered %s half way to its loads (%.3f ns)" $name $slew]
}

# Detours on failing setup paths. A run of buffers and inverters, each
# driving only the next, that carries a signal far out of its way and back
# (more than ECO_DETOUR_RATIO times the distance from the run's driver to the
# loads of its last stage, and over 500 um more) is laid out again with its
# cells spread evenly along the straight line between those two points.
# Cells keep their masters and connections; only their places change.
proc single_stage {inst} {
  if {[$inst isDoNotTouch] || ![regexp {__(buf|inv|clkbuf|clkinv|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
    return 0
  }
  return 1
}

proc stage_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [$wire getLength]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc straighten_detours {block ratio} {
  set done [dict create]
  set runs 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    # The instances along the path, in order
    set insts {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [lindex $insts end] ne $inst} {
        lappend insts $inst
      }
    }
    # Runs of single stages, each but the last driving only the next
    set run {}
    foreach inst [concat $insts [list NULL]] {
      if {$inst ne "NULL" && [single_stage $inst] && ![dict exists $done [$inst getName]]} {
        if {[llength $run]} {
          set previous [stage_output [lindex $run end]]
          if {$previous eq "NULL" || [llength [$previous getITerms]] != 2} {
            set run {}
          }
        }
        lappend run $inst
        continue
      }
      if {[llength $run] >= 2} {
        set first [lindex $run 0]
        set last [lindex $run end]
        # The run's driver, and the loads of its last stage
        set start ""
        foreach iterm [$first getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
              if {[$other isOutputSignal]} {
                set start [lrange [$other getAvgXY] 1 2]
              }
            }
          }
        }
        set out [stage_output $last]
        set xs {}
        set ys {}
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
          }
        }
        if {$start ne "" && [llength $xs]} {
          lassign $start x0 y0
          set x1 [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
          set y1 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
          set direct [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
          set length [net_length [stage_output $first]]
          foreach inst [lrange $run 1 end] {
            set length [expr {$length + [net_length [stage_output $inst]]}]
          }
          if {$length > $ratio * $direct && $length - $direct > [ord::microns_to_dbu 500.0]} {
            set count [llength $run]
            set index 0
            set spots {}
            foreach inst $run {
              incr index
              set x [expr {int($x0 + ($x1 - $x0) * $index / double($count + 1))}]
              set y [expr {int($y0 + ($y1 - $y0) * $index / double($count + 1))}]
              # A buffer that the repairs added beside a state input register
              # belongs to that register's region, which would hold it there
              set group [$inst getGroup]
              if {$group ne "NULL"} {
                $group removeInst $inst
                note [format "  %s leaves the region of %s" [$inst getName] [$group getName]]
              }
              $inst setPlacementStatus PLACED
              $inst setLocation $x $y
              lappend spots $x $y
              dict set done [$inst getName] 1
            }
            # Every other cell stays locked, and with the rows there full the
            # legalizer would carry a moved cell back to wherever room is
            # (2.3 mm on this layout), so the unfrozen cells within
            # ECO_DETOUR_ROOM um of each new place may move aside for it
            set room [ord::microns_to_dbu $::env(ECO_DETOUR_ROOM)]
            set freed 0
            foreach other [$block getInsts] {
              if {[$other getPlacementStatus] ne "LOCKED" || [$other isDoNotTouch] || [[$other getMaster] getType] ne "CORE"} {
                continue
              }
              lassign [$other getLocation] ox oy
              foreach {x y} $spots {
                if {abs($ox - $x) <= $room && abs($oy - $y) <= $room} {
                  $other setPlacementStatus PLACED
                  incr freed
                  break
                }
              }
            }
            note [format "  %d cells within %s um of the new places may move aside" $freed $::env(ECO_DETOUR_ROOM)]

            # On the routed layout the legalizer finds no room for some
            # places within 12 rows and puts the cell back where it was, so
            # each cell that lands far from its place tries places further
            # along the line or a row or two off it
            set offsets {{0 0} {60 0} {-60 0} {120 0} {-120 0} {0 -20} {0 20} {180 0} {-180 0} {240 0} {-240 0}}
            set targets {}
            foreach inst $run {x y} $spots {
              lappend targets $inst $x $y 0
            }
            for {set attempt 0} {$attempt < [llength $offsets]} {incr attempt} {
              detailed_placement
              set again {}
              foreach {inst x y tried} $targets {
                lassign [$inst getLocation] lx ly
                if {abs($lx - $x) + abs($ly - $y) > [ord::microns_to_dbu 50.0]} {
                  incr tried
                  if {$tried < [llength $offsets]} {
                    lassign [lindex $offsets $tried] dx dy
                    $inst setLocation [expr {$x + [ord::microns_to_dbu $dx]}] [expr {$y + [ord::microns_to_dbu $dy]}]
                    lappend again $inst
                  }
                }
                lappend next $inst $x $y $tried
              }
              set targets $next
              set next {}
              if {![llength $again]} {
                break
              }
            }
            foreach {inst x y tried} $targets {
              lassign [$inst getLocation] lx ly
              note [format "    %s at (%.1f, %.1f), %.0f um from its place on the line" [$inst getName] \
                [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly] [ord::dbu_to_microns [expr {abs($lx - $x) + abs($ly - $y)}]]]
            }
            incr runs
            note [format "  straightened %d stages from %s to %s: %.0f um of wire for %.0f um apart" $count \
              [$first getName] [$last getName] [ord::dbu_to_microns $length] [ord::dbu_to_microns $direct]]
          }
        }
      }
      set run {}
    }
  }
  note "Detours: $runs runs of buffers laid straight"
}

# Frozen: every register, and the clock tree's nets and cells
proc freeze {block} {
  set_dont_touch [all_registers -cells]
  set tree_cells 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        incr tree_cells
      }
    }
  }
  note "Frozen: [llength [all_registers -cells]] registers and macros, $tree_cells clock tree drivers"
}

if {$step eq "repair"} {
  set round $::env(ECO_ROUND)
  if {$round == 1} {
    file delete $results/eco_figures.log
  }
  note "Round $round"
  load_timing $::env(ECO_INPUT)
  set block [ord::get_db_block]
  if {$round == 1} {
    read_signoff_parasitics
    timing_summary "Base, production constraints, sign-off parasitics"
  }
  freeze $block

  set start [snapshot $block]
  write_snapshot $start $results/round_${round}_start.tcl

  # Every placed cell is locked while the repairs run, so that no edit pushes
  # a neighbour aside. Only new and resized cells are legalized afterwards.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Fillers and metal fill go, and come back once routing is done
  remove_fillers
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }

  global_route -start_incremental

  # Transition, on sign-off's own list
  set variants [cell_variants]
  set listed 0
  set in [open $::env(ECO_SLEW_NETS)]
  foreach line [split [read $in] "\n"] {
    if {[llength $line] == 2} {
      fix_transition $block $variants {*}$line
      incr listed
    }
  }
  close $in
  note "Transition: $listed nets over the aim in sign-off's timer"

  if {$round == 1} {
    # What this timer still finds over the limit
    if {$::env(ECO_REPAIR_DESIGN)} {
      repair_design -slew_margin 0
    }

    # Port buffers
    # A scan input stitched after port buffering can meet its first flop
    # directly, which sign-off's port check does not allow.
    set buffered_ports {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set bare 0
      foreach iterm [$net getITerms] {
        if {![regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf|diode)} [[[$iterm getInst] getMaster] getName]]} {
          set bare 1
        }
      }
      if {$bare} {
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -net [$net getName] -buffer_cell $::env(ECO_PORT_BUFFER) \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_port
        lappend buffered_ports [$bterm getName]
      }
    }
    note "Port buffers added: [llength $buffered_ports] ($buffered_ports)"

    # Detours on the paths that miss setup at the slow corner
    if {$::env(ECO_DETOUR_RATIO) > 0} {
      straighten_detours $block $::env(ECO_DETOUR_RATIO)
    }

    # Setup at the slow corner, by sizing and buffering only, so that the
    # logic stays as the base has it. Where sign-off already reads setup as
    # met on the base, this session (with the SRAMs' slow derate at every
    # corner) can still read it short, so the step can be turned off.
    if {$::env(ECO_SETUP_REPAIR)} {
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal \
        {*}$::env(ECO_SETUP_ARGS)
    }

    # Hold at the typical and fast corners
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)

    timing_summary "After repair, before legalization (sign-off parasitics, estimates on new nets)"
  }
  write_db $results/round_${round}_repair.odb

  # Legalize only new and resized cells
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [[$inst getMaster] isBlock]} {
      continue
    }
    if {![dict exists $start inst $name]} {
      lappend added $name
    } elseif {[lindex [dict get $start inst $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $name
      if {![$inst isDoNotTouch]} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # The base's tie cells stand without the padding that new cells keep from
  # them, so the check runs without it
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement
  global_connect

  # What changed in this round
  set now [snapshot $block]
  set moved {}
  set removed {}
  dict for {name state} [dict get $start inst] {
    if {![dict exists $now inst $name]} {
      lappend removed $name
    } elseif {[lindex $state 0] eq [lindex [dict get $now inst $name] 0] &&
              [lrange $state 1 end] ne [lrange [dict get $now inst $name] 1 end]} {
      lappend moved $name
    }
  }
  set touched [dict create]
  foreach name [concat $added $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name pins} [dict get $now net] {
    if {![dict exists $start net $name] || [dict get $start net $name] ne $pins} {
      dict set touched $name 1
    }
  }
  note "Round $round: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
    [llength $removed] removed"
  note "  moved: [lsort $moved]"

  # Wires of the touched nets are removed, and the router takes them again
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  note "Round $round: $rerouted nets whose pins changed or moved lose their wires"
  set out [open $results/round_${round}_nets.txt w]
  puts $out [join [lsort [dict keys $touched]] "\n"]
  close $out

  global_route -end_incremental
  write_db $::env(ECO_OUTPUT)
}

# Nets and places named in the router's violation report
proc router_violations {report} {
  set nets [dict create]
  set boxes {}
  if {![file exists $report]} {
    return [list {} {}]
  }
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach source [regexp -all -inline {net:\S+} $line] {
        dict set nets [string range $source 4 end] 1
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $in
  return [list [dict keys $nets] $boxes]
}

# Detailed routing until the router leaves no violation. Each further call
# starts from the wires that the last one left. Taking the wires off the
# nets round a violation, in a wider window each time, made this base worse
# (18 shorts became over 100 in its crowded spots), so the calls are plain.
proc route_clean {block results label} {
  set report $results/3_route_drc.rpt
  for {set round 1} {$round <= 6} {incr round} {
    file delete $report
    detailed_route -output_drc $report {*}$::env(ECO_ROUTE_ARGS)
    lassign [router_violations $report] nets boxes
    note "$label, routing round $round: [llength $boxes] router violations on [llength $nets] nets"
    if {![llength $boxes]} {
      break
    }
  }
  return [llength $boxes]
}

if {$step eq "route"} {
  load_timing $::env(ECO_INPUT)
  set block [ord::get_db_block]
  set label "Round $::env(ECO_ROUND)"

  set left [route_clean $block $results $label]
  set violations [check_antennas]
  note "$label: antenna violations after detailed routing: $violations"

  # Rerouted long nets can break the antenna rules again
  set round 0
  while {$violations > 0 && $round < 3} {
    incr round
    repair_antennas -ratio_margin 30
    set left [route_clean $block $results "$label, antenna repair $round"]
    set violations [check_antennas]
    note "$label: antenna violations after repair $round: $violations"
  }
  note "$label: router violations left: $left"
  write_db $::env(ECO_OUTPUT)
  write_def [file rootname $::env(ECO_OUTPUT)].def
}

# The nets that the rounds above leave, because their pins span a crowded
# spot: one buffer each, half way along the net's own route (scripts/eco_spots.py
# plan), legalized alone. Their wires go, and the router takes them again in
# a copy where every other net is held as special wiring (step held).
if {$step eq "spot"} {
  load_timing $::env(ECO_INPUT)
  set block [ord::get_db_block]
  note "Crowded spots"
  # The router's rule check before the step, for the count after it
  set report $results/4_spot_before_drc.rpt
  file delete $report
  drt::check_drc -output_file $report
  lassign [router_violations $report] nets boxes
  note "  router rule check before the step: [llength $boxes] violations on [llength $nets] nets"
  freeze $block
  set start [snapshot $block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }

  set pins_file $results/4_spot_pins.txt
  set out [open $pins_file w]
  set in [open $::env(ECO_SLEW_NETS)]
  set listed 0
  foreach line [split [read $in] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line name slew
    set net [find_net $block $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      note "  left $name ([format %.3f $slew] ns): not a signal net between cells that may change"
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      puts $out [format "%s %s %s/%s %d %d" [$net getName] [expr {[$iterm isOutputSignal] ? "driver" : "load"}] \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y]
    }
    incr listed
  }
  close $in
  close $out
  note "  $listed nets over the limit after the rounds"

  set plan {}
  if {$listed} {
    set plan [exec $::env(PYTHON) $::env(ECO_SPOTS_SCRIPT) plan [file rootname $::env(ECO_INPUT)].def \
      $pins_file $::env(ECO_TECH_LEF)]
  }
  set added {}
  set pairs {}
  foreach line [split $plan "\n"] {
    if {[llength $line] < 6} {
      continue
    }
    set pins [lassign $line name x y length loads]
    set net [$block findNet $name]
    set targets {}
    set frozen {}
    foreach pin $pins {
      lappend targets [sta::find_pin $pin]
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} {
        [$iterm getInst] setDoNotTouch 0
        lappend frozen [$iterm getInst]
      }
    }
    set buffer [insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $targets \
      -location [list $x $y] -buffer_name eco_spot -net_name eco_spot]
    foreach inst $frozen {
      $inst setDoNotTouch 1
    }
    lappend added $buffer
    set output [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
    lappend pairs [list $name [$output getName]]
    note [format "  buffered %s at (%.1f, %.1f), half way along its %.0f um route, for %d of its %d loads" \
      $name $x $y [expr {$length / 1000.0}] [llength $pins] $loads]
  }

  # Only the new buffers are legalized
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] ne "CORE_SPACER" &&
        [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement
  global_connect
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lassign [$inst getLocation] x y
      note [format "  %s placed at (%.1f, %.1f)" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }

  # The changed nets lose their wires
  set now [snapshot $block]
  set touched {}
  dict for {name pins} [dict get $now net] {
    if {![dict exists $start net $name] || [dict get $start net $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend touched $name
    }
  }
  note "  [llength $added] cells added, [llength $touched] nets to route: [lsort $touched]"
  set out [open $results/4_spot_nets.txt w]
  puts -nonewline $out [join [lsort $touched] "\n"]
  close $out
  set out [open $results/4_spot_pairs.txt w]
  foreach pair $pairs {
    puts $out $pair
  }
  close $out
  set out [open $results/4_spot_cells.txt w]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $out [$inst getName]
    }
  }
  close $out
  write_db $::env(ECO_OUTPUT)
  write_def [file rootname $::env(ECO_OUTPUT)].def
}

# The router's copy: every net but the changed ones is special wiring, which
# the router keeps as it is and routes round
if {$step eq "held"} {
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  read_def $::env(ECO_INPUT)
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
  source $::env(ECO_GLOBAL_ROUTE_SETTINGS)
  # The changed nets are routed first and give way last, and the neighbours
  # move for them
  set nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr nets
    }
  }
  set in [open $::env(ECO_FIRST_NETS)]
  set first [split [string trim [read $in]] "\n"]
  close $in
  note "Crowded spots: $nets nets routed with the others held, [llength $first] of them first"
  if {$nets} {
    global_route -allow_congestion -verbose
    # The router's option for nets that go first comes from the tool's make
    # include
    set ::env(ECO_ROUTE_ARGS) [concat $::env(ECO_ROUTE_ARGS) [list $::env(ECO_FIRST_NETS_OPTION) $first]]
    set left [route_clean $block $results "Crowded spots"]
    note "Crowded spots: router violations left: $left"
  }
  write_def $::env(ECO_OUTPUT)
}

# The spliced DEF, every net regular again, becomes the database that the
# finish step reads
if {$step eq "import"} {
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  read_def $::env(ECO_INPUT)
  # A database read from DEF has no supply rules: the base flow's own
  # (flow/pdn.tcl), so that the finish step ties the fillers it adds
  add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
  add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
  add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^vccd1$} -power
  add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
  global_connect
  # The router's own rule check of the whole spliced layout
  set report $results/4_route_drc.rpt
  file delete $report
  drt::check_drc -output_file $report
  lassign [router_violations $report] nets boxes
  lassign [router_violations $results/4_spot_before_drc.rpt] nets_before boxes_before
  note "Crowded spots: router rule check of the spliced layout: [llength $boxes] violations on [llength $nets]\
    nets, [llength $boxes_before] before the step"
  if {[llength $boxes] > [llength $boxes_before]} {
    utl::error FLW 960 "The crowded-spot step added router violations ($report)."
  }
  set violations [check_antennas]
  note "Crowded spots: antenna violations after the splice: $violations"
  write_db $::env(ECO_OUTPUT)
}

if {$step eq "finish"} {
  load_timing $::env(ECO_INPUT)
  set block [ord::get_db_block]

  # Fillers go into every gap, beside the base's tie cells as in the base
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement $::env(ECO_FILL_CELLS)
  check_placement
  density_fill -rules $::env(ECO_FILL_RULES)
  source $::env(ECO_KEEPOUT_SCRIPT)
  global_connect
  write_db $results/6_final.odb
  write_def $results/final_with_obstructions.def

  # Routing obstructions leave the DEF that the GDS is streamed from
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_def $results/6_final.def
  write_verilog $results/6_final.v -remove_cells $::env(ECO_PHYSICAL_CELLS)
  write_sdc -no_timestamp $results/6_final.sdc

  # Parasitics with the flow's own rules, as the base hands them off
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $results/6_final.spef
  read_spef $results/6_final.spef
  timing_summary "Final, flow extraction (one rule set at every corner)"
}
