# Scan chains stitched by location, and the scan enable's buffer tree

source flow/platform.tcl
read_db $::env(BUILD)/5_place.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLACE_SETTINGS)
source $::env(STAGE_SETTINGS)
source flow/tile/repair_cells.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# The RTL ties the scan outputs low until the chains exist. Their port
# buffers stay and take the chain ends.
set chains 4
set ties {}
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer($chain) [$iterm getInst]
      set tie_net [[$out_buffer($chain) findITerm A] getNet]
      foreach driver [$tie_net getITerms] {
        if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
          lappend ties [$driver getInst]
        }
      }
      [$out_buffer($chain) findITerm A] disconnect
    }
  }
}
foreach tie [lsort -unique $ties] {
  set net [[$tie getFirstOutput] getNet]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}

# Every scan flop, by the centre of its cell
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}

# Four columns with equal flop counts, one chain each, left to right. A chain
# runs down the left half of its column and back up the right half, so that it
# starts and ends near the scan pins on the north edge. Within a half it
# snakes across bands five rows high, about the mean spacing of the flops.
proc snake {flops top_down band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set row [expr {$top_down ? (1 << 30) - $y : $y}]
    set index [expr {$row / $band}]
    lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# The placement keeps the output flops from repair. They take their chain
# connections too, and are kept again before the scan enable's repair.
set kept [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $kept {
  $inst setDoNotTouch 0
}

set band [expr {int(5 * 0.27 * $dbu)}]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set summary {}
set order [open $::env(BUILD)/6_stitch.order w]
puts $order "# chain position flop"
for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set half [expr {[llength $column] / 2}]
  set members [concat [snake [lrange $column 0 $half-1] 1 $band] [snake [lrange $column $half end] 0 $band]]

  # Scan input through a port buffer at the pin
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set pin_box [lindex [$in_port getBBox] 0]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  $buffer setLocation [$pin_box xMin] [expr {[$core yMax] - int(0.27 * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$in_port getNet]
  set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$buffer findITerm Y] connect $net

  # Each flop's QN feeds the next scan input, so the chain inverts at every stage
  set length 0
  set previous {}
  set position 0
  foreach flop $members {
    lassign $flop x y inst
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    puts $order "$chain $position [$inst getName]"
    incr position
  }

  [$out_buffer($chain) findITerm A] connect $net

  set first [lindex $members 0 2]
  set last [lindex $members end 2]
  lappend summary [format "chain %d: scan_in\[%d\] -> %d flops -> scan_out\[%d\], %.0f um flop to flop, first %s, last %s" \
    $chain $chain [llength $members] $chain [expr {double($length) / $dbu}] [$first getName] [$last getName]]
}
close $order
foreach inst $kept {
  $inst setDoNotTouch 1
}
set report [open $::env(BUILD)/6_stitch.chains w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

# Buffer tree on the scan enable, and limits on the new chain nets
estimate_parasitics -placement
repair_design {*}$scan_enable_repair
detailed_placement
check_placement
global_connect

set enable [[$block findBTerm scan_en] getNet]
set levels 0
set nets [list $enable]
while {[llength $nets]} {
  incr levels
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set nets $next
}
puts "scan enable tree: $levels levels"

write_db $::env(BUILD)/6_stitch.odb
write_def $::env(BUILD)/6_stitch.def
