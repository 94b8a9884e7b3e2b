# Technology, cells and wire values of the kit

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
foreach lib $::env(LIB_[string toupper $corner]) {
  read_liberty $lib
}

set site asap7sc7p5t
