# Floorplan targets of a placed level (tile or cluster), read from its .odb
#   CHECK_LEVEL=tile|cluster CHECK_DB=FILE.odb SPINE_ORDER=floorplan/spine_order.tcl

set level $::env(CHECK_LEVEL)
if {$level ni {tile cluster}} {
  error "CHECK_LEVEL must be tile or cluster, not $level"
}
read_db $::env(CHECK_DB)
source $::env(SPINE_ORDER)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set passed 0
set failed 0
set listed 0

# A miss that signoff/pending lists under floorplan_LEVEL_CHECK is reported
# but does not fail the run
set pending_keys {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $file
}

proc result {name ok detail} {
  global passed failed listed level pending_keys
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } elseif {"floorplan_${level}_$name" in $pending_keys} {
    puts "FAIL $name (pending as floorplan_${level}_$name): $detail"
    incr listed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc um {value} {
  expr {$value / $::dbu}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

# Box of an instance's pin in the die, in um, or nothing.
proc pin_boxes {inst term_name} {
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL"} {
    return {}
  }
  list [box_um [$iterm getBBox]]
}

proc centre_x {boxes} {
  set sum 0.0
  foreach box $boxes {
    set sum [expr {$sum + ([lindex $box 0] + [lindex $box 2]) / 2}]
  }
  expr {$sum / [llength $boxes]}
}

proc centre_y {boxes} {
  set sum 0.0
  foreach box $boxes {
    set sum [expr {$sum + ([lindex $box 1] + [lindex $box 3]) / 2}]
  }
  expr {$sum / [llength $boxes]}
}

# sort instances
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# utilization
# The tile is sized for 64% of its core in placed cells, taps included, and
# passes from 60 to 68%. The cluster's own cells and taps fill at most half
# of the rows that the floorplan left free around its macros.
if {$level eq "tile"} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set macro_area 0.0
  foreach macro $macros {
    set master [$macro getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  result utilization [expr {$utilization >= 0.60 && $utilization <= 0.68}] \
    [format "%.1f%% of %.0f um2 of core (target 64%%, 60 to 68%%)" [expr {100 * $utilization}] $core_area]
} else {
  set row_area 0.0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  if {$row_area <= 0} {
    result utilization 0 "no rows"
  } else {
    set utilization [expr {$cell_area / $row_area}]
    result utilization [expr {$utilization <= 0.50}] \
      [format "%.1f%% of %.0f um2 of rows (limit 50%%)" [expr {100 * $utilization}] $row_area]
  }
}

# keep-outs
# No cell inside a hard placement blockage, nor within 1 um of a macro.
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [list blockage [box_um [$blockage getBBox]]]
  }
}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  lappend keepouts [list [$macro getName] [list [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]]]
}
set intruders {}
foreach cell $cells {
  if {![$cell isPlaced]} {
    lappend intruders "[$cell getName] (unplaced)"
    continue
  }
  set box [box_um [$cell getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box [lindex $keepout 1]]} {
      lappend intruders "[$cell getName] in [lindex $keepout 0]"
      break
    }
  }
}
result keepouts [expr {[llength $intruders] == 0}] \
  "[llength $keepouts] keep-outs, [llength $intruders] cells inside [lrange $intruders 0 4]"

