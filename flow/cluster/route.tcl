# Global route, antenna repair and detailed route

read_db $::env(BUILD)/7_cts.odb
source flow/cluster/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $::env(DONT_USE)

# layers
# Signals and clocks route on M2 to M7, with M1 left to the cells' own pins
# and M8 and M9 to the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# long nets on the upper layers
# The tile branches of hold and reset, the hold requests, the configuration
# bus and the link inputs that reach the hold cross half the die and keep to
# M6 and M7, as in placement. The clock trunk runs on M6.
set upper_nets {}
foreach pin [get_pins {u_tile_*/hold u_tile_*/rst_n u_tile_*/hold_req* u_tile_*/cfg_*}] {
  lappend upper_nets [get_full_name [get_nets -of_objects $pin]]
}
foreach port [get_ports {east_rx_valid east_tx_ready west_rx_valid west_tx_ready}] {
  lappend upper_nets [get_full_name [get_nets -of_objects $port]]
}
set upper_nets [get_nets [lsort -unique $upper_nets]]
set trunk_nets [get_nets {clk net_clock_trunk_0 net_clock_trunk_1}]

# the layout tool's own settings for this step
source $::env(CLUSTER_ROUTE_SETTINGS)

# global route
global_route -allow_congestion -verbose -congestion_report_file $::env(BUILD)/8_route.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# antennas
# The kit's LEF states no antenna rules, so this is expected to find
# nothing.
set antenna_nets [check_antennas]
puts "antenna violations on global routes: $antenna_nets"
if {$antenna_nets > 0} {
  repair_antennas
}

# hold on the global routes
# Setup is not repaired here: a full repair on the global route's
# parasitics lost 227 ps of setup in C20 and 133 ps in C21 (C18 gained 13),
# mostly by hold padding on paths that setup needs, and in C22 it overfilled
# the second global route. Only ends that miss hold on these parasitics get padding,
# and the changed nets are routed again.
repair_global_route_hold
set buffers [get_cells -quiet {rebuffer* hold* max_length* load_slew*}]
if {[llength $buffers] > 0} {
  set_placement_padding -instances $buffers -left 1 -right 1
}
detailed_placement
global_route -allow_congestion -congestion_report_file $::env(BUILD)/8_route.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $::env(BUILD)/8_route_global.odb

# detailed route
# The placement overflows its global route, so routing is given a wall time
# (30 minutes, 12 in CI) and stops there with whatever violations remain.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 {*}$detailed_route_limits \
  -output_drc $::env(BUILD)/8_route.drc.rpt -verbose 1
check_antennas -report_file $::env(BUILD)/8_route.antenna.rpt

# further calls
# A call stops where its count of violations no longer falls, and a further
# call goes on from its wires (C23: 151 violations, then 105 after a second
# call of 3.5 minutes). Up to ROUTE_CALLS calls in all (3 unless given; CI
# makes one) are made while the count falls by a tenth or more.
set route_calls [expr {[info exists ::env(ROUTE_CALLS)] ? $::env(ROUTE_CALLS) : 3}]
proc route_violations {} {
  set file [open $::env(BUILD)/8_route.drc.rpt]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}
set violations [route_violations]
puts "router violations: $violations"
for {set call 2} {$call <= $route_calls && $violations > 0} {incr call} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 {*}$detailed_route_limits \
    -output_drc $::env(BUILD)/8_route.drc.rpt -verbose 1
  set before $violations
  set violations [route_violations]
  puts "router violations after call $call: $violations"
  if {$violations > 0.9 * $before} {
    break
  }
}

# repair on the extracted routes
# Only a clean route is repaired, since each round routes its changes again
# and a route with open violations would not converge.
if {$violations == 0} {
  repair_after_route
} else {
  puts "no repair on the routed design: the route has $violations violations"
}

global_connect

write_db $::env(BUILD)/8_route.odb
write_def $::env(BUILD)/8_route.def
