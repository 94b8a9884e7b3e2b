# Worst setup and hold of the routed cluster in one mode at one corner

set corner $::env(CORNER)
foreach lib $::env(LIB_[string toupper $corner]) {
  read_liberty $lib
}
read_liberty [file dirname $::env(TILE_LIB)]/tile_$corner.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_db $::env(BUILD)/9_final.odb
read_spef $::env(BUILD)/9_final.$corner.spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Setup is judged at the slow corner and hold at the fast one
set check [expr {$corner eq "fast" ? "min" : "max"}]
set paths [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set worst 0
set total 0
set worst_end none
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack < $worst} {
    set worst $slack
    set worst_end [get_full_name [get_property $path endpoint]]
  }
  set total [expr {$total + $slack}]
}
set summary [open $::env(SUMMARY) a]
puts $summary [format "%-6s %-5s %-6s WNS %9.1f ps  TNS %11.1f ps  %6d failing ends  worst end %s" \
  $::env(MODE) $corner [expr {$check eq "max" ? "setup" : "hold"}] $worst $total [llength $paths] \
  $worst_end]
close $summary

report_checks -path_delay $check -format full_clock_expanded
