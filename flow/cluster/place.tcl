# Cluster placement with timing repair on estimated wires

read_db $::env(BUILD)/4_pins.odb
source flow/cluster/views.tcl
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# long nets
# The tiles' hold and reset pins each have their own register, the hold
# requests go to the centre register, and the configuration bus and the link
# inputs that reach the hold conditions cross up to half the die, so these
# nets keep to M6 and M7. The lane results and import words take every layer:
# held to M6 and M7, their 1,792 wires overfill the spine.
source $::env(SPINE_ORDER)
set block [ord::get_db_block]
set upper_nets {}
foreach pin [get_pins {u_tile_*/hold u_tile_*/rst_n u_tile_*/hold_req* u_tile_*/cfg_*}] {
  lappend upper_nets [get_full_name [get_nets -of_objects $pin]]
}
foreach port [get_ports {east_rx_valid east_tx_ready west_rx_valid west_tx_ready}] {
  lappend upper_nets [get_full_name [get_nets -of_objects $port]]
}
set upper_nets [get_nets [lsort -unique $upper_nets]]

# SRAM group of each cell that drives address pins
set address_group {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
  for {set bit 0} {$bit < 8} {incr bit} {
    set driver [[[$inst findITerm "addr_in\[$bit\]"] getNet] getFirstOutput]
    dict set address_group [[$driver getInst] getName] [expr {$lane / $spine_lanes}]
  }
}

# the layout tool's own settings for this step
source $::env(CLUSTER_SETTINGS)

