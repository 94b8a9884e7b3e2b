# laypnr's own settings for the cluster's placement, sourced by
# flow/cluster/place.tcl once upper_nets is known: the settings that both
# levels share, estimates by the extraction rules, room for long late nets
# and the layers of upper_nets

source $::env(PLACE_SETTINGS)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The lane results cross the die in 32-bit bundles that switch together, so
# late long nets get room from their neighbours.
set_opt_config -wide_late_nets 1

set_net_routing -layers M6-M7 $upper_nets
