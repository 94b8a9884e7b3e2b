# Cluster ports by edge
#
# The ports are placed after the power grid, so that the placer sees the
# grid's M5 and M6 straps, which reach the die's edges, and keeps the pins
# off them. Placed before the grid (run C21), pins lay on or beside straps:
# 31 router violations, which lvs read as supply shorts.

read_db $::env(BUILD)/3_pdn.odb
source flow/cluster/views.tcl
read_sdc $::env(SDC_FUNC)

# spine extent from the SRAM rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom 1e9
set spine_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    set spine_bottom [expr {min($spine_bottom, [$box yMin] / double($dbu))}]
    set spine_top [expr {max($spine_top, [$box yMax] / double($dbu))}]
  }
}
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]

# west edge
# clk and rst_n enter midway between the SRAM rows, where the clock trunk
# starts along the band. The west link takes the rest of the spine's height.
set_io_pin_constraint -region left:[expr {$spine_centre - 2.5}]-[expr {$spine_centre + 2.5}] -pin_names {clk rst_n}
set_io_pin_constraint -region left:$spine_bottom-$spine_top -pin_names [get_ports west_*]

# east edge
set_io_pin_constraint -region right:$spine_bottom-$spine_top -pin_names [get_ports east_*]

# north edge
set_io_pin_constraint -region top:* -pin_names [get_ports reg_*]

# south edge
set_io_pin_constraint -region bottom:* -pin_names [get_ports {load_* result_* scan_* test_mode}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 6 -min_distance 2 -min_distance_in_tracks

write_db $::env(BUILD)/4_pins.odb
write_def $::env(BUILD)/4_pins.def
