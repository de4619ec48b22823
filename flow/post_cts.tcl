# Timing repair once the tree is built

# Port budgets follow the tree, so the constraints are read again with
# propagated clocks. scan_en goes free again as after the floorplan.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
