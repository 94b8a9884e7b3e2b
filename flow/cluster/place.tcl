# Cluster placement with timing repair on estimated wires

read_db $::env(BUILD)/4_pdn.odb
source flow/cluster/views.tcl
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# tile branches and long nets
# hold and the synchronized reset reach every cluster register, but the tiles
# take them 72% and 50% into the cycle. A copy of each net's driver serves
# the eight tile pins alone. These branches, the hold requests, the
# configuration bus and the link inputs that reach the hold keep to M6 and
# M7, since each crosses half the die. The lane results and import words
# take every layer: held to M6 and M7, their 1,792 wires overfill the spine.
proc split_tile_branch {pin} {
  set block [ord::get_db_block]
  set net [[[$block findInst u_tile_0] findITerm $pin] getNet]
  set driver [[$net getFirstOutput] getInst]
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_tiles"]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set branch [odb::dbNet_create $block "[$net getName]_tiles"]
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $branch
    }
  }
  for {set tile 0} {$tile < 8} {incr tile} {
    set iterm [[$block findInst u_tile_$tile] findITerm $pin]
    $iterm disconnect
    $iterm connect $branch
  }
  puts "tile branch of [$net getName]: [$copy getName] drives [$branch getName]"
  return [list [$copy getName] [$branch getName]]
}

lassign [split_tile_branch hold] hold_copy hold_branch
lassign [split_tile_branch rst_n] reset_copy reset_branch
set upper_nets [list $hold_branch $reset_branch]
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
# The register-clock logic goes in the strip above the upper tiles. Each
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
  [list u_hold_control. u_core_reset. $hold_copy $reset_copy]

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
  foreach cell [get_cells $pattern] {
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

# Every lane result crosses the centre on its way to the 24 multiplexers, so
# the multiplexer cells get a site of room on each side, which spreads them
# and the pins that the results reach over more routing.
set_placement_padding -instances [get_cells u_exchange.g_destination*] -left 1 -right 1

# port buffers
buffer_ports -inputs -outputs

# global placement
# The cluster's own cells fill about a tenth of the free rows, so the target
# density mainly sets how tightly each unit gathers around its macro pins.
global_placement -timing_driven -routability_driven -density 0.6 -random_seed 1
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
