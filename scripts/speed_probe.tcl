# Setup endpoints of a routed layout under another clock, sorted by path class
#
# openroad -exit speed_probe.tcl with ODB (sign-off's copy of the layout),
# SPEF (sign-off's slow-corner parasitics), SDC, LIBS and LIMIT_NS in the
# environment; REPORT names the file for the worst path of each class.

foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Unit of a pin, from its instance name
proc unit {name} {
  if {[regexp {^g_lane\[[0-9]+\]\.u_lane\.u_window\.} $name]} {
    return window
  }
  if {[regexp {^g_lane\[[0-9]+\]\.u_lane\.u_dictionary\.u_sram\.u_macro/} $name]} {
    return dictionary_sram
  }
  if {[regexp {^g_lane\[[0-9]+\]\.u_lane\.u_dictionary\.} $name]} {
    return dictionary
  }
  if {[regexp {^g_lane\[[0-9]+\]\.} $name]} {
    return lane
  }
  if {[regexp {^u_staging\..*u_macro/} $name]} {
    return staging_sram
  }
  if {[regexp {^u_([a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

proc lane {name} {
  if {[regexp {^g_lane\[([0-9]+)\]} $name -> lane]} {
    return $lane
  }
  return -
}

proc class {start end launch capture} {
  set from [unit $start]
  set to [unit $end]
  if {$launch ne $capture} {
    return crossing
  }
  if {[string match scan_out* $end]} {
    return "scan output"
  }
  if {$from eq "port" || $to eq "port"} {
    return port
  }
  if {$from in {dictionary_sram staging_sram}} {
    return "sram read"
  }
  if {$to in {dictionary_sram staging_sram}} {
    return "sram address and write"
  }
  if {$from eq "window" && $to eq "window"} {
    return "window loop"
  }
  if {$to eq "window"} {
    return "broadcast into window"
  }
  if {$from eq "window"} {
    return "window to lane"
  }
  if {$from eq "packer" && $to eq "packer"} {
    return "packer"
  }
  if {$from in {lane dictionary} && $to eq "packer"} {
    return "lane output"
  }
  if {$from in {lane dictionary} && $to in {lane dictionary}} {
    return "dictionary compare"
  }
  return "$from to $to"
}

close [open $::env(REPORT) w]
set worst [dict create]
set worst_path [dict create]
set counts [dict create]
set lanes [dict create]
set total 0
set negative 0.0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $::env(LIMIT_NS)] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  set class [class $start $end $launch $capture]
  dict incr counts $class
  dict lappend lanes $class [lane $end]
  incr total
  if {$slack < 0} {
    set negative [expr {$negative + $slack}]
  }
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set worst_path $class [list $start $end]
  }
}

# Reports run after the loop, since each one searches again and frees the
# paths found above
foreach class [dict keys $worst_path] {
  lassign [dict get $worst_path $class] start end
  set file [open $::env(REPORT) a]
  puts $file "== $class: $start -> $end, slack [format %.3f [dict get $worst $class]]"
  close $file
  set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins $start]}]
  set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
  report_checks -from $from -to $to -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
    -path_delay max >> $::env(REPORT)
}

puts [format "endpoints under %s ns: %d, total negative slack %.1f ns" $::env(LIMIT_NS) $total $negative]
puts [format "%-26s %7s %8s  %s" class count worst "lanes of the endpoints"]
foreach class [lsort [dict keys $counts]] {
  set seen [lsort -unique [dict get $lanes $class]]
  puts [format "%-26s %7d %8.3f  %s" $class [dict get $counts $class] [dict get $worst $class] [join $seen ,]]
}
