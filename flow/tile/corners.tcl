# Technology, cells and the two timing corners of the late stages

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(LIB_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