# unit regions
# The hold register and the OR in front of it sit on the spine's centre line,
# midway between the hold pins of the outer tiles, so that the longest hold
# request is as short as the longest way back. Its copies for the tiles, the
# SRAM groups and the units stay free, so that each settles between the
# centre and its loads. The core reset synchronizer joins the hold logic,
# since every tile's reset register takes it. The register-clock logic goes
# in the strip above the upper tiles. Each region is a fence that holds the
# unit's cells, less those matching an exception, and keeps others out.
proc fence_units {name type boxes prefixes {exceptions {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set count 0
  foreach inst [$block getInsts] {
    set excepted 0
    foreach exception $exceptions {
      if {[string match $exception* [$inst getName]]} {
        set excepted 1
      }
    }
    if {$excepted} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match $prefix* [$inst getName]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name: $count cells"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] xMax] / $dbu}]
set die_height [expr {[[$block getDieArea] yMax] / $dbu}]
set spine_bottom $die_height
set spine_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    set spine_bottom [expr {min($spine_bottom, [$box yMin] / $dbu)}]
    set spine_top [expr {max($spine_top, [$box yMax] / $dbu)}]
  }
}
set upper_tile_top [expr {[[[$block findInst u_tile_0] getBBox] yMax] / $dbu}]
set hold_pins {}
for {set tile 0} {$tile < 8} {incr tile} {
  set box [[[$block findInst u_tile_$tile] findITerm hold] getBBox]
  lappend hold_pins [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
}
set hold_x [expr {([tcl::mathfunc::min {*}$hold_pins] + [tcl::mathfunc::max {*}$hold_pins]) / 2}]
set hold_left [expr {$hold_x - 12.0}]
set hold_right [expr {$hold_x + 12.0}]
set hold_bottom [expr {($spine_bottom + $spine_top) / 2 - 9.0}]
set hold_top [expr {$hold_bottom + 18.0}]
fence_units hold EXCLUSIVE [list [list $hold_left $hold_bottom $hold_right $hold_top]] \
  {u_hold_control. u_core_reset.} \
  {u_hold_control.tile_hold_q u_hold_control.group_hold_q u_hold_control.unit_hold_q}

fence_units register_clock EXCLUSIVE \
  [list [list [expr {$die_width / 2 - 115}] [expr {$upper_tile_top + 1.08}] [expr {$die_width / 2 + 115}] $die_height]] \
  {u_register_port. u_register_reset.}

# exchange registers
# A lane result may travel from one end of the spine to the other. The
# transfer registers that capture the results in T, the queue head
# registers, the observe registers, the E-stage selects and the cycle
# counters that the hold steps are set down in the band between the SRAM
# rows, within 100 um of the centre and clear of the hold fence, so that a
# result crosses at most half the spine in T. Every source bit feeds the
# same bit of all 24 destination multiplexers, so each half of the centre
# holds the transfer registers of the tiles on its side, and the west head
# registers or the east ones, in 32 bit slices, narrow columns in the same
# order on both sides. The placer gathers each multiplexer bit between its
# two slices, 114 um apart. Set down by tile (C16s), every slice spanned
# 200 um and each register drove its 24 loads through 570 ps of buffers; in
# one set of slices across both halves (C16), the far tiles' results
# crossed 450 um in T. The registers stay fixed through global placement and
# are released for repair and legalization. The import registers are free,
# so that each bit settles between its slices and its tile.
proc set_down {insts left right bottom top first_row} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {[$box yMin] / double($dbu)}]
    if {$y >= $bottom && $y + 0.27 <= $top && [$box xMin] / double($dbu) <= $left && [$box xMax] / double($dbu) >= $right} {
      lappend rows [list $y [$box xMin] [[$row getSite] getWidth]]
    }
  }
  set rows [lsort -real -index 0 [lsort -unique $rows]]
  set rows [lmap {even odd} $rows {expr {$first_row ? $odd : $even}}]
  set rows [lsearch -all -inline -not $rows {}]
  set per_row [expr {int(ceil(double([llength $insts]) / [llength $rows]))}]
  set step [expr {($right - $left) / $per_row}]
  set index 0
  foreach inst $insts {
    lassign [lindex $rows [expr {$index / $per_row}]] y row_x site
    set x [expr {$left + ($index % $per_row + 0.5) * $step}]
    $inst setLocation [expr {$row_x + $site * round(($x * $dbu - $row_x) / $site)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr index
  }
}

# registers by name pattern, in name order
proc registers {pattern} {
  set insts {}
  foreach cell [get_cells -quiet $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isSequential]} {
      lappend insts [list [get_full_name $cell] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $insts] {lindex $pair 1}
}

set band_bottom [expr {$spine_bottom + 42.0 + 1.08}]
set band_top [expr {$spine_top - 42.0 - 1.08}]
set centre [expr {$die_width / 2}]
set quarters [list [expr {$centre - 100}] [expr {$centre - 57}] [expr {$hold_left - 2}] \
  [expr {$hold_right + 2}] [expr {$centre + 57}] [expr {$centre + 100}]]
set fixed {}
set slice_width [expr {([lindex $quarters 2] - [lindex $quarters 0]) / 32.0}]
foreach side {west east} first_column {0 2} {
  set sources {}
  for {set tile 0} {$tile < 8} {incr tile} {
    if {$tile % 4 >= $first_column && $tile % 4 < $first_column + 2} {
      for {set lane 0} {$lane < $spine_lanes} {incr lane} {
        lappend sources [list transfer_q [expr {$tile * $spine_lanes + $lane}]]
      }
    }
  }
  foreach word {0 1} {
    lappend sources [list ${side}_head_q $word]
  }
  foreach word [expr {$side eq "west" ? {0 1} : {2 3}}] {
    lappend sources [list vector_head_q $word]
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    set insts {}
    foreach source $sources {
      lassign $source name word
      lappend insts {*}[registers "u_exchange.$name\\\[[expr {32 * $word + $bit}]\\\]*"]
    }
    set left [expr {[lindex $quarters [expr {$side eq "west" ? 0 : 3}]] + $bit * $slice_width}]
    set_down $insts $left [expr {$left + $slice_width}] $band_bottom $band_top 0
    lappend fixed {*}$insts
  }
}
set insts {}
foreach pattern {u_observe.* u_exchange_select.group_q* u_exchange_select.index_q* u_exchange_select.load_q* u_control_registers.count_* u_control_registers.low_full_q*} {
  lappend insts {*}[registers $pattern]
}
set half [expr {[llength $insts] / 2}]
set_down [lrange $insts 0 [expr {$half - 1}]] [lindex $quarters 0] [lindex $quarters 2] $band_bottom $band_top 1
set_down [lrange $insts $half end] [lindex $quarters 3] [lindex $quarters 5] $band_bottom $band_top 1
lappend fixed {*}$insts
puts "set down [llength $fixed] exchange registers about the centre"

# link receive queues
# Each receive queue sits at its end of the band, beside its link port. In
# C24 the queues settled 215 to 245 um inland, and rx_valid, which arrives at
# 55% of the period, took 150 ps of repeaters to reach them, while their head
# candidates had 470 ps to spare on the way to the centre's head registers.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
fence_units west_receive EXCLUSIVE [list [list [expr {$core_left + 1}] $band_bottom [expr {$core_left + 61}] $band_top]] \
  {u_west_receive.}
fence_units east_receive EXCLUSIVE [list [list [expr {$core_right - 61}] $band_bottom [expr {$core_right - 1}] $band_top]] \
  {u_east_receive.}

# SRAM outlines by lane
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    dict set srams $lane [$inst getBBox]
  }
}

