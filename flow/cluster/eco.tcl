# Hold buffers off the late port paths, as an ECO stage on the routed cluster

# Every end that misses setup in C27 starts at an input port, and the worst
# (east_rx_valid into the receive queue's count) carries eight hold buffers,
# 229 ps at SS against a miss of 143 ps. Sign-off reads the same buffers at
# FF with 62 ps and 119 ps of hold to spare; the flow's own reading is about
# 30 ps tighter. A hold buffer on a path that misses setup at the slow corner
# is taken out where every path through it keeps the hold margin at the fast
# corner once the buffer's own delay is gone, which we allow as 20 ps. Its
# nets are joined and routed again. Only a clean route is changed.

read_db $::env(BUILD)/8_route.odb
source flow/cluster/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# the layout tool's own settings for this step
source $::env(CLUSTER_ECO_SETTINGS)

set block [ord::get_db_block]
file delete $::env(BUILD)/8_eco.drc.rpt
set file [open $::env(BUILD)/8_route.drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations > 0} {
  puts "no ECO: the route has $violations violations"
  file copy -force $::env(BUILD)/8_route.drc.rpt $::env(BUILD)/8_eco.drc.rpt
  write_db $::env(BUILD)/8_eco.odb
  write_def $::env(BUILD)/8_eco.def
  exit
}

# Each round reads the extraction back from its SPEF file for each corner,
# as the final figures and sign-off read it, takes out the buffers that it
# may and routes their nets again. A removal is timed before the next is
# weighed, and the next round starts from the new routes.
set hold_margin 5
set buffer_delay 20
set rounds 3
set removed 0
for {set round 1} {$round <= $rounds} {incr round} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD)/8_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/8_eco.spef
  }
  puts [format "round %d: setup %.1f ps at slow, hold %.1f ps at fast" $round \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

  # hold buffers on the failing paths, worst path first
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold* $name] && [lsearch -exact $candidates $name] < 0} {
        lappend candidates $name
      }
    }
  }

  global_route -start_incremental
  set joined {}
  set taken 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set hold_slack [get_property [get_pins $name/Y] slack_min]
    if {$hold_slack - $buffer_delay < $hold_margin} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend joined [$net getName]
      }
    }
    remove_buffers $name
    incr taken
  }
  foreach net_name [lsort -unique $joined] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "round $round: [llength $candidates] hold buffers on paths that miss setup, $taken taken out"
  incr removed $taken
  if {$taken == 0} {
    break
  }

  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(BUILD)/8_eco.drc.rpt -verbose 1
  set file [open $::env(BUILD)/8_eco.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  puts "round $round: router violations $violations"
  if {$violations > 0} {
    break
  }
}
if {![file exists $::env(BUILD)/8_eco.drc.rpt]} {
  file copy -force $::env(BUILD)/8_route.drc.rpt $::env(BUILD)/8_eco.drc.rpt
}
puts "hold buffers taken out: $removed"

# repair on the new routes
# Setup is repaired on the extracted routes of a clean ECO route, and the
# router's rules are checked again on the result.
if {$violations == 0} {
  repair_after_eco

  # Slew and load limits with scan enable and test mode free, on the
  # extracted routes, read back from their file as above
  source flow/cluster/held_limits.tcl
  unset_case_analysis [get_ports {scan_en test_mode}]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD)/8_eco_limits.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/8_eco_limits.spef
  }
  repair_held_limits

  {*}$route_check $::env(BUILD)/8_eco.drc.rpt
  set file [open $::env(BUILD)/8_eco.drc.rpt]
  puts "router violations after the repair: [regexp -all -line {^violation type} [read $file]]"
  close $file
}

global_connect
write_db $::env(BUILD)/8_eco.odb
write_def $::env(BUILD)/8_eco.def
