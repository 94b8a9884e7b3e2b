# Timing-driven placement of the tile at the slow corner

source flow/platform.tcl
read_db $::env(BUILD)/4_scan.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLACE_SETTINGS)
source $::env(PLATFORM_DIR)/setRC.tcl
# As in synthesis, except that the scan flops may now be sized. Buffers and
# inverters stay LVT: SLVT is kept for logic, where it gains more a cell, and
# the tile stays well under its SLVT share (28% of cells) so that the cluster
# as a whole does too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DFFL* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
set_routing_layers -signal M2-M5 -clock M2-M5

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Register banks along the spine edge. Lane k's two banks go in the k-th
# column of the width, under that lane's logic and over its SRAM, in a band
# deep enough for their cells at the band's density. The band leaves shallow
# notches at the result pins for the flops that drive them, whose output
# budgets leave no time for a wire across it.
# It also starts a few rows above the edge, so that the port buffers stay at
# their pins. Legalizing pushed them out of the band to its far side (24 um
# away) when it reached the edge.
set bank_density 0.75
set port_rows 4
set bank_cell {^g_bank\[([0-9]+)\]\.u_bank\.}
set lanes 0
foreach inst [$block getInsts] {
  if {[regexp $bank_cell [string map {\\ {}} [$inst getName]] -> bank]} {
    set lane [expr {$bank / 2}]
    lappend bank_cells($lane) $inst
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}

# Port buffers, so that every switching port sees one cell
buffer_ports -inputs -outputs

# Output flops and their notches, one per lane's results. The results leave
# only 114 ps for clock to output, so each notch holds its flops and their
# port buffers, both sized up here and kept from repair. The second repair
# round resizes every cell together and shrank the flops that the first had
# sized up, and port buffers left outside the notch were pushed beyond the
# bank band, 25 um from their pins. The hold request flops stay free: they
# end the F path from the instruction pins, and their 190 ps to the port let
# the placer set them beside the arbiter instead.
set row [expr {int(0.27 * $dbu)}]
set margin [expr {int(1.0 * $dbu)}]
set output_density 0.5
set notches {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ports {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend ports "result\[$bit\]"
  }
  lappend notches [list results_$lane $ports "^g_lane\\\[$lane\\\]\\.u_lane\\.result_n\\\[" SDFHx4_ASAP7_75t_SL]
}
set notch_boxes {}
foreach notch $notches {
  lassign $notch name ports pattern flop_cell
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      replace_cell $inst $flop_cell
      lappend cells $inst
    }
  }
  set flops [llength $cells]
  set left 1e12
  set right -1e12
  foreach port $ports {
    set term [$block findBTerm $port]
    set box [lindex [$term getBBox] 0]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set buffer [[[$term getNet] getFirstOutput] getInst]
    replace_cell $buffer BUFx6f_ASAP7_75t_L
    lappend cells $buffer
  }
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set left [expr {max([$core xMin], $left - $margin)}]
  set right [expr {min([$core xMax], $right + $margin)}]
  set width [expr {max($right - $left, int(6.0 * $dbu))}]
  set left [expr {max([$core xMin], ($left + $right - $width) / 2)}]
  set right [expr {min([$core xMax], $left + $width)}]
  set height [expr {max(4 * $row, int(ceil($area / $output_density / ($right - $left) / $row)) * $row)}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left [$core yMin] $right [expr {[$core yMin] + $height}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
    $inst setDoNotTouch 1
  }
  lappend notch_boxes [list $left $right [expr {[$core yMin] + $height}]]
  puts [format "%s: %d flops and their port buffers in %.2f x %.2f um" $name $flops \
    [expr {double($right - $left) / $dbu}] [expr {double($height) / $dbu}]]
}
set notch_boxes [lsort -integer -index 0 $notch_boxes]

