# Nets over the production transition limit, as sign-off's timer sees them

# The router's own timer reads a few long detoured nets at about a third of
# the slew that sign-off's timer gives them (1.48 ns against 0.49 ns at one
# buffer input), so its repair alone would leave them. We list them here in
# sign-off's timer, on its own database and parasitics for the base, or on a
# routed ECO layout extracted with sign-off's slow-corner rules.
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(ECO_CHECK_DEF)]} {
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  read_def $::env(ECO_CHECK_DEF)
  dict for {layer ohms} $::env(ECO_CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_SLOW_RULES)
  write_spef [file rootname $::env(ECO_SLEW_NETS)].spef
  read_spef [file rootname $::env(ECO_SLEW_NETS)].spef
} else {
  read_db $::env(ECO_SIGNOFF_ODB)
  read_spef $::env(ECO_SLOW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Pins over the limit itself, for the record
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set report [sta::redirect_string_end]
set over [regexp -all -line {\(VIOLATED\)$} $report]

# Aim a little under the limit, since the new routes are not known yet
set aim [expr {$::env(ECO_MAX_TRANSITION) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition $aim [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set report [sta::redirect_string_end]

set nets [dict create]
set worst 0.0
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
    continue
  }
  set worst [expr {max($worst, $slew)}]

  set pin [get_pins -quiet $name]
  set port [[ord::get_db_block] findBTerm $name]
  if {$pin eq "" && $port eq "NULL"} {
    puts "No pin or port $name"
    continue
  } elseif {$pin eq ""} {
    set net [[$port getNet] getName]
  } else {
    set net [get_full_name [get_nets -of_objects $pin]]
  }
  if {![dict exists $nets $net] || $slew > [dict get $nets $net]} {
    dict set nets $net $slew
  }
}

# Drivers over their capacitance limit sit on the same long nets
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 4
set report [sta::redirect_string_end]
set loaded 0
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit load slack]} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $nets $net]} {
        dict set nets $net 0.0
      }
      incr loaded
    }
  }
}

set out [open $::env(ECO_SLEW_NETS) w]
dict for {net slew} $nets {
  puts $out "$net $slew"
}
close $out
puts [format "Worst transition %.3f ns, %d pins over %.1f ns, %d over their load limit, %d nets listed at the slow corner" \
  $worst $over $::env(ECO_MAX_TRANSITION) $loaded [dict size $nets]]
