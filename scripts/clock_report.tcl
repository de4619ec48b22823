# Clock insertion delay and skew of the routed layout at one corner

proc fail {text} {
  puts stderr "Error: clock report: $text"
  exit 1
}

foreach name {CLOCK_REPORT_CORNER CLOCK_REPORT_LIBS CLOCK_REPORT_SPEF CLOCK_REPORT_SDC CLOCK_REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_REPORT_CORNER)
set clocks {cap_clk hclk}
if {[info exists ::env(CLOCK_REPORT_CLOCKS)]} {
  set clocks $::env(CLOCK_REPORT_CLOCKS)
}

# The DEF needs openroad, and the netlist alone also runs in sta
set inputs [concat $::env(CLOCK_REPORT_LIBS) [list $::env(CLOCK_REPORT_SDC)]]
if {[info exists ::env(CLOCK_REPORT_DEF)] && $::env(CLOCK_REPORT_DEF) ne ""} {
  set layout $::env(CLOCK_REPORT_DEF)
  set from_def 1
  lappend inputs $layout {*}$::env(CLOCK_REPORT_LEFS)
} elseif {[info exists ::env(CLOCK_REPORT_NETLIST)] && $::env(CLOCK_REPORT_NETLIST) ne ""} {
  set layout $::env(CLOCK_REPORT_NETLIST)
  set from_def 0
  lappend inputs $layout
} else {
  fail "set CLOCK_REPORT_DEF or CLOCK_REPORT_NETLIST"
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "$path can't be read"
  }
}
set spef $::env(CLOCK_REPORT_SPEF)
if {![file readable $spef]} {
  fail "no parasitics for corner $corner: $spef can't be read"
}

# Design, one corner's Liberty and its parasitics
foreach lib $::env(CLOCK_REPORT_LIBS) {
  read_liberty $lib
}
if {$from_def} {
  foreach lef $::env(CLOCK_REPORT_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_verilog $layout
  link_design dufftown_scu
}
if {[catch {read_spef $spef} message]} {
  fail "parasitics for corner $corner were not read: $message"
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]

# Midway between the early and the late arrival, as the port budgets count
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  if {abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Register clock pins with their arrival, flops only
proc register_arrivals {clock} {
  set found {}
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} option {-rise_clock -fall_clock} offset [list 0.0 [expr {$period / 2.0}]] {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set cell [get_property [$pin instance] ref_name]
      if {[string match sky130_sram_* $cell] || [string match *clkp* $cell]} {
        continue
      }
      set time [arrival $pin $edge]
      if {$time ne ""} {
        dict set found [get_full_name $pin] [expr {$time - $offset}]
      }
    }
  }
  return $found
}

proc stats {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]
}

proc row {label times} {
  lassign [stats $times] count low mean high
  format "%-36s %7d %8.3f %8.3f %8.3f %8.3f" $label $count $low $mean $high [expr {$high - $low}]
}

set heading [format "%-36s %7s %8s %8s %8s %8s" group sinks min mean max skew]
set lines {}
lappend lines "Clock report, corner $corner"
lappend lines "layout: $layout"
catch {lappend lines "layout sha256: [lindex [exec sha256sum $layout] 0]"}
lappend lines "parasitics: $spef"
lappend lines "constraints: $::env(CLOCK_REPORT_SDC)"
lappend lines "Arrivals in ns, midway between early and late, at register clock pins."
lappend lines "Skew is the spread between the earliest and the latest sink of a group."

# Domains
lappend lines "" "Domains" $heading
set domain {}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "the constraints define no clock $clock"
  }
  set arrivals [register_arrivals $clock]
  if {![dict size $arrivals]} {
    fail "clock $clock has no arrival at any register"
  }
  dict set domain $clock $arrivals
  lappend lines [row $clock [dict values $arrivals]]
}

# Gated window branches, found by instance name
lappend lines "" "Window branches (cap_clk)" $heading
set capture [dict get $domain [lindex $clocks 0]]
for {set lane 0} {$lane < 10} {incr lane} {
  set prefix "g_lane\[$lane\].u_lane.u_window."
  set times {}
  dict for {pin time} $capture {
    if {[string equal -length [string length $prefix] $prefix $pin]} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    fail "window $lane has no register with a clock arrival"
  }
  lappend lines [row "g_lane\[$lane\].u_lane.u_window" $times]
}

# SRAM clock pins against the registers that drive their addresses
lappend lines "" "SRAM clock pins against their address registers" \
  [format "%-50s %8s %7s %8s %8s %8s %8s" "pin" arrival regs "reg min" "reg mean" "reg max" offset]
set flops {}
dict for {pin time} $capture {
  dict set flops [string range $pin 0 [expr {[string last / $pin] - 1}]] $time
}
set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
if {![llength $macros]} {
  fail "no SRAM macro found"
}
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
  foreach port {0 1} {
    set clock_pin [get_pins "$macro/clk$port"]
    set time [arrival $clock_pin rise]
    if {$time eq ""} {
      fail "$macro/clk$port has no clock arrival"
    }
    set registers {}
    foreach start [get_fanin -to [get_pins "$macro/addr$port*"] -startpoints_only -flat] {
      set name [get_full_name $start]
      set instance [string range $name 0 [expr {[string last / $name] - 1}]]
      if {[dict exists $flops $instance]} {
        dict set registers $instance [dict get $flops $instance]
      }
    }
    set times [dict values $registers]
    if {![llength $times]} {
      fail "no register drives the address of $macro port $port"
    }
    lassign [stats $times] count low mean high
    lappend lines [format "%-50s %8.3f %7d %8.3f %8.3f %8.3f %8.3f" "$macro/clk$port" $time $count $low $mean $high \
      [expr {$time - $mean}]]
  }
}
lappend lines "Offset is the SRAM clock pin's arrival less the mean of its address registers."

# Groups of another revision, in a file of its own
if {[info exists ::env(CLOCK_REPORT_GROUPS)] && $::env(CLOCK_REPORT_GROUPS) ne ""} {
  source $::env(CLOCK_REPORT_GROUPS)
}

set report [open $::env(CLOCK_REPORT_FILE) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
