# Clock tree, transition and hold buffers of one layout stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set spef $::env(RESULTS_DIR)/6_final.spef
if {[string match 6_* $::env(REPORT_ODB)] && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The production limit, in this session only
set limit 1.0
set_max_transition $limit [current_design]

proc spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max}]
  set arrivals [lsort -real [lmap value $arrivals {if {$value eq "" || $value eq "INF"} continue; set value}]]
  if {![llength $arrivals]} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean]
}

proc worst_slew {pins} {
  set worst 0.0
  set name ""
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      continue
    }
    if {$slew > $::limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set name [get_full_name $pin]
    }
  }
  return [list $worst $name $over]
}

sta::redirect_file_begin $::env(REPORT_FILE)

# Slack at each corner, as the flow times it (scan_en free) and in functional use
proc slacks {title} {
  puts "\n$title"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  puts "Setup at the slow corner"
  report_checks -corner slow -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end
  puts "Hold at the fast corner"
  report_checks -corner fast -path_delay min -group_path_count 1 -endpoint_path_count 1 -format end
}
slacks "Slack, scan_en free"
set_case_analysis 0 [get_ports scan_en]
slacks "Slack, scan_en at 0"
unset_case_analysis [get_ports scan_en]

# Latency and skew
report_clock_latency -digits 3
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# Arrival spread by group of clock pins, slow corner late arrivals
puts "\nClock arrival at register and macro clock pins (ns)"
puts [format "%-44s %6s %8s %8s %8s %8s" group pins earliest latest spread mean]
set clock_pins [all_registers -clock_pins]
set groups [dict create]
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if {[regexp {^(g_lane\[[0-9]+\]\.u_lane\.u_(window|dictionary))} $name -> group]} {
  } elseif {[regexp {^(g_lane\[[0-9]+\]\.u_lane)\.} $name -> group]} {
  } elseif {[regexp {^(u_staging\.g_slice\[[0-9]+\]\.u_sram)} $name -> group]} {
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> group]} {
  } else {
    set group top
  }
  dict lappend groups $group $pin
}
foreach group [lsort [dict keys $groups]] {
  lassign [spread [dict get $groups $group]] count earliest latest mean
  puts [format "%-44s %6d %8.3f %8.3f %8.3f %8.3f" $group $count $earliest $latest \
    [expr {$latest - $earliest}] $mean]
}

# Each dictionary SRAM against the registers of its own lane
puts "\nDictionary SRAM clock pins against their lane's registers (ns)"
for {set lane 0} {$lane < 10} {incr lane} {
  set macro "g_lane\[$lane\].u_lane.u_dictionary.u_sram.u_macro"
  set sram [spread [get_pins -quiet "$macro/clk*"]]
  set registers [spread [lmap pin $clock_pins {
    if {[string match "g_lane\\\[$lane\\\].u_lane.u_dictionary.*" [get_full_name $pin]] &&
        ![string match "*u_macro/*" [get_full_name $pin]]} { set pin } else { continue }
  }]]
  puts [format "lane %d: SRAM %.3f, dictionary registers mean %.3f, difference %.3f" $lane \
    [lindex $sram 3] [lindex $registers 3] [expr {[lindex $sram 3] - [lindex $registers 3]}]]
}

# Transition against the production limit
puts "\nTransition at the slow corner against $limit ns"
lassign [worst_slew $clock_pins] worst name over
puts [format "clock pins of registers and macros: worst %.3f ns at %s, %d over" $worst $name $over]
set tree_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {clkbuf|clkinv|sdlclkp|dlclkp} [[$inst getMaster] getName]]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        lappend tree_pins $pin
      }
    }
  }
}
lassign [worst_slew $tree_pins] worst name over
puts [format "clock tree cells: worst %.3f ns at %s, %d over" $worst $name $over]
set enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_clock_gate.u_cell] -filter "name == GATE"]
lassign [worst_slew $enables] worst name over
puts [format "clock gate enables: worst %.3f ns at %s, %d over" $worst $name $over]
set loads {}
foreach pin [all_registers -output_pins] {
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    lappend loads $load
  }
  lappend loads $pin
}
lassign [worst_slew $loads] worst name over
puts [format "flop outputs and their loads: worst %.3f ns at %s, %d over" $worst $name $over]

# Every pin over the aim
report_check_types -max_slew -violators

# Hold buffers as a share of the standard-cell area
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {fill|tap|decap} [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "\nHold buffers: %d, %.0f um2 of %.0f um2 of cells (%.2f%%)" $hold_count $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]

# Buffer tree of scan_en
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set repeaters 0
set widest 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr sinks
    set inst [$iterm getInst]
    if {[regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
      incr repeaters
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $sinks)}]
}
puts "\nscan_en tree: $repeaters buffers and inverters, largest fanout $widest"

sta::redirect_file_end
