# Spare-cell islands on the routed production database

# Steps, each on what the one before wrote:
#   place   spares into the planned fill sites, their tie nets, fill again
#   route   the router's copy, in which every net but the tie nets is
#           special wiring that it keeps; only the tie nets are routed
#   import  the spliced DEF as the database again, with the rule checks
#   finish  the production metal fill less what the tie wires need, the
#           keep-out and the final views
set step $::env(SPARE_STEP)
set results $::env(SPARE_RESULTS)
set_thread_count $::env(SPARE_THREADS)

proc note {text} {
  puts "SPARE: $text"
  set log [open $::env(SPARE_RESULTS)/spare_figures.log a]
  puts $log $text
  close $log
}

proc read_lines {file} {
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  return $lines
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

proc read_cell_views {} {
  foreach lef $::env(SPARE_LEFS) {
    read_lef $lef
  }
}

# Supply rules of the base flow (flow/pdn.tcl), which a database read from
# DEF does not carry
proc supply_rules {} {
  add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
  add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
  add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^vccd1$} -power
  add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
  global_connect
}

proc freeze_spares {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  return $count
}

if {$step eq "place"} {
  read_db $::env(SPARE_INPUT)
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Metal fill goes until the finish step fills again, so that the tie
  # wires do not run into fill shapes that the router does not see
  set fills [$block getFills]
  foreach fill $fills {
    odb::dbFill_destroy $fill
  }
  note "Metal fill removed: [llength $fills] shapes"

  # The router's rule check of the unchanged layout, for the count after
  set report $results/1_before_drc.rpt
  file delete $report
  drt::check_drc -output_file $report
  lassign [router_violations $report] nets boxes
  note "Router rule check before the spares: [llength $boxes] violations on [llength $nets] nets"

  # Fill cells out where a spare goes
  set removed 0
  foreach name [read_lines $::env(SPARE_FILL)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE_SPACER"} {
      utl::error FLW 970 "$name is not a fill cell of the layout."
    }
    odb::dbInst_destroy $inst
    incr removed
  }

  # Spares, each at its planned place in the row's orientation (DEF names)
  set orients {N R0 FS MX}
  set islands [dict create]
  foreach line [read_lines $::env(SPARE_CELLS)] {
    lassign $line name master_name x y orient island
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 971 "No master $master_name."
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      utl::error FLW 972 "Instance $name exists already."
    }
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend islands $island $inst
  }

  # One tie net an island, from the tie cell's LO to every spare input
  set tied 0
  dict for {island insts} $islands {
    set net [odb::dbNet_create $block spare_${island}_tie_lo]
    $net setSigType SIGNAL
    set tie [$block findInst spare_${island}_tie]
    if {$tie eq "NULL"} {
      utl::error FLW 973 "Island $island has no tie cell."
    }
    [$tie findITerm LO] connect $net
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
          incr tied
        }
      }
    }
  }
  note "Spares placed: [freeze_spares $block] in [dict size $islands] islands, $removed fill cells removed,\
    $tied inputs tied"

  # The gaps beside the spares are filled again. The base's tie cells stand
  # without the padding that new cells keep from them, so the check runs
  # without it.
  filler_placement -prefix FILLER_SPARE_ $::env(SPARE_FILL_CELLS)
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement
  global_connect
  write_db $::env(SPARE_OUTPUT)
  write_def [file rootname $::env(SPARE_OUTPUT)].def
}

# The router's copy: every net but the tie nets is special wiring, which the
# router keeps as it is and routes round. The copy itself shows violations
# between held shapes that the spliced layout does not have (the import
# step's rule check counts those), so only violations that name a tie net
# count here. The islands of such nets, and of any tie net left without a
# wire, are written for the next pass to move.
if {$step eq "route"} {
  read_cell_views
  read_def $::env(SPARE_INPUT)
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(SPARE_SIGNAL_LAYERS) -clock $::env(SPARE_CLOCK_LAYERS)
  source $::env(SPARE_GLOBAL_ROUTE_SETTINGS)
  set ties {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend ties $net
    }
  }
  note "Tie nets routed with every other net held: [llength $ties]"
  global_route -allow_congestion -verbose

  set report [file rootname $::env(SPARE_OUTPUT)]_drc.rpt
  file delete $report
  detailed_route -output_drc $report {*}$::env(SPARE_ROUTE_ARGS)
  lassign [router_violations $report] nets boxes
  set failed [dict create]
  foreach name $nets {
    if {[regexp {^spare_(i[0-9]+)_tie_lo$} $name -> island]} {
      dict set failed $island 1
    }
  }
  foreach net $ties {
    if {[$net getWire] eq "NULL" && [regexp {^spare_(i[0-9]+)_tie_lo$} [$net getName] -> island]} {
      dict set failed $island 1
    }
  }
  note "Held route: [llength $boxes] violations in the copy, islands whose tie net failed:\
    [llength [dict keys $failed]] ([lsort -dictionary [dict keys $failed]])"
  set out [open $::env(SPARE_FAILED) w]
  foreach island [lsort -dictionary [dict keys $failed]] {
    puts $out $island
  }
  close $out
  write_def $::env(SPARE_OUTPUT)
}

# The spliced DEF, every net regular again, becomes the database
if {$step eq "import"} {
  read_cell_views
  read_def $::env(SPARE_INPUT)
  set block [ord::get_db_block]
  supply_rules
  note "Spares kept from change: [freeze_spares $block]"

  # The router's rule check of the whole spliced layout, against the count
  # before the spares
  set report $results/3_route_drc.rpt
  file delete $report
  drt::check_drc -output_file $report
  lassign [router_violations $report] nets boxes
  lassign [router_violations $results/1_before_drc.rpt] nets_before boxes_before
  note "Router rule check of the spliced layout: [llength $boxes] violations on [llength $nets] nets,\
    [llength $boxes_before] before the spares"
  if {[llength $boxes] > [llength $boxes_before]} {
    utl::error FLW 975 "The spares added router violations ($report)."
  }
  set violations [check_antennas]
  note "Antenna violations after the splice: $violations"
  if {$violations} {
    utl::error FLW 976 "The tie nets break the antenna rules."
  }
  write_db $::env(SPARE_OUTPUT)
}

if {$step eq "finish"} {
  read_db $::env(SPARE_INPUT)
  set block [ord::get_db_block]

  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement

  # The production layout's metal fill comes back, less the shapes near the
  # tie wires (scripts/spare_fill.py), so that every net away from the spares
  # keeps the fill it was signed off with
  set tech [[ord::get_db] getTech]
  set restored 0
  foreach line [read_lines $::env(SPARE_KEPT_FILL)] {
    lassign $line name x0 y0 x1 y1
    odb::dbFill_create $block 0 0 [$tech findLayer $name] $x0 $y0 $x1 $y1
    incr restored
  }
  source $::env(SPARE_KEEPOUT_SCRIPT)
  global_connect
  set frozen 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
      incr frozen
    }
  }
  note "Final: $restored metal fill shapes of the production layout, $frozen spares dont_touch"
  write_db $results/6_final.odb
  write_def $results/final_with_obstructions.def

  # Routing obstructions leave the DEF that the GDS is streamed from
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_def $results/6_final.def
  write_verilog $results/6_final.v -remove_cells $::env(SPARE_PHYSICAL_CELLS)
}
