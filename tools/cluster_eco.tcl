# laypnr's own settings for the cluster's ECO stage, sourced by
# flow/cluster/eco.tcl

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Timing is read as sign-off reads it, without the tool's own allowance for
# crosstalk, which reads the routed cluster far worse than sign-off does.
set_signoff_aim -off

# Repair on the extracted routes once the hold buffers are out, aiming at
# setup only: the ends that the ECO stage left within 5 ps of hold keep it,
# and only ends that miss get hold padding.
proc repair_after_eco {} {
  set_opt_config -close_reachable 1 -area_per_period 60
  repair_routed_timing -setup_margin 5 -hold_margin 0 -all_gains \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7} \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}

# The router's rules, run again on the repaired routes without routing
set route_check {detailed_route -check_only -output_drc}
