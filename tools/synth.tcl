# Synthesis of one level with gatesyn, driven by tools/tools.mk

set_thread_count $::env(THREADS)

read_liberty {*}$::env(LIBS)
set_dont_use $::env(DONT_USE)
read_lef {*}$::env(LEFS)

# Registers pair by name with the RTL and keep their polarity, so that the
# sign-off structure check and the equivalence proof can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every module keeps its border, so the flat netlist's cell names begin with
# their unit's path. The layout finds the banks by these names, and the cell
# count of each unit comes from them. This costs about 1% of area.
set_keep_hierarchy -all

set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $::env(TOP) {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# The inner stages guide the equivalence proof and leave the netlist as it is
synthesize -effort $::env(EFFORT) -stages $::env(OUT_DIR)/stages

set out $::env(OUT_DIR)
write_netlist -flat -paths $out/$::env(TOP).v
report_results
report_cell_usage -flat
report_design_area
report_checks -path_count 5
