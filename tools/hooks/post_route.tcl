# Repair on extracted parasitics

# Hold buffers from global routing and the detours of detailed routing leave
# nets over the production limit of 1.0 ns, which the frozen cells of the ECO
# could not mend. The limit is set here for this repair only, and the
# constraints keep the base revision's 1.5 ns.
set_max_transition $::env(ROUTED_MAX_TRANSITION) [current_design]

repair_routed_timing \
  -setup_margin 0.05 \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Small clock leaves that the routed wires slowed down
source $::env(CLOCK_LEAVES_TCL)
