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

# Port budgets now count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# Setup at the slow corner, then hold at both. The hold margin covers the 4 to
# 6 ps by which hold inside a block reads worse in flat timing of the cluster.
# Hold may cost setup on paths that already miss it, since a hold miss fails
# at any clock rate.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6 -allow_setup_violations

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
