# laypnr's own settings for the cluster's routing, sourced by
# flow/cluster/route.tcl once upper_nets and trunk_nets are known

source $::env(PLACE_SETTINGS)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_opt_config -wide_late_nets 1

set_net_routing -layers M6-M7 $upper_nets
set_net_routing -layers M6-M7 $trunk_nets

# Detailed routing stops after ROUTE_MINUTES of wall time (30 by default)
set route_minutes [expr {[info exists ::env(ROUTE_MINUTES)] ? $::env(ROUTE_MINUTES) : 30}]
set detailed_route_limits [list -droute_time_limit [expr {60 * $route_minutes}]]

# Timing repair on extracted parasitics after a clean detailed route, with
# the changed nets routed again
proc repair_after_route {} {
  repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}

# Hold repair on the global route's parasitics: only ends that miss, with no
# margin kept in hand at those that meet
proc repair_global_route_hold {} {
  repair_timing -hold -hold_margin 0 -hold_missed_only
}
