# Tile pins: the spine edge in the shared port order, scan on the far edge

source flow/platform.tcl
read_db $::env(BUILD)/1_floorplan.odb

source floorplan/spine_order.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set tile_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set tile_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Spine edge, on M5 in the order that the cluster also reads
set pin_size {0.024 0.192}
foreach pin [spine_pins $tile_width] {
  lassign $pin port x
  place_pin -pin_name $port -layer M5 -location [list $x 0.096] -pin_size $pin_size -force_to_die_boundary
}

# Scan ports, centred on the far edge
set scan_ports [concat scan_en test_mode [spine_bits scan_in 0 3] [spine_bits scan_out 0 3]]
set x [expr {$tile_width / 2 - 0.48 * [llength $scan_ports] / 2}]
foreach port $scan_ports {
  place_pin -pin_name $port -layer M5 -location [list $x [expr {$tile_height - 0.096}]] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + 0.48}]
}

write_db $::env(BUILD)/2_pins.odb
write_def $::env(BUILD)/2_pins.def
