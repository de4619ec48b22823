# Worst setup endpoints at the slow corner, sorted by path class
#
# openroad -exit worst_endpoints.tcl with ODB (sign-off's copy of the final
# layout), SPEF (sign-off's slow-corner parasitics), SDC, LIBS, COUNT and
# LIMIT_NS in the environment.

foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc unit {name} {
  if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.u_(window|dictionary)} $name -> lane part]} {
    return "lane.$part"
  }
  if {[regexp {^g_lane\[} $name]} {
    return lane
  }
  if {[regexp {^u_([a-z_]+)} $name -> unit]} {
    return $unit
  }
  return other
}

set counts [dict create]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count $::env(COUNT) -endpoint_path_count 1 \
                -slack_max $::env(LIMIT_NS)] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [get_property $path endpoint_clock]]
  if {$launch ne $capture} {
    set class crossing
  } elseif {[string first / $start] < 0 || [string first / $end] < 0} {
    set class port
  } elseif {[string match *u_sram.u_macro* $start]} {
    set class "sram read"
  } elseif {[unit $start] eq "lane.window" && [unit $end] eq "lane.window"} {
    set class "window loop"
  } elseif {[unit $start] eq "packer" || [unit $end] eq "packer"} {
    set class packer
  } else {
    set class "[unit $start] to [unit $end]"
  }
  dict incr counts $class
  incr count
  if {$count <= 10} {
    puts [format "%8.3f  %-12s %s -> %s" [get_property $path slack] $class $start $end]
  }
}
puts "endpoints within $::env(LIMIT_NS) ns: $count"
dict for {class number} $counts {
  puts [format "%5d  %s" $number $class]
}
