# Scan chains by location, both ends of each at its scan pins

# Any chain already there is taken apart first, so the script can run again
# after cells have moved.

set block [ord::get_db_block]
set capture_chains 15
set band [ord::microns_to_dbu 20.0]

proc is_repeater {inst} {
  return [regexp {__(clkbuf|buf|clkinv|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# A net that feeds nothing goes, with the repeater or tie cell that drove it
proc prune {net} {
  while {$net != "NULL"} {
    if {[llength [$net getBTerms]]} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set input [repeater_input $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input
    } elseif {[regexp {__conb_} [[$inst getMaster] getName]]} {
      $driver disconnect
      odb::dbNet_destroy $net
      set used 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
      return
    } else {
      return
    }
  }
}

# Chain heads: the net behind scan_in[i] and any port buffers
proc chain_head {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  while 1 {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        set next [repeater_output [$iterm getInst]]
      }
    }
    if {$next == "NULL"} {
      return $net
    }
    set net $next
  }
}

# Chain tails: scan_out[i], or the input of the port buffer in front of it
proc chain_tail {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink [list bterm $port]
  set net [$port getNet]
  while {$net != "NULL"} {
    set driver [net_driver $net]
    if {$driver == "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set sink [list iterm $iterm]
        set net [$iterm getNet]
      }
    }
  }
  return $sink
}

set heads {}
set tails {}
for {set chain 0} {$chain <= $capture_chains} {incr chain} {
  lappend heads [chain_head $block $chain]
  lappend tails [chain_tail $block $chain]
}

# Old links off. The RTL drives scan_out with 0, and that tie goes the first time.
set old_nets {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in != "NULL" && [$scan_in getNet] != "NULL"} {
    lappend old_nets [[$scan_in getNet] getName]
    $scan_in disconnect
  }
}
foreach tail $tails {
  lassign $tail kind object
  set net [$object getNet]
  if {$net != "NULL"} {
    lappend old_nets [$net getName]
    $object disconnect
  }
}
set head_names [lmap net $heads {$net getName}]
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net != "NULL" && $name ni $head_names} {
    prune $net
  }
}

# Clock domain of every flop, traced from the clock ports through clock gates and buffers
set domain [dict create]
foreach clock {cap_clk hclk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm SCD] != "NULL"} {
        dict set domain [$inst getName] $clock
      } elseif {[regexp {__(sdlclkp|dlclkp|clkbuf|buf|clkinv|inv)_} [[$inst getMaster] getName]]} {
        lappend nets [repeater_output $inst]
      }
    }
  }
}

# Scan flops with their places
set flops {cap_clk {} hclk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL"} {
    continue
  }
  if {![dict exists $domain [$inst getName]]} {
    utl::error FLW 931 "Scan flop [$inst getName] has no clock from cap_clk or hclk."
  }
  set box [$inst getBBox]
  dict lappend flops [dict get $domain [$inst getName]] [list $inst [$box xMin] [$box yMin]]
}

# Order within a chain: bands of 20 um, walked east and west in turn, from
# south to north or back
proc snake {members band direction} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set order [expr {$direction eq "north" ? "-increasing" : "-decreasing"}]
  set ordered {}
  foreach item [lsort -integer $order -index 0 [lsort -integer $order -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain runs north through the west half of its stripe and back south
# through the east half, so that it starts and ends at the south edge by its
# scan pins. Its last flop is never a synchronizer stage.
proc chain_order {members band} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set ordered [concat [snake [lrange $members 0 [expr {$half - 1}]] $band north] \
    [snake [lrange $members $half end] $band south]]
  for {set index [expr {[llength $ordered] - 1}]} {$index > 0} {incr index -1} {
    if {![string match {*_stage*} [[lindex $ordered $index] getName]]} {
      break
    }
  }
  set last [expr {[llength $ordered] - 1}]
  if {$index != $last} {
    set tail [lindex $ordered $index]
    set ordered [lreplace $ordered $index $index]
    lappend ordered $tail
  }
  return $ordered
}

# The capture domain is cut into stripes of equal count from west to east, and
# each stripe goes to the chain whose input pin lies under it
proc pin_x {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set by_pin {}
for {set chain 0} {$chain < $capture_chains} {incr chain} {
  lappend by_pin [list $chain [pin_x $block "scan_in\[$chain\]"]]
}
set by_pin [lsort -integer -index 1 $by_pin]

set capture [lsort -integer -index 1 [dict get $flops cap_clk]]
set total [llength $capture]
set chains [lrepeat [expr {$capture_chains + 1}] {}]
for {set stripe 0} {$stripe < $capture_chains} {incr stripe} {
  set first [expr {$stripe * $total / $capture_chains}]
  set last [expr {($stripe + 1) * $total / $capture_chains - 1}]
  set chain [lindex $by_pin $stripe 0]
  lset chains $chain [chain_order [lrange $capture $first $last] $band]
}
lset chains $capture_chains [chain_order [dict get $flops hclk] $band]

# Stitch from each head through the flops to the tail
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set net [lindex $heads $chain]
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }
  lassign [lindex $tails $chain] kind object
  $object connect $net

  set clock [expr {$chain < $capture_chains ? "cap_clk" : "hclk"}]
  utl::info FLW 932 "Scan chain $chain ($clock): [llength $members] flops."
}

# Port buffers on the chain heads
# Port buffering ran before the chains existed, when the scan_in ports had no
# loads, so each head that still hangs on its port gets a buffer here. It is
# kept from repair, which would otherwise take it out again.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set core [$block getCoreArea]
for {set chain 0} {$chain <= $capture_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {[chain_head $block $chain] != $port_net} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered

  set pin [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  utl::info FLW 933 "Scan chain $chain: port buffer [$buffer getName] added."
}

# Port buffers on the chain tails
# A tail that had no port buffer now drives its port straight from the flop.
for {set chain 0} {$chain <= $capture_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [net_driver $port_net]
  if {$driver != "NULL" && [is_repeater [$driver getInst]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
  $port disconnect
  $port connect $buffered
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered

  set pin [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  utl::info FLW 934 "Scan chain $chain: port buffer [$buffer getName] added."
}
global_connect
