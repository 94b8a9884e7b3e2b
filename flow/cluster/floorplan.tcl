# Cluster floorplan: die, rows, tracks and the eight tiles

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_lef $::env(TILE_LEF)
source flow/cluster/views.tcl

read_verilog $::env(NETLIST)
link_design cluster
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_master [[$block findInst u_tile_0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set sram_height 42.0

proc snap_up {value grid} {
  expr {$grid * ceil($value / $grid - 1e-6)}
}

# columns
# The column pitch is the narrowest whole number of M7 strap pitches (9.6 um)
# that leaves at least 2 um between tiles, so every tile sees the same grid
# crossings over its M6 supply pins. The first column sits on the 0.192 um
# grid that the M5 and M7 tracks share.
set strap_pitch 9.6
set column_pitch [expr {$strap_pitch * ceil(($tile_width + 2.0) / $strap_pitch - 1e-6)}]
set first_column 12.288
set channel [expr {$column_pitch - $tile_width}]
set die_width [snap_up [expr {2 * $first_column + 3 * $column_pitch + $tile_width}] 0.192]

# rows, from south to north
# Port strip, lower tiles, channel, lower SRAMs, band, upper SRAMs, channel,
# upper tiles, register-clock strip. The lower SRAMs start on the M4 grid
# (0.048 um) and the mirrored upper ones half a pitch off it, so that the
# SRAM pins land on M4 tracks. The band holds the exchange, sequencer,
# observe unit, MBIST and load path. Its height is set by the exchange's
# wires: at 18.5 um the global route overflowed on 11% of the die around the
# centre (C17c) and at 40 um on 8%, at 55 um on none (C18).
set strip 6.48
set channel_height 4.32
set band 55.0
set lower_tile_y $strip
set lower_sram_y [snap_up [expr {$lower_tile_y + $tile_height + $channel_height}] 0.048]
set upper_sram_y [expr {[snap_up [expr {$lower_sram_y + $sram_height + $band}] 0.048] + 0.024}]
set upper_tile_y [snap_up [expr {$upper_sram_y + $sram_height + $channel_height}] 0.27]
set die_height [snap_up [expr {$upper_tile_y + $tile_height + $strip}] 0.27]

# die
# Rows run over the whole die and are cut around the macros later.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "cluster die %.3f x %.3f um, tile %.3f x %.3f um, column pitch %.1f um, channel %.3f um, SRAM rows at %.3f and %.3f um" \
  $die_width $die_height $tile_width $tile_height $column_pitch $channel $lower_sram_y $upper_sram_y]

# tiles
# Tiles 0 to 3 form the upper row in R0 and tiles 4 to 7 the lower row in MX,
# west to east, so that every pin edge faces the spine in the same order.
for {set tile 0} {$tile < 8} {incr tile} {
  set inst [$block findInst u_tile_$tile]
  if {$inst eq "NULL"} {
    error "u_tile_$tile is not in the netlist"
  }
  set x [expr {$first_column + ($tile % 4) * $column_pitch}]
  if {$tile < 4} {
    place_macro -macro_name u_tile_$tile -location [list $x $upper_tile_y] -orientation R0 -exact
  } else {
    place_macro -macro_name u_tile_$tile -location [list $x $lower_tile_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# SRAM rows for the next step
set lower_sram_y [format %.3f $lower_sram_y]
set upper_sram_y [format %.3f $upper_sram_y]
odb::dbIntProperty_create $block lower_sram_y [expr {round($lower_sram_y * $dbu)}]
odb::dbIntProperty_create $block upper_sram_y [expr {round($upper_sram_y * $dbu)}]

write_db $::env(BUILD)/1_floorplan.odb
write_def $::env(BUILD)/1_floorplan.def
