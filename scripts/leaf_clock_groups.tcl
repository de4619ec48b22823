# Clock report groups of the metal revision: the leaves that gained a sink

if {![info exists ::env(CLOCK_REPORT_LEAVES)] || $::env(CLOCK_REPORT_LEAVES) eq ""} {
  fail "CLOCK_REPORT_LEAVES names no leaf"
}

set leaf_heading [format "%-28s %6s %9s %8s %8s %8s %8s" leaf sinks "max slew" min mean max skew]
lappend lines "" "Leaves, clock-pin slew (ps) and arrivals (ns)" $leaf_heading
foreach name $::env(CLOCK_REPORT_LEAVES) {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    fail "no clock net $name"
  }
  set slews {}
  set times {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend slews [expr {1000.0 * [get_property $pin slew_max]}]
    set time [arrival $pin rise]
    if {$time eq ""} {
      fail "[get_full_name $pin] has no clock arrival"
    }
    lappend times $time
  }
  if {![llength $times]} {
    fail "clock net $name has no sink"
  }
  lassign [stats $times] count low mean high
  lappend lines [format "%-28s %6d %9.1f %8.3f %8.3f %8.3f %8.3f" $name $count [tcl::mathfunc::max {*}$slews] \
    $low $mean $high [expr {$high - $low}]]
}
