# laypnr's own options for routing the tile

# The kit has no antenna diode, so antennas are repaired by metal bridges
set antenna_repair {-jumper_only}

# Opens, dead ends and rings of the routed wires, traced by metal alone
set wiring_check {check_wiring}

# Timing repair on extracted parasitics after a clean detailed route; the
# changed nets are routed again in each round. It reads timing as sign-off
# does, without the tool's own allowance for crosstalk, under which the
# routed T25 read -399 ps against -23.5 ps plain, and the repair spent its
# rounds on that figure. The setup margin of 10 ps covers the gap between
# the plain reading and sign-off's on the input ports (T25: import_word at
# -9.7 ps plain; T23 at -14.5 ps in sign-off); the hold margin of 6 ps is
# the one that the clock-tree step keeps for flat timing of the cluster.
# The repair goes by the worst end, the result ports, which the plain
# reading puts at -23.4 ps and sign-off passes (T23s); on that reading it
# found no step worth its area and left the input ports alone (T25b).
# close_reachable has it close the other ends while it holds the worst; its
# first round on them then gained too little by the tool's price of area
# and was taken back (T25c). The tile is placed at about half its rows, so
# area is priced lower here, and every round that gains is kept. Its
# routing keeps to M2 to M5, as the route step's.
proc repair_after_route {} {
  set_signoff_aim -off
  set_opt_config -close_reachable 1 -area_per_period 60
  repair_routed_timing -setup_margin 10 -hold_margin 6 -all_gains \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M5} \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}

# The router's rules, run again on the repaired routes without routing
set route_check {detailed_route -check_only -output_drc}
