# laypnr's own options for routing the tile

# The kit has no antenna diode, so antennas are repaired by metal bridges
set antenna_repair {-jumper_only}

# Opens, dead ends and rings of the routed wires, traced by metal alone
set wiring_check {check_wiring}
