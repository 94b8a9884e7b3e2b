# Timing views at the slow and fast corners, for the steps that repair hold

define_corners slow fast
set tile_views [file dirname $::env(TILE_LIB)]
foreach corner {slow fast} {
  foreach lib $::env(LIB_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $tile_views/tile_$corner.lib
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
}

source $::env(PLATFORM_DIR)/setRC.tcl
