# laypnr's own settings for the cluster's clock trees and repair, sourced by
# flow/cluster/cts.tcl once trunk_nets is known

source $::env(PLACE_SETTINGS)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_opt_config -wide_late_nets 1

# M7 runs north to south, so the west-to-east trunk takes M6 with M7 for
# its ways up and down.
set_net_routing -layers M6-M7 [get_nets [lmap net $trunk_nets {$net getName}]]

# Without a bound the tree builder spends skew on timing. The slew aim is
# for the slow corner, which keeps the typical corner's clock pins under
# 60 ps.
set clock_tree_limits {-max_skew 30 -max_slew 45}

# The root tree may spend skew where paths gain, which clocks the SRAMs
# early for their read paths (run C18)
set root_tree_limits {-max_skew 200 -max_slew 45 -useful_skew 150}
