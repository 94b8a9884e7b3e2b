# Cluster placement with timing repair on estimated wires

read_db $::env(BUILD)/4_pdn.odb
source flow/cluster/views.tcl
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# tile branches and long nets
# hold and the synchronized reset reach every cluster register, but the tiles
# take them 72% and 50% into the cycle. Each tile pin gets its own copy of
# the net's driver. The hold's other consumers are split the same way, one
# copy for each SRAM group's address select and one for each unit, so that
# every branch is a single run from the hold fence to its consumer instead
# of a share of one wandering tree. These branches, the hold requests, the
# configuration bus and the link inputs that reach the hold keep to M6 and
# M7, since each crosses up to half the die. The lane results and import
# words take every layer: held to M6 and M7, their 1,792 wires overfill the
# spine.
proc split_branch {net sinks suffix} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_$suffix"]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set branch [odb::dbNet_create $block "[$net getName]_$suffix"]
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $branch
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $branch
  }
  return [list [$copy getName] [$branch getName]]
}

source $::env(SPINE_ORDER)
set block [ord::get_db_block]
set copies {}
set branches {}
set tile_hold_net [[[$block findInst u_tile_0] findITerm hold] getNet]
foreach pin {hold rst_n} {
  set net [[[$block findInst u_tile_0] findITerm $pin] getNet]
  lappend copies [[[$net getFirstOutput] getInst] getName]
  for {set tile 0} {$tile < 8} {incr tile} {
    set iterm [[$block findInst u_tile_$tile] findITerm $pin]
    lassign [split_branch $net [list $iterm] tile$tile] copy branch
    lappend copies $copy
    lappend branches $branch
  }
}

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

# consumer of each remaining hold sink
# A cell belongs to an SRAM group when it is one of the group's address
# drivers or gates, or when every load it drives is. Other cells go by unit.
proc group_of {name address_group} {
  if {[dict exists $address_group $name]} {
    return [dict get $address_group $name]
  }
  if {[regexp {^u_sequencer\.g_group\\?\[(\d+)\\?\]} $name -> group]} {
    return $group
  }
  if {[regexp {^u_sequencer\.read_address_q\\?\[(\d+)\\?\]} $name -> bit]} {
    return [expr {$bit / 8}]
  }
  return ""
}

proc hold_consumer {inst address_group} {
  set name [$inst getName]
  if {[string match u_hold_control.* $name] || [string match *_tile? $name]} {
    return ""
  }
  set group [group_of $name $address_group]
  if {$group ne ""} {
    return group$group
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend groups [group_of [[$load getInst] getName] $address_group]
      }
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
    return group[lindex $groups 0]
  }
  foreach {prefix consumer} {
    u_east_ east u_west_ west u_result_queue. result u_observe. result
    u_control_registers. counters u_exchange_select. select u_exchange. exchange
    u_sequencer. sequencer u_vector_queue. vectors u_load_port. load
  } {
    if {[string match $prefix* $name]} {
      return $consumer
    }
  }
  return ""
}

# Both polarities of the hold are split: the net at the tiles' old driver
# and the one in front of it, where synthesis left loads on each.
set hold_nets [list $tile_hold_net]
set group_sinks {}
set inputs [lsearch -all -inline -not [lmap iterm [[[$tile_hold_net getFirstOutput] getInst] getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}
}] NULL]
if {[llength $inputs] == 1} {
  lappend hold_nets [lindex $inputs 0]
}

# Where the hold's driver and a cell that it drives are both inverters, that
# cell's output equals the net in front of the driver. Group pins behind such
# a shared inverter move to their group's copy of that net's driver, so that
# both polarities of a group's select come from its own branches.
set inverted_sinks {}
set hold_driver [[$tile_hold_net getFirstOutput] getInst]
if {[llength $hold_nets] == 2 && [string match INV* [[$hold_driver getMaster] getName]]} {
  foreach iterm [$tile_hold_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match INV* [[$inst getMaster] getName]]
        || [string match u_hold_control.* [$inst getName]] || [string match *_tile? [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set group [group_of [[$load getInst] getName] $address_group]
        if {[$load isInputSignal] && $group ne ""} {
          dict lappend inverted_sinks group$group $load
        }
      }
    }
  }
}

foreach net $hold_nets {
  set sinks {}
  if {$net eq [lindex $hold_nets 1]} {
    set sinks $inverted_sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set consumer [hold_consumer [$iterm getInst] $address_group]
    if {$consumer ne ""} {
      dict lappend sinks $consumer $iterm
    }
  }
  set driver_name [[[$net getFirstOutput] getInst] getName]
  lappend copies $driver_name
  dict for {consumer iterms} $sinks {
    if {[regexp {^group(\d+)$} $consumer -> group]} {
      foreach iterm $iterms {
        dict lappend group_sinks $group [$iterm getInst]
      }
    }
    lassign [split_branch $net $iterms $consumer] copy branch
    lappend copies $copy
    lappend branches $branch
    puts "hold branch $branch: $copy drives [llength $iterms] pins of $consumer"
  }
}

