# Power grid

# Supplies
add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect

set_voltage_domain -name CORE -power vccd1 -ground vssd1

# Core grid of met1 rails, met4 straps and the met5 straps that the top level
# joins. The keep-out's obstructions stop every layer at its edge.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The core's met5 straps cross each SRAM and drop onto its met4 supply ring
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
