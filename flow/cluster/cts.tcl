# Clock trees, then setup and hold repair on propagated clocks

read_db $::env(BUILD)/6_stitch.odb
source flow/cluster/corners.tcl
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# spine centre
set die_width [expr {[[$block getDieArea] xMax] / $dbu}]
set spine_bottom inf
set spine_top 0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
    set box [$inst getBBox]
    set spine_bottom [expr {min($spine_bottom, [$box yMin] / $dbu)}]
    set spine_top [expr {max($spine_top, [$box yMax] / $dbu)}]
  }
}
set spine_x [expr {$die_width / 2}]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]

set clock_net [[$block findBTerm clk] getNet]

# clk trunk
# clk enters on the west edge at the spine's height and runs as one trunk
# to the spine centre, where the tree branches to the tiles, SRAM rows and
# spine logic. Two repeaters split the 376 um, and the root buffer at the
# centre drives every sink.
set clock_sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set trunk_nets {}
set previous $clock_net
set stops [list [expr {$spine_x / 3}] [expr {2 * $spine_x / 3}] $spine_x]
set names {clock_trunk_0 clock_trunk_1 clock_root}
set root_net ""
foreach stop $stops name $names {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] $name]
  $buffer setLocation [expr {round($stop * $dbu)}] [expr {round($spine_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "net_$name"]
  $net setSigType CLOCK
  if {$name eq "clock_root"} {
    set root_net $net
    foreach iterm $clock_sinks {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  lappend trunk_nets $previous
  set previous $net
}
detailed_placement
foreach name $names {
  [$block findInst $name] setPlacementStatus FIRM
}

# the layout tool's own settings for this step
source $::env(CLUSTER_CTS_SETTINGS)

# trees
# The nets behind the cluster's clock gates get their trees first. The root
# tree is built after them, so that it counts the time behind each gate as
# the gate's insertion delay, as it does the tiles' own from the tile view,
# and balances every register of the cluster and the tiles. Built in one
# call, the gated trees came out up to 620 ps after the tiles' clock pins.
# The SRAMs hang on the root tree, which may clock them early: their read
# data reaches the tiles' instruction pins and the sequencer in the first
# third of the cycle, while their inputs come from registers beside them.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets [$gated getName]
    }
  }
}
puts "gated clock nets: [llength $gated_nets]"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets {*}$clock_tree_limits
clock_tree_synthesis -clk_nets [list [$root_net getName] [[[$block findBTerm reg_clk] getNet] getName]] {*}$root_tree_limits
set_propagated_clock [all_clocks]

# constraints on the built tree
# Port delays count from the mean clock arrival, which exists only now.
# Scan enable and test mode are left free here, so that the shift paths
# along the chains and the test-mode paths get hold repair as well.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

report_clock_skew
report_clock_latency

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5

# port buffers
# Setup repair can take out the buffer that placement gave an input port
# and rebuild the logic behind it on the bare port. Every such port gets a
# buffer again, at its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk reg_clk}} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
  }]
  if {[llength $loads] == 0} {
    continue
  }
  set name "input_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  set buffered [odb::dbNet_create $block "net_$name"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "input ports buffered again: $port_buffers"

# room for the repair buffers
# In C23 the router stopped with its violations where repair buffers made
# up two thirds of the cells (x 420 to 430 and 355 to 372 um at the spine
# centre: 1,372 and 1,168 buffers against 788 and 693 exchange cells), on
# too few tracks for their pins. Each repair buffer gets a site of room on
# either side when it is legalized, here and after the route step's hold
# repair.
proc pad_repair_buffers {} {
  set buffers [get_cells -quiet {rebuffer* hold* max_length* load_slew*}]
  puts "repair buffers padded: [llength $buffers]"
  if {[llength $buffers] > 0} {
    set_placement_padding -instances $buffers -left 1 -right 1
  }
}
pad_repair_buffers
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max
report_checks -path_delay min
report_clock_skew
report_clock_latency
report_design_area

global_connect

write_db $::env(BUILD)/7_cts.odb
write_def $::env(BUILD)/7_cts.def