set upper_nets $branches
foreach pin [get_pins {u_tile_*/hold_req u_tile_*/cfg_*}] {
  lappend upper_nets [get_full_name [get_nets -of_objects $pin]]
}
foreach port [get_ports {east_rx_valid east_tx_ready west_rx_valid west_tx_ready}] {
  lappend upper_nets [get_full_name [get_nets -of_objects $port]]
}
set upper_nets [get_nets [lsort -unique $upper_nets]]

# the layout tool's own settings for this step
source $::env(CLUSTER_SETTINGS)

# unit regions
# The hold logic sits on the spine's centre line, midway between the hold
# pins of the outer tiles, so that the longest hold request and the longest
# hold branch are equally short. The core reset synchronizer and its tile
# branch join it, since the tiles' reset pins lie beside their hold pins.
# So do the fetch-valid flags. The tiles' copies take END from the first
# SRAM at the west end of the spine and reach tiles at both ends, so that
# each half of that way falls in its own cycle. The register-clock logic goes
# in the strip above the upper tiles. Each
# region is a fence that holds the unit's cells and keeps others out.
proc fence_units {name type boxes prefixes} {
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
  [concat u_hold_control. u_core_reset. u_sequencer.fetch_valid_q u_sequencer.tile_valid_q [lsort -unique $copies]]

fence_units register_clock EXCLUSIVE \
  [list [list [expr {$die_width / 2 - 115}] [expr {$upper_tile_top + 1.08}] [expr {$die_width / 2 + 115}] $die_height]] \
  {u_register_port. u_register_reset.}

# exchange destinations
# A lane result may travel from one end of the spine to the other. The import
# and observe registers, the E-stage selects and the cycle counters that the
# hold steps are set down in the band between the SRAM rows, within 100 um of
# the centre and clear of the hold fence, so that a result crosses about half
# the spine into them and an import word the other half out to its tile,
# inside the tile's input budget. Each tile's import registers take the
# quarter of that stretch on its own side and the half of the band nearer
# its row. They stay fixed through global placement, which then gathers the
# multiplexers between the lanes and their registers, and are released for
# repair and legalization.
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
set band_middle [expr {($band_bottom + $band_top) / 2}]
set centre [expr {$die_width / 2}]
set quarters [list [expr {$centre - 100}] [expr {$centre - 57}] [expr {$hold_left - 2}] \
  [expr {$hold_right + 2}] [expr {$centre + 57}] [expr {$centre + 100}]]
set windows [list [lrange $quarters 0 1] [lrange $quarters 1 2] [lrange $quarters 3 4] [lrange $quarters 4 5]]
set fixed {}
for {set tile 0} {$tile < 8} {incr tile} {
  lassign [lindex $windows [expr {$tile % 4}]] left right
  set insts {}
  for {set bit [expr {64 * $tile}]} {$bit < 64 * ($tile + 1)} {incr bit} {
    lappend insts {*}[registers "u_exchange.import_q\\\[$bit\\\]*"]
  }
  if {$tile < 4} {
    set_down $insts $left $right $band_middle $band_top 0
  } else {
    set_down $insts $left $right $band_bottom $band_middle 0
  }
  lappend fixed {*}$insts
}
set insts {}
foreach pattern {u_observe.* u_exchange_select.group_q* u_exchange_select.index_q* u_exchange_select.load_q* u_control_registers.count_* u_control_registers.low_full_q*} {
  lappend insts {*}[registers $pattern]
}
set half [expr {[llength $insts] / 2}]
set_down [lrange $insts 0 [expr {$half - 1}]] [lindex $quarters 0] [lindex $quarters 2] $band_bottom $band_top 1
set_down [lrange $insts $half end] [lindex $quarters 3] [lindex $quarters 5] $band_bottom $band_top 1
lappend fixed {*}$insts
puts "set down [llength $fixed] exchange destination registers about the centre"

# SRAM outlines by lane
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    dict set srams $lane [$inst getBBox]
  }
}

# address selects beside their SRAMs
# Each group's held address, its hold gate, the cells that take its hold
# branch and the cells that drive its address pins go into the gap west of
# the group's middle SRAM, at the height of the address pins, so that the
# branch runs on M6 and M7 all the way and the late hold ends one select away
# from the pins. The next-address registers and the flop that picks between
# them stay free, since the load port writes them in the cycle that its beat
# arrives. They are released with the exchange registers.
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
  if {[dict exists $group_sinks $group]} {
    lappend insts {*}[dict get $group_sinks $group]
  }
  for {set bit [expr {8 * $group}]} {$bit < 8 * ($group + 1)} {incr bit} {
    lappend insts {*}[registers "u_sequencer.read_address_q\\\[$bit\\\]*"]
  }
  foreach cell [get_cells -quiet "u_sequencer.g_group\\\[$group\\\].*"] {
    lappend insts [sta::sta_to_db_inst $cell]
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
