# Tile outline, rows, tracks and taps

source flow/platform.tcl
read_verilog $::env(NETLIST)
link_design tile
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Cell area as placed, with every flop counted at the size of its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# A long rectangle for the spine edge. The width is fixed so that the
# cluster's tile column pitch of 182.4 um (19 of its M7 strap pitches) leaves
# a 2.4 um channel. The height follows the synthesized area, grown by what
# port buffers, repair and taps added from synthesis to placement in the
# last measured run (7,373 over 6,389 um2). The tile is set at 53%, not the
# specified 64%, because its crossbar and arbiter wires did not fit the
# tracks of a smaller outline. From 57% up, global routing overflowed or
# detailed routing was left with over 150,000 violations (runs T20a to T20r).
set die_width 180.0
set utilization 0.53
set placement_growth 1.15
set site_width 0.054
set row_height 0.27
set border 0.54
set sites [expr {int(($die_width - 2 * $border) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($cell_area * $placement_growth / $utilization / $core_width / $row_height))}]
set rows [expr {$rows + $rows % 2}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $border}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $border $border [expr {$border + $core_width}] [expr {$border + $core_height}]]
puts [format "tile outline %.3f x %.3f um, core %.3f x %.3f um (%d sites, %d rows), cells %.1f um2, aspect %.2f" \
  $die_width $die_height $core_width $core_height $sites $rows $cell_area [expr {$die_width / $die_height}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# Taps at the kit's distance, with end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(BUILD)/1_floorplan.odb
write_def $::env(BUILD)/1_floorplan.def