# address selects beside their SRAMs
# Each group's held address, its select and the cells that drive its address
# pins go into the gap west of the group's middle SRAM, at the height of the
# address pins. The next-address registers and the flop that picks between
# them stay free, since the load port and lane 0's SRAM output reach them
# from afar, and so do the group's copy of the hold and its fetch-valid flag,
# which comes from lane 0's SRAM up to 640 um away and must settle on the
# way. They are released with the exchange registers.
set group_cells {}
dict for {name group} $address_group {
  dict lappend group_cells $group [$block findInst $name]
}
set middle [expr {$spine_lanes / 2}]
for {set group 0} {$group < 8} {incr group} {
  set insts {}
  if {[dict exists $group_cells $group]} {
    lappend insts {*}[dict get $group_cells $group]
  }
  for {set bit [expr {8 * $group}]} {$bit < 8 * ($group + 1)} {incr bit} {
    lappend insts {*}[registers "u_sequencer.read_address_q\\\[$bit\\\]*"]
  }
  foreach cell [get_cells -quiet "u_sequencer.g_group\\\[$group\\\].*"] {
    if {![string match *tile_valid_q* [get_full_name $cell]]} {
      lappend insts [sta::sta_to_db_inst $cell]
    }
  }
  set west [dict get $srams [expr {$group * $spine_lanes + $middle - 1}]]
  set east [dict get $srams [expr {$group * $spine_lanes + $middle}]]
  set left [expr {[$west xMax] / $dbu + 1.5}]
  set right [expr {[$east xMin] / $dbu - 1.5}]
  if {$group < 4} {
    set bottom [expr {[$east yMin] / $dbu}]
    set top [expr {$bottom + 8.0}]
  } else {
    set top [expr {[$east yMax] / $dbu}]
    set bottom [expr {$top - 8.0}]
  }
  set_down [lsort -unique $insts] $left $right $bottom $top 0
  lappend fixed {*}[lsort -unique $insts]
  puts "address group $group: [llength [lsort -unique $insts]] cells at x $left to $right"
}

# Every lane result crosses the centre on its way to the 24 multiplexers, so
# the multiplexer cells get a site of room on each side, which spreads them
# and the pins that the results reach over more routing.
set_placement_padding -instances [get_cells u_exchange.g_destination*] -left 1 -right 1

# port buffers
buffer_ports -inputs -outputs

# global placement
# The cluster's own cells fill about a tenth of the free rows, so the target
# density mainly sets how tightly each unit gathers around its macro pins.
# The placer buffers and sizes only once the overflow is below 0.2, and
# weights late nets by slack at most twice over. Its first pass otherwise
# comes at an overflow near 0.28, while the cells still sit in heaps about
# the fixed registers. In C13a it added two thirds of the cell area there,
# the overflow went back up to 0.46 and the spreading started over. In C13c,
# on a slightly changed netlist, the overflow then crept up from iteration
# 240 while the density weight stood still, the wire length tripled within
# 20 iterations, and the second pass added five times the cell area for the
# stretched wires. With no buffering in the placer at all the runs converged
# but left twice the short gcell edges, and their slack moved by 127 ps
# between two seeds (C13i, C13j), against 15 ps over three seeds here.
global_placement -timing_driven -routability_driven -density 0.6 -random_seed 1 \
  -keep_resize_below_overflow 0.2 -timing_driven_net_weight_max 2
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# second round on the legal placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_design_area

# failing ends by start and end register, bit indices folded
proc report_failing_classes {} {
  set classes {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set names {}
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
      set name [get_full_name $point]
      regsub -all {\[[0-9]+\]} $name {[*]} name
      regsub {\$.*} $name {} name
      regsub {^u_tile_[0-9]/} $name {u_tile_*/} name
      lappend names $name
    }
    set key [join $names " -> "]
    set slack [get_property $path slack]
    if {![dict exists $classes $key]} {
      dict set classes $key [list $slack 0]
    }
    lassign [dict get $classes $key] worst count
    dict set classes $key [list [expr {min($worst, $slack)}] [incr count]]
  }
  puts "failing ends by class: worst slack, ends, start -> end"
  foreach {key value} [lsort -stride 2 -index {1 0} -real $classes] {
    puts [format "%9.1f %6d  %s" {*}$value $key]
  }
}

report_failing_classes

# cell counts
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# supplies of the cells that this step added
global_connect

write_db $::env(BUILD)/5_place.odb
write_def $::env(BUILD)/5_place.def

# congestion
# Global routes of the placed cluster, for the congestion they show and a
# second reading of timing on their layers; the checkpoint above is without
# them.
global_route -allow_congestion -congestion_report_file $::env(BUILD)/5_place.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_failing_classes
