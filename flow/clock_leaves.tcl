# Clock leaves that reach their registers too slowly

# A leaf buffer of size 1 or 2 that the tree sized for its estimated wire can
# miss the 150 ps that sign-off allows at clock pins at the typical corner
# once its wire is routed: a clkbuf_2 with seven registers on 99 um under the
# west input registers loads 29 fF and gave 160 ps. Each small leaf whose
# routed load passes the limit below is upsized in place, only the leaves
# move while they are legalized, and only their own nets are routed again.
set limit_ff $::env(CLOCK_LEAF_LOAD_FF)
set wire_ff_per_um 0.17
set pin_ff 1.8
set block [ord::get_db_block]
set sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

set touched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {__(clkbuf|buf)_[12]$} [$master getName]] || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL" || [$output getWire] eq "NULL"} {
    continue
  }
  set sinks [expr {[llength [$output getITerms]] - 1}]
  set load [expr {$sinks * $pin_ff + [ord::dbu_to_microns [[$output getWire] getLength]] * $wire_ff_per_um}]
  if {$load <= $limit_ff} {
    continue
  }
  set bigger [lindex $sizes [expr {$load > 2 * $limit_ff}]]
  replace_cell $inst $bigger
  lappend touched $inst
  utl::info FLW 951 [format "%s: %s to %s for %.1f fF." [$inst getName] [$master getName] $bigger $load]
}
utl::info FLW 952 "[llength $touched] clock leaves upsized for loads over $limit_ff fF."

if {[llength $touched]} {
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $touched} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
