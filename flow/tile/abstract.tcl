# Tile abstract for the cluster: the LEF, or the timing view at one corner

source flow/platform.tcl
read_db $::env(BUILD)/$::env(SOURCE).odb
set out $::env(BUILD)/abstract

# Outline, spine and scan pins, and the M6 straps as supply pins. Every
# layer that the tile uses is blocked, since the cluster crosses it on M7.
if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $out/tile.lef
  exit
}

# Timing view of this corner alone, in a session with only its library, on
# the built tree. The constraints leave out the port drivers, which would be
# counted into every arc of the view.
source $::env(STAGE_SETTINGS)
{*}$plain_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_ABSTRACT)
set_propagated_clock [all_clocks]

# Extracted wires of the routed tile, or estimates where the view is taken
# from an earlier stage
set spef $::env(BUILD)/$::env(SOURCE)_$::env(CORNER).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name tile_$::env(CORNER) -cell_name tile $out/tile_$::env(CORNER).lib