# Each lane's band takes its column less the notches in it, deep enough for
# its own banks
set column [expr {([$core xMax] - [$core xMin]) / $lanes}]
set bottom [expr {[$core yMin] + $port_rows * $row}]
set top $bottom
for {set lane 0} {$lane < $lanes} {incr lane} {
  set left [expr {[$core xMin] + $lane * $column}]
  set right [expr {$left + $column}]
  set area 0.0
  foreach inst $bank_cells($lane) {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set notched {}
  foreach box $notch_boxes {
    lassign $box notch_left notch_right notch_top
    set notch_left [expr {max($left, $notch_left)}]
    set notch_right [expr {min($right, $notch_right)}]
    if {$notch_left < $notch_right} {
      lappend notched [list $notch_left $notch_right $notch_top]
      set area [expr {$area + $bank_density * ($notch_right - $notch_left) * max(0, $notch_top - $bottom)}]
    }
  }
  set depth [expr {int(ceil($area / $bank_density / $column / $row)) * $row}]
  set top [expr {max($top, $bottom + $depth)}]
  set region [odb::dbRegion_create $block banks_$lane]
  set x $left
  foreach box $notched {
    lassign $box notch_left notch_right notch_top
    if {$notch_left > $x} {
      odb::dbBox_create $region $x $bottom $notch_left [expr {$bottom + $depth}]
    }
    odb::dbBox_create $region $notch_left [expr {max($bottom, $notch_top)}] $notch_right [expr {$bottom + $depth}]
    set x $notch_right
  }
  if {$x < $right} {
    odb::dbBox_create $region $x $bottom $right [expr {$bottom + $depth}]
  }
  set group [odb::dbGroup_create $region banks_$lane]
  foreach inst $bank_cells($lane) {
    $group addInst $inst
  }
  puts "banks of lane $lane: [llength $bank_cells($lane)] cells, band [expr {double($depth) / $dbu}] um deep"
}

# Arbiter in a shallow band over the middle three lanes' banks, just above
# them. Its inputs come up from the instruction pins and its present bits go
# down to the banks, so in a band they cross its long sides on the vertical
# layers. As a tall block in the middle (run T19), all of them left it
# sideways, on top of the crossbar's wires between the halves, and global
# routing overflowed on the horizontal edges there. A band over the whole
# width lost another 20 to 40 ps on the F path (runs T20a to T20l).
set arbiter_density 0.5
set arbiter_cell {^u_arbiter\.}
set arbiter_cells {}
set arbiter_area 0.0
foreach inst [$block getInsts] {
  if {[regexp $arbiter_cell [string map {\\ {}} [$inst getName]]] && [$inst getGroup] eq "NULL"} {
    lappend arbiter_cells $inst
    set master [$inst getMaster]
    set arbiter_area [expr {$arbiter_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set arbiter_left [expr {[$core xMin] + $column}]
set arbiter_right [expr {[$core xMax] - $column}]
set arbiter_top [expr {$top + int(ceil($arbiter_area / $arbiter_density / ($arbiter_right - $arbiter_left) / $row)) * $row}]
set region [odb::dbRegion_create $block arbiter]
odb::dbBox_create $region $arbiter_left $top $arbiter_right $arbiter_top
set group [odb::dbGroup_create $region arbiter]
foreach inst $arbiter_cells {
  $group addInst $inst
}
puts "arbiter: [llength $arbiter_cells] cells in a band [expr {double($arbiter_top - $top) / $dbu}] um deep"

# Each lane and its operand registers along the far edge of its own column,
# over its banks. Left free, lanes 0 and 1 went to the left edge and 3 and 4
# to the right, and their results, bank writes and bypass crossed the tile.
set lane_density 0.6
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst getGroup] ne "NULL"} {
    continue
  }
  if {[regexp {^u_operands\.g_slot\[([0-9]+)\]\.} $name -> slot]} {
    set lane [expr {$slot / 4}]
  } elseif {![regexp {^g_lane\[([0-9]+)\]\.} $name -> lane]} {
    continue
  }
  lappend lane_cells($lane) $inst
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set area 0.0
  foreach inst $lane_cells($lane) {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set depth [expr {int(ceil($area / $lane_density / $column / $row)) * $row}]
  set left [expr {[$core xMin] + $lane * $column}]
  set region [odb::dbRegion_create $block lane_$lane]
  odb::dbBox_create $region $left [expr {[$core yMax] - $depth}] [expr {$left + $column}] [$core yMax]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst $lane_cells($lane) {
    $group addInst $inst
  }
  puts "lane $lane: [llength $lane_cells($lane)] cells, [expr {double($depth) / $dbu}] um deep"
}

# A site of room on each side of every crossbar and port-address cell. These
# cells take every bank port's data and select, and they gathered in the
# middle of the tile, where detailed routing left most of its violations.
set spread_cells [get_cells {u_crossbar.* u_port_address.*}]
set_placement_padding -instances $spread_cells -left 1 -right 1

# Repair places repeaters along their nets, also those that synthesis put
# in a fenced unit, such as the arbiter's inverters on the instruction bits.
# A repeater left outside its fence leaves the fence's group before each
# legalization, because dragging it back cost up to 120 um of wire.
proc release_repeaters {block} {
  set released 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set inside 0
    foreach box [[$group getRegion] getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      $group removeInst $inst
      incr released
    }
  }
  puts "repeaters released from their fences: $released"
}

# Placement and repair, with the seed pinned among the tool's settings. At
# the default density the crossbar still gathered in the middle, where
# detailed routing could not close (runs T20o and T20p), so the target is
# lower.
global_placement -timing_driven -routability_driven -density 0.6 {*}$placement_options
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
release_repeaters $block
detailed_placement

# Second round on the legal placement
estimate_parasitics -placement
repair_timing -setup
release_repeaters $block
detailed_placement
check_placement
estimate_parasitics -placement

# Utilization and SLVT share of the placed tile
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "placed tile: %d cells, utilization %.1f%%, SLVT %.1f%% of cells, worst slack %.1f ps, total %.1f ps" \
  $cells [expr {100.0 * $cell_area / $core_area}] [expr {100.0 * $slvt / $cells}] \
  [worst_slack -max] [total_negative_slack -max]]

# Reports
set report $::env(BUILD)/5_place.timing.rpt
report_design_area > $report
report_tns >> $report
report_wns >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $report
report_checks -path_delay min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(BUILD)/5_place.odb
write_def $::env(BUILD)/5_place.def

# SLVT is limited to 28% of the cells
if {$slvt > 0.28 * $cells} {
  error "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of all cells, over 28%"
}
