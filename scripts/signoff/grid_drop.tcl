# Static drop of one level's grid at the peak workload

source flow/platform.tcl
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives no values above M7. These are the sign-off command's.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

# Wire loads from the placement are close enough at this activity
estimate_parasitics -placement

# Peak workload: every lane issues each cycle on random vectors, so half of
# the data bits toggle in each cycle. Every net is taken at that rate, which
# bounds the peak from above until the bench's peak run gives the activity.
set_power_activity -input -activity 0.5
set_power_activity -global -activity 0.5

# Macros whose Liberty carries no power take it as given (name pattern, watts)
foreach {pattern watts} $::env(MACRO_POWER) {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
  }
}

report_power
set power [lindex [sta::design_power [sta::cmd_corner]] 3]
set out [open $::env(OUT_DIR)/power.txt w]
puts $out $power
close $out

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(OUT_DIR)/sources_$net.csv -voltage_file $::env(OUT_DIR)/voltage_$net.csv
}
