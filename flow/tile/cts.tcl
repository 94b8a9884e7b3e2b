# Clock tree, propagated clocks, setup and hold repair at both corners

source flow/tile/corners.tcl
read_db $::env(BUILD)/6_stitch.odb
read_sdc $::env(SDC_FLOW)
source $::env(PLACE_SETTINGS)
source $::env(STAGE_SETTINGS)
source flow/tile/repair_cells.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree's wires are estimated with M5's resistance, 19 ohm/um, in place of
# the platform's clock figure of 51 ohm/um.
set_wire_rc -clock -layer M5

# Tree of LVT buffers behind the clock port and through the clock gates
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  {*}$tree_options
report_cts -out_file $::env(BUILD)/7_cts.tree.rpt

# Result branches in SLVT
# With both clock paths derated, a result register clocked at the mean misses
# the 88% output budget at SS by about 25 ps, and the port's hold at FF has
# only about 15 ps to give, so no plain skew of the branch meets both. SLVT
# cells gain about three times as much at SS as at FF, so the clock cells
# below the first level of the tree that lead to the result registers, and the
# result port buffers, are swapped to SLVT and kept from repair.
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      set net [$iterm getNet]
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          return [$driver getInst]
        }
      }
    }
  }
  return ""
}

proc to_slvt {inst} {
  set master [[$inst getMaster] getName]
  if {[regsub {_L$} $master _SL slvt]} {
    $inst setDoNotTouch 0
    replace_cell $inst $slvt
  }
  $inst setDoNotTouch 1
}

set block [ord::get_db_block]
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set branch {}
foreach register [get_cells -hierarchical {g_lane*.u_lane.result_n*}] {
  set cell [clock_driver [sta::sta_to_db_inst $register]]
  while {$cell ne "" && $cell ne $root && [clock_driver $cell] ne $root} {
    dict set branch [$cell getName] $cell
    set cell [clock_driver $cell]
  }
}
dict for {name cell} $branch {
  to_slvt $cell
}
set result_buffers 0
foreach bterm [$block getBTerms] {
  if {[string match {result\[*} [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        to_slvt [$iterm getInst]
        incr result_buffers
      }
    }
  }
}
puts "result branches: [dict size $branch] clock cells and $result_buffers port buffers in SLVT"

# Port budgets now count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# A lane whose result registers now clock more than 20 ps ahead of the mean at
# SS keeps LVT leaf buffers, so that its ports keep some hold at SS.
proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max([llength $pins], 1)}]
}

set mean [mean_late_arrival [all_registers -clock_pins]]
foreach gate [get_cells -hierarchical {g_lane*.u_lane.u_result_gate.u_icg}] {
  set lane [string range [get_full_name $gate] 0 [string first .u_result_gate [get_full_name $gate]]-1]
  set pins [get_pins -hierarchical "[string map {[ \\[ ] \\]} $lane].result_n*/CLK"]
  set offset [expr {[mean_late_arrival $pins] - $mean}]
  puts [format "%s result registers %.1f ps from the mean" $lane $offset]
  if {$offset < -20} {
    foreach pin $pins {
      set leaf [clock_driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
      if {[regsub {_SL$} [[$leaf getMaster] getName] _L lvt]} {
        $leaf setDoNotTouch 0
        replace_cell $leaf $lvt
        $leaf setDoNotTouch 1
      }
    }
  }
}

# Setup at the slow corner, then hold at both. The hold margin covers the 4 to
# 6 ps by which hold inside a block reads worse in flat timing of the cluster.
# Hold may cost setup on paths that already miss it, since a hold miss fails
# at any clock rate.
repair_design
repair_timing -setup -repair_tns 100

# The result registers' outputs get no hold margin and are repaired only for
# hold as sign-off reads it. Their port paths have only a few ps of hold to
# spare against a setup budget that padding would break, and in the cluster
# they end at the exchange registers, not inside a block.
set result_nets [get_nets -of_objects [get_pins -hierarchical {g_lane*.u_lane.result_n*/QN}]]
set_dont_touch $result_nets
repair_timing -hold -hold_margin 6 -allow_setup_violations
unset_dont_touch $result_nets
{*}$plain_timing
repair_timing -hold -allow_setup_violations
{*}$aimed_timing

# Every switching input port drives one buffer or inverter. Setup repair can
# rebuild a port buffer into logic and leave the port with several loads.
set port_buffers 0
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en test_mode}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[llength $loads] > 0} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer
    incr port_buffers
  }
}
puts "input ports given a buffer: $port_buffers"

detailed_placement
check_placement

estimate_parasitics -placement
set cells [llength [$block getInsts]]
puts [format "clock tree built: %d cells, setup %.1f ps (total %.1f ps) at slow, hold %.1f ps at fast, %.1f ps at slow" \
  $cells [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

set report $::env(BUILD)/7_cts.timing.rpt
report_clock_skew > $report
report_clock_skew -hold >> $report
report_tns >> $report
report_wns >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(BUILD)/7_cts.odb
write_def $::env(BUILD)/7_cts.def
