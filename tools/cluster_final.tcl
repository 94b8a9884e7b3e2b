# laypnr's own settings for the cluster's final step, sourced by
# flow/cluster/final.tcl

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The route does not close yet, so extraction keeps going past its shorts
# and opens.
set extraction_options {-allow_connection_faults}

# The router's own check of the filled cluster, without routing anything
set fill_check {detailed_route -check_only -output_drc}
