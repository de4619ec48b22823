# Setup repair on the placement, ahead of legalization
estimate_parasitics -placement
repair_timing -setup
