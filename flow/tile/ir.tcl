# Static drop of the tile's grid at the peak workload, fed where the
# cluster's M7 straps cross the tile's M6 supply pins

source flow/platform.tcl
read_db $::env(BUILD)/$::env(STAGE).odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Activity of one tile in the bench's peak run (ACTIVITY_SAIF, ACTIVITY_SCOPE
# and ACTIVITY_TABLE, from make grid-activity)
source scripts/signoff/peak_activity.tcl
report_power

# Fed where the cluster's M7 straps cross the M6 straps, as the grid step found
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(BUILD)/ir_sources_$net.csv -voltage_file $::env(BUILD)/ir_$net.csv
}
