# Repair on extracted parasitics

# A route that left violations is kept as it stands before the repair, so
# that a later stage can mend it in place of a new route.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set left [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {$left > 0} {
    utl::warn FLW 980 "The router left $left violations; the route is kept as 5_2_route_open.odb."
    write_db $::env(RESULTS_DIR)/5_2_route_open.odb
  }
}

# Hold buffers from global routing and the detours of detailed routing leave
# nets over the production limit of 1.0 ns, which the frozen cells of the ECO
# could not mend. The limit is set here for this repair only, and the
# constraints keep the base revision's 1.5 ns.
set_max_transition $::env(ROUTED_MAX_TRANSITION) [current_design]

repair_routed_timing \
  -setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0.05}] \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Small clock leaves that the routed wires slowed down
source $::env(CLOCK_LEAVES_TCL)