# routing layers
# Signals stay at or under the level's top layer. Supply wiring may use M6 in
# the tile and M8 and M9 in the cluster, which carry nothing else.
set signal_top [dict get {tile 5 cluster 7} $level]
set supply_top [dict get {tile 6 cluster 9} $level]
set setting [$block getMaxRoutingLayer]
result routing_setting [expr {$setting >= 1 && $setting <= $signal_top}] \
  "signal routing up to M$setting (limit M$signal_top)"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set number [layer_number [[$box getTechLayer] getName]]
      set limit [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
      if {$number > $limit} {
        lappend high "pin [$bterm getName] on M$number"
      }
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_top : $signal_top}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [layer_number [$layer getName]] > $limit} {
        lappend high "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[layer_number [$layer getName]] > $limit} {
        lappend high "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
result routing_layers [expr {[llength $high] == 0}] "[llength $high] above their layer [lrange $high 0 4]"

if {$level eq "tile"} {
  # spine edge
  # Every spine port is one M5 pin on the south edge within 0.5 um of its
  # place in the spine order; the scan and test ports are on the north edge.
  set expected [spine_pins $die_width]
  set misplaced {}
  set order {}
  set spine_ports {}
  foreach pin $expected {
    lassign $pin port x
    lappend spine_ports $port
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      lappend misplaced "$port missing"
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [concat [box_um $box] [[$box getTechLayer] getName]]
      }
    }
    if {[llength $boxes] != 1} {
      lappend misplaced "$port has [llength $boxes] shapes"
      continue
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1 layer
    set centre [expr {($x0 + $x1) / 2}]
    if {$y0 > 0.001 || $layer ne "M5" || abs($centre - $x) > 0.5} {
      lappend misplaced [format "%s at (%.3f %.3f) on %s, expected x %.3f on the south edge on M5" $port $centre $y0 $layer $x]
    }
    lappend order [list $port $centre]
  }
  result spine_pins [expr {[llength $misplaced] == 0}] "[llength $expected] ports, [llength $misplaced] off [lrange $misplaced 0 3]"
  set sorted [lmap pin [lsort -real -index 1 $order] {lindex $pin 0}]
  result spine_order [expr {$sorted eq [lmap pin $order {lindex $pin 0}]}] "left to right as in the spine order"
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || [$bterm getName] in $spine_ports} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[um [$box yMax]] < $die_height - 0.001} {
          lappend wrong [$bterm getName]
        }
      }
    }
  }
  result north_pins [expr {[llength $wrong] == 0}] "[llength $wrong] other ports off the north edge [lrange $wrong 0 4]"
}

