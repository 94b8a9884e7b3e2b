# Fill, supplies, final views and parasitics

read_db $::env(BUILD)/8_eco.odb
source flow/cluster/views.tcl

# the layout tool's own settings for this step
source $::env(CLUSTER_FINAL_SETTINGS)

# fill
# Filler cells of both thresholds, and no decaps, which placed after routing
# can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Filler cells carry M1 rails, so the router checks the filled layout again
{*}$fill_check $::env(BUILD)/9_final.drc.rpt

write_db $::env(BUILD)/9_final.odb
write_def $::env(BUILD)/9_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(BUILD)/9_final.v

# parasitics
# The kit has one set of extraction rules, so the slow, typical and fast
# corners read the same SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$extraction_options
write_spef $::env(BUILD)/9_final.spef
foreach corner {slow typical fast} {
  file delete $::env(BUILD)/9_final.$corner.spef
  file link -symbolic $::env(BUILD)/9_final.$corner.spef 9_final.spef
}
