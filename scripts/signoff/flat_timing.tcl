# Flat timing of the cluster, every tile copy with its own netlist and
# parasitics, in one mode at one corner

set corner $::env(CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEF)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_[string toupper $corner]) $::env(SRAM_LIB)] {
  read_liberty $lib
}

# The tile stays a module of its own, so that its copies keep their pins
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design -hier cluster

# Linking gives each copy a module of its own (tile, tile_u_tile_1 and so on)
set tiles {}
foreach instance [[ord::get_db_block] getModInsts] {
  if {[regexp {^tile($|_)} [[$instance getMaster] getName]]} {
    lappend tiles [$instance getHierarchicalName]
  }
}
if {[llength $tiles] == 0} {
  error "no tile copy in the cluster netlist"
}

# parasitics
read_spef $::env(CLUSTER_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# whole design
set setup [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold [worst_slack -min]
set hold_total [total_negative_slack -min]

# paths that enter, leave or cross a tile
set boundary {}
foreach tile $tiles {
  set boundary [concat $boundary [get_pins $tile/*]]
}
# One path comes back for each path group, so the worst is the least of them
proc worst_through {pins check} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $check] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set crossing_setup [worst_through $boundary max]
set crossing_hold [worst_through $boundary min]

set summary [open $::env(SUMMARY) w]
puts $summary [format "%s %s setup %.1f %.1f hold %.1f %.1f crossing %.1f %.1f %d" $::env(MODE) $corner \
  $setup $setup_total $hold $hold_total \
  $crossing_setup $crossing_hold [llength $tiles]]
close $summary

puts "worst setup paths"
report_checks -path_delay max -group_path_count 5 -format end
puts "worst hold paths"
report_checks -path_delay min -group_path_count 5 -format end
puts "worst setup paths across the tile boundary"
report_checks -through $boundary -path_delay max -group_path_count 10 -format end
report_checks -through $boundary -path_delay max -fields {fanout cap slew}
puts "worst hold paths across the tile boundary"
report_checks -through $boundary -path_delay min -group_path_count 10 -format end
report_checks -through $boundary -path_delay min -fields {fanout cap slew}