if {$level eq "cluster"} {
  # tiles
  set tiles {}
  for {set tile 0} {$tile < 8} {incr tile} {
    set inst [$block findInst u_tile_$tile]
    if {$inst eq "NULL"} {
      result tiles 0 "u_tile_$tile missing"
      continue
    }
    dict set tiles $tile $inst
  }
  set centre_line [expr {$die_height / 2}]
  set rows {upper {} lower {}}
  dict for {tile inst} $tiles {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict lappend rows [expr {$y0 > $centre_line ? "upper" : "lower"}] [list $tile $x0 $x1 $y0 $y1 [$inst getOrient]]
  }

  # macro orientation
  # Upper tiles R0 and lower tiles MX, so both rows face the spine.
  set wrong {}
  foreach row {upper lower} {
    set want [expr {$row eq "upper" ? "R0" : "MX"}]
    foreach entry [dict get $rows $row] {
      if {[lindex $entry 5] ne $want} {
        lappend wrong "u_tile_[lindex $entry 0] [lindex $entry 5] in the $row row"
      }
    }
  }
  result tile_orientation [expr {[llength $wrong] == 0 && [llength [dict get $rows upper]] == 4}] \
    "[llength [dict get $rows upper]] upper, [llength [dict get $rows lower]] lower, [llength $wrong] wrong [lrange $wrong 0 3]"

  # channels
  set widths {}
  set bad {}
  foreach row {upper lower} {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set width [expr {[lindex $sorted $i 1] - [lindex $sorted [expr {$i - 1}] 2]}]
      lappend widths [format %.3f $width]
      if {$width <= 0 || $width > 12.0} {
        lappend bad [format "%.3f um right of u_tile_%s" $width [lindex $sorted [expr {$i - 1}] 0]]
      }
    }
  }
  result channels [expr {[llength $bad] == 0}] "widths [lsort -unique $widths] um (limit 12) [lrange $bad 0 3]"

  # spine pins of every tile, in order and on the edge that faces the spine
  set wrong {}
  dict for {tile inst} $tiles {
    set tile_box [box_um [$inst getBBox]]
    set tile_width [expr {[lindex $tile_box 2] - [lindex $tile_box 0]}]
    set upper [expr {[lindex $tile_box 1] > $centre_line}]
    set edge [expr {$upper ? [lindex $tile_box 1] : [lindex $tile_box 3]}]
    set order {}
    foreach pin [spine_pins $tile_width] {
      lassign $pin port x
      set boxes [pin_boxes $inst $port]
      if {![llength $boxes]} {
        lappend wrong "u_tile_$tile/$port missing"
        continue
      }
      set y [expr {$upper ? [lindex $boxes 0 1] : [lindex $boxes 0 3]}]
      if {abs($y - $edge) > 0.001} {
        lappend wrong "u_tile_$tile/$port off the spine edge"
      }
      if {abs([centre_x $boxes] - [lindex $tile_box 0] - $x) > 0.5} {
        lappend wrong [format "u_tile_%s/%s at x %.3f, spine order %.3f" $tile $port [expr {[centre_x $boxes] - [lindex $tile_box 0]}] $x]
      }
      lappend order [list $port [centre_x $boxes]]
    }
    if {[lmap pin [lsort -real -index 1 $order] {lindex $pin 0}] ne [lmap pin $order {lindex $pin 0}]} {
      lappend wrong "u_tile_$tile out of spine order"
    }
  }
  result tile_pins [expr {[llength $wrong] == 0}] "[llength $wrong] wrong [lrange $wrong 0 3]"

  # SRAMs
  # SRAM g lies under the instr pins of lane g mod L of tile g div L, between
  # that tile and the spine centre, with its read-data pins nearer the tile
  # than its middle.
  set srams 0
  set wrong {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    incr srams
    if {![regexp {g_lane\\?\[(\d+)\\?\]} [$macro getName] -> lane]} {
      lappend wrong "[$macro getName] has no lane index"
      continue
    }
    set tile [expr {$lane / $spine_lanes}]
    set tile_inst [dict get $tiles $tile]
    set instr_boxes {}
    set slot [expr {$lane % $spine_lanes}]
    for {set bit [expr {64 * $slot}]} {$bit < 64 * ($slot + 1)} {incr bit} {
      lappend instr_boxes {*}[pin_boxes $tile_inst "instr\[$bit\]"]
    }
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    lassign [box_um [$tile_inst getBBox]] tx0 ty0 tx1 ty1
    set group [centre_x $instr_boxes]
    if {$group < $x0 || $group > $x1} {
      lappend wrong [format "lane %d SRAM at x %.3f-%.3f, its instr pins at %.3f" $lane $x0 $x1 $group]
    }
    set upper [expr {$ty0 > $centre_line}]
    if {($upper && ($y1 > $ty0 || $y0 < $centre_line - 1.0)) || (!$upper && ($y0 < $ty1 || $y1 > $centre_line + 1.0))} {
      lappend wrong "lane $lane SRAM not between its tile and the spine centre"
    }
    set read_y [centre_y [concat {*}[lmap bit {0 31 63} {pin_boxes $macro "rd_out\[$bit\]"}]]]
    set middle [expr {($y0 + $y1) / 2}]
    set tile_edge [expr {$upper ? $ty0 : $ty1}]
    if {abs($read_y - $tile_edge) >= abs($middle - $tile_edge)} {
      lappend wrong "lane $lane SRAM [$macro getOrient] has read data away from its tile"
    }
  }
  result srams [expr {$srams == 8 * $spine_lanes && [llength $wrong] == 0}] "$srams SRAMs, [llength $wrong] wrong [lrange $wrong 0 3]"

  # port edges
  # Load, result and scan on the south edge, links east and west, the
  # register port and its clock north, clk and rst_n west at the spine.
  set sides {
    south {load_* result_* scan_* test_mode}
    east {east_*}
    west {west_* clk rst_n}
    north {reg_*}
  }
  set wrong {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    set name [$bterm getName]
    set want ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set want $side
        }
      }
    }
    foreach bpin [$bterm getBPins] {
      lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
      set side [expr {$y0 < 0.001 ? "south" : $y1 > $die_height - 0.001 ? "north" : $x0 < 0.001 ? "west" : $x1 > $die_width - 0.001 ? "east" : "inside"}]
      if {$side ne $want} {
        lappend wrong "$name $side, expected $want"
      }
    }
  }
  result port_edges [expr {$ports > 0 && [llength $wrong] == 0}] "$ports ports, [llength $wrong] wrong [lrange $wrong 0 4]"

  # clk between the SRAM rows
  set clock_pin [[$block findBTerm clk] getBPins]
  lassign [box_um [[lindex $clock_pin 0] getBBox]] x0 y0 x1 y1
  set spine_low [expr {[lindex [lsort -real -index 4 [dict get $rows lower]] end 4]}]
  set spine_high [expr {[lindex [lsort -real -index 3 [dict get $rows upper]] 0 3]}]
  result clock_entry [expr {$y0 > $spine_low && $y1 < $spine_high}] \
    [format "clk at y %.3f, spine from %.3f to %.3f" [expr {($y0 + $y1) / 2}] $spine_low $spine_high]

  # bump mesh
  set mesh {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach layer {M8 M9} {
      set found 0
      if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
              set found 1
            }
          }
        }
      }
      if {!$found} {
        lappend mesh "$name has no $layer"
      }
    }
  }
  result supply_mesh [expr {[llength $mesh] == 0}] "VDD and VSS on M8 and M9 [join $mesh {, }]"
}

puts "$passed passed, $failed failed, $listed failed as pending"
if {$failed} {
  exit 1
}
