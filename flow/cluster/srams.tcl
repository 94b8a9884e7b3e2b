# Instruction SRAMs, row cuts and well taps

read_db $::env(BUILD)/1_floorplan.odb
source flow/cluster/views.tcl
read_sdc $::env(SDC_FUNC)
source $::env(SPINE_ORDER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMs
# SRAM g serves lane g mod L of tile g div L (L lanes per tile, as the spine
# order has them) and sits under that lane's instr pins, at the slot that the
# spine order gives. All its pins are on its west edge, with read data in the
# lower 18 um, so the upper row is mirrored (MX) to bring read data next to
# its tile. The floorplan chose row heights that keep the SRAMs' M4 pins on
# M4 tracks.
set lower_sram_y [expr {[[odb::dbIntProperty_find $block lower_sram_y] getValue] / double($dbu)}]
set upper_sram_y [expr {[[odb::dbIntProperty_find $block upper_sram_y] getValue] / double($dbu)}]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "no lane index in [$inst getName]"
  }
  set tile [expr {$lane / $spine_lanes}]
  set tile_box [[$block findInst u_tile_$tile] getBBox]
  set tile_x [expr {double([$tile_box xMin]) / $dbu}]
  set tile_width [expr {double([$tile_box xMax] - [$tile_box xMin]) / $dbu}]
  set x [expr {$tile_x + [spine_sram_x [expr {$lane % $spine_lanes}] $tile_width]}]
  set x [expr {0.048 * round($x / 0.048)}]
  if {$tile < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_sram_y] -orientation MX -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_sram_y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8 * $spine_lanes} {
  error "placed $placed SRAMs, expected [expr {8 * $spine_lanes}]"
}

# rows and taps
# Rows are cut a micron around every macro. Pieces down to 5 um are kept, so
# that the 10 um gaps between a tile's SRAMs and the channels between tiles
# hold cells, and each piece gets a tap of its own.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08 \
  -row_min_width 5

write_db $::env(BUILD)/2_srams.odb
write_def $::env(BUILD)/2_srams.def
