# Static drop of the tile's grid at the peak workload, fed where the
# cluster's M7 straps cross the tile's M6 supply pins

source flow/platform.tcl
read_db $::env(BUILD)/$::env(STAGE).odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Peak workload: every lane issues every cycle on random vectors, so half of
# the data bits toggle in each cycle. Every net is taken at that rate, bank
# storage too, which bounds the peak from above until the bench's peak run
# gives the activity.
set_power_activity -input -activity 0.5
set_power_activity -global -activity 0.5
report_power

# Fed where the cluster's M7 straps cross the M6 straps, as the grid step found
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(BUILD)/ir_sources_$net.csv -voltage_file $::env(BUILD)/ir_$net.csv
}
