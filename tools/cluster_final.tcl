# laypnr's own settings for the cluster's final step, sourced by
# flow/cluster/final.tcl

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The route does not close yet, so extraction keeps going past its shorts
# and opens.
set extraction_options {-allow_connection_faults}
