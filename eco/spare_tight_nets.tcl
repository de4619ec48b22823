# Nets of the production layout that spares must keep clear of, in
# sign-off's own timer on its database and parasitics at one corner

# A spare under a wire adds to the wire's capacitance (the production net
# closest to the transition limit, 1.8 ps inside it, missed it by 5 ps with
# spare cells under it), so the islands stay off the wiring of every net
# that has little room:
#   slow     pins within SPARE_SLEW_MARGIN % of the transition limit, and
#            the data paths with less setup slack than SPARE_SETUP_MARGIN ns
#   typical  clock pins within SPARE_CLOCK_MARGIN ns of sign-off's clock slew
#            limit
foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
read_db $::env(SPARE_SIGNOFF_ODB)
read_spef $::env(SPARE_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $::env(SPARE_ROLE)
read_sdc $::env(SPARE_SDC)

set nets [dict create]
proc add_pin {nets_name pin_name} {
  upvar $nets_name nets
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set nets [get_full_name $net] 1
  }
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

if {$::env(SPARE_ROLE) eq "slow"} {
  set_max_transition [expr {$::env(SPARE_MAX_TRANSITION) * (1.0 - $::env(SPARE_SLEW_MARGIN) / 100.0)}] \
    [current_design]
  set slew_pins [slew_violators]
  foreach name $slew_pins {
    add_pin nets $name
  }
  set paths [find_timing_paths -path_delay max -slack_max $::env(SPARE_SETUP_MARGIN) -group_path_count 100000 \
    -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        add_pin nets [get_full_name $pin]
      }
    }
  }
  puts "SPARE: [llength $slew_pins] pins within $::env(SPARE_SLEW_MARGIN)% of the transition limit,\
    [llength $paths] paths under $::env(SPARE_SETUP_MARGIN) ns of setup slack"
} else {
  # Clock pins of the flops and latches, the SRAMs' aside as sign-off's
  # clock check has them
  set aim [expr {$::env(SPARE_CLOCK_SLEW) - $::env(SPARE_CLOCK_MARGIN)}]
  set clock_pins 0
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [get_property $pin slew_max] <= $aim} {
      continue
    }
    incr clock_pins
    add_pin nets [get_full_name $pin]
  }
  puts "SPARE: $clock_pins clock pins within $::env(SPARE_CLOCK_MARGIN) ns of $::env(SPARE_CLOCK_SLEW) ns"
}

set out [open $::env(SPARE_TIGHT_NETS) w]
foreach net [lsort [dict keys $nets]] {
  puts $out $net
}
close $out
puts "SPARE: [dict size $nets] nets to keep clear of"
