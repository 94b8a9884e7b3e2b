# Global route, antenna repair and detailed route on M1 to M5

source flow/tile/corners.tcl
read_db $::env(BUILD)/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
source $::env(PLACE_SETTINGS)
source $::env(STAGE_SETTINGS)
source flow/tile/repair_cells.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Signals and the clock stay under M6, which holds only the supply pins
set_routing_layers -signal M2-M5 -clock M2-M5

# Global route. It stops with an error where it overflows, and so does the
# flow: detailed routing is started only on a clean global route.
global_route -congestion_report_file $::env(BUILD)/8_route.congestion.rpt
estimate_parasitics -global_routing
puts [format "global route: setup %.1f ps (total %.1f ps) at slow, hold %.1f ps at fast" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]

# Antennas on the global routes
set antennas [check_antennas]
puts "antenna violations on the global route: $antennas"
if {$antennas > 0} {
  repair_antennas {*}$antenna_repair
}

# Detailed route
# From M2 up, as global routing: router wires on M1 reach the cells' M1
# pins, and in T26e one such wire over a pin's V0 broke the deck's rule
# V0.M1.AUX.3 inside the cell. Routed from M2 up, T27 had no fault on the
# deck's windows, and its slack in sign-off was +8.5 ps setup.
detailed_route -output_drc $::env(BUILD)/8_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
set file [open $::env(BUILD)/8_route.drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "router violations: $violations, wiring faults: [{*}$wiring_check]"

# Repair on the extracted routes, only on a clean route: each round routes
# its changes again, which would not converge around open violations
if {$violations == 0} {
  repair_after_route
  {*}$route_check $::env(BUILD)/8_route.drc.rpt
  set file [open $::env(BUILD)/8_route.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  puts "after the repair on extracted routes: router violations: $violations, wiring faults: [{*}$wiring_check]"
} else {
  puts "no repair on the routed design: the route has $violations violations"
}

write_db $::env(BUILD)/8_route.odb
write_def $::env(BUILD)/8_route.def
