# Scan flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net from its port
set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# The first stage of a synchronizer samples an asynchronous signal, so it keeps
# its plain flop and stays out of the chains.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> library cell]} {
    continue
  }
  set name [$inst getName]
  if {[string match {*first_stage*} $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster ${library}s$cell]
  if {$twin == "NULL"} {
    utl::error FLW 901 "No scan flop for $name ([$master getName])."
  }

  # A new master with more pins can't be swapped in, so the cell is rebuilt
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

# The functional constraints hold scan_en at 0, and repair leaves a net under
# case analysis unbuffered. The flow times it free, so that scan_en gets a
# buffer tree and the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

# scan_en is constant in both signed-off modes, so its own setup paths exist
# only here. Against the functional budget they cross into the fabric domain
# and would pull repair away from real paths.
set_false_path -setup -from [get_ports scan_en]

utl::info FLW 902 "Scan flops: $swapped swapped in, $kept synchronizer first stages kept."
