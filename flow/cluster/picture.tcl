# Layout picture of a cluster checkpoint (DEF)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# macros and cells over the floorplan, supply straps hidden
save_image -width 1000 \
  -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] \
  -display_option [list "Misc/Scale bar" true] \
  -display_option [list "Misc/Detailed view" true] \
  $::env(PICTURE_PNG)
