# laypnr's own settings for the cluster's routing, sourced by
# flow/cluster/route.tcl once upper_nets and trunk_nets are known

source $::env(PLACE_SETTINGS)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_opt_config -wide_late_nets 1

set_net_routing -layers M6-M7 $upper_nets
set_net_routing -layers M6-M7 $trunk_nets

# Detailed routing stops after 30 minutes of wall time
set detailed_route_limits {-droute_time_limit 1800}
