# Database of the faulty cluster floorplan, which also lets signals onto M8

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_lef $::env(TILE_LEF)
read_def tests/cases/cluster_floorplan_bad.def
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M8

write_db $::env(BAD_DB)
