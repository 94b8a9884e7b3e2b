# Timing views and parasitics for a cluster step that reads a checkpoint

foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_liberty $::env(TILE_LIB)
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

source $::env(PLATFORM_DIR)/setRC.tcl
