# laypnr's own settings for the cluster's ECO stage, sourced by
# flow/cluster/eco.tcl

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Timing is read as sign-off reads it, without the tool's own allowance for
# crosstalk, which reads the routed cluster far worse than sign-off does.
set_signoff_aim -off
