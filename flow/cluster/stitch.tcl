# Scan flops, the cluster's own chains and the scan enable tree

read_db $::env(BUILD)/5_place.odb
source flow/cluster/views.tcl
read_sdc $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock domains
# A flop's clock is the port that its clock net leads back to, through
# clock gates by their CLK pin and buffers by their input.
proc clock_port {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next ""
    set gate_clock [[$driver getInst] findITerm CLK]
    if {$gate_clock ne "NULL" && [$gate_clock getNet] ne "NULL"} {
      set next [$gate_clock getNet]
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {$next eq "" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# scan flops
# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold where it stands.
# Both have only QN, so no output changes polarity.
set scan_enable [[[$block findInst u_tile_0] findITerm scan_en] getNet]
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set region [$inst getRegion]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}.scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  $scan_flop setOrient $orient
  $scan_flop setLocation $x $y
  $scan_flop setPlacementStatus PLACED
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  switch [clock_port [[$scan_flop findITerm CLK] getNet]] {
    clk {lappend core_flops $scan_flop}
    reg_clk {lappend reg_flops $scan_flop}
    default {error "flop $name is clocked by neither clk nor reg_clk"}
  }
}
puts "scan flops: [llength $core_flops] on clk, [llength $reg_flops] on reg_clk"

# chains
# Chains 32 to 38 take the clk flops in bands of x, west to east, and chain
# 39 takes the reg_clk flops, as the shift constraints expect. Within a band
# the chain runs from the flop nearest its scan input to the nearest flop
# not yet taken.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_order {flops start} {
  set left {}
  foreach flop $flops {
    dict set left $flop [centre $flop]
  }
  lassign $start x y
  set order {}
  while {[dict size $left] > 0} {
    set best ""
    set best_distance inf
    dict for {flop point} $left {
      lassign $point fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    lappend order $best
    lassign [dict get $left $best] x y
    dict unset left $best
  }
  return $order
}

# A chain must not end on the first flop of a synchronizer, whose output
# would then reach a port.
proc first_stage {flop} {
  regexp {(^u_core_reset|^u_register_reset|_sync)\.meta_q} [$flop getName]
}

set band_count 7
set sorted [lsort -command {apply {{a b} {
  expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}}} $core_flops]
set per_band [expr {int(ceil(double([llength $sorted]) / $band_count))}]
set chains {}
for {set band 0} {$band < $band_count} {incr band} {
  lappend chains [expr {32 + $band}] [lrange $sorted [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
}
lappend chains 39 $reg_flops

set chain_report [open $::env(BUILD)/6_stitch.chains w]
puts $chain_report [format "%-6s %-8s %6s %10s  %s" chain clock flops "length um" "first / last flop"]
foreach {chain flops} $chains {
  if {[llength $flops] > 1500} {
    error "chain $chain has [llength $flops] flops, over 1500"
  }
  set order [nearest_order $flops [port_centre "scan_in\[$chain\]"]]
  for {set last [expr {[llength $order] - 1}]} {$last > 0 && [first_stage [lindex $order end]]} {incr last -1} {
    set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
  }
  if {[first_stage [lindex $order end]]} {
    error "chain $chain ends on synchronizer flop [[lindex $order end] getName]"
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set point [port_centre "scan_in\[$chain\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set next [centre $flop]
    set length [expr {$length + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
    set point $next
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
      $output connect $previous
    }
  }

  # The port keeps the buffer that synthesis gave it, which drove the tie.
  # A port driven by a tie cell alone gets a buffer of its own.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_driver [$port_net getFirstOutput]
  if {$port_driver ne "NULL" && [[$port_driver getInst] findITerm A] ne "NULL"} {
    set port_input [[$port_driver getInst] findITerm A]
    $port_input disconnect
  } else {
    if {$port_driver ne "NULL"} {
      $port_driver disconnect
    }
    set port_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$port_buffer findITerm Y] connect $port_net
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    $port_buffer setLocation [$box xMin] [$box yMin]
    $port_buffer setPlacementStatus PLACED
    set port_input [$port_buffer findITerm A]
  }
  $port_input connect $previous

  set clock [expr {$chain == 39 ? "reg_clk" : "clk"}]
  puts $chain_report [format "%-6d %-8s %6d %10.1f  %s / %s" $chain $clock [llength $order] [expr {$length / $dbu}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_report

# scan enable tree
# Leaves of at most 24 enable pins, found by halving the set along its wider
# side, each get a BUFx4 at their centre, and levels of at most 12 buffers
# are built above them until the port's own buffer drives 12 or fewer with
# the tiles' pins. The tree is held as built, since repair would otherwise
# take out buffers on a net that case analysis holds constant.
proc split_groups {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [lindex $pin 1] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 $half-1] $size] [split_groups [lrange $sorted $half end] $size]
}

set enable_pins {}
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
    lappend enable_pins [list $iterm [centre $inst]]
  }
}

set level 0
set group_size 24
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
while {[llength $enable_pins] > 12} {
  set drivers {}
  set index 0
  foreach group [split_groups $enable_pins $group_size] {
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "net_$name"]
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign $pin iterm point
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    set x [expr {round($sum_x / [llength $group])}]
    set y [expr {round($sum_y / [llength $group])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] [list $x $y]]
    incr index
  }
  puts "scan enable level $level: $index buffers"
  set enable_pins $drivers
  set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
  set group_size 12
  incr level
}
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

global_connect
detailed_placement
check_placement

# repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
report_worst_slack -max
report_tns
report_design_area

global_connect

write_db $::env(BUILD)/6_stitch.odb
write_def $::env(BUILD)/6_stitch.def
