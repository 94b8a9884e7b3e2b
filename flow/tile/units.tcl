# Cell count and area of each unit of the synthesized tile

source flow/platform.tcl
read_verilog $::env(NETLIST)
link_design tile

# A unit is the first level of an instance's hierarchical name
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells {}
set flops {}
set area {}
foreach inst [$block getInsts] {
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  regsub {\[[0-9]+\]$} $unit {[*]} unit
  if {![string match u_* $unit] && ![string match g_* $unit]} {
    set unit (top)
  }
  set master [$inst getMaster]
  dict incr cells $unit
  if {[$master isSequential]} {
    dict incr flops $unit
  }
  dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set report [open $::env(UNITS) w]
puts $report [format "%-32s %8s %8s %10s" unit cells flops "area um2"]
foreach unit [lsort [dict keys $cells]] {
  puts $report [format "%-32s %8d %8d %10.1f" $unit [dict get $cells $unit] [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}] [dict get $area $unit]]
}
puts $report [format "%-32s %8d %8s %10.1f" total [tcl::mathop::+ {*}[dict values $cells]] "" [tcl::mathop::+ {*}[dict values $area]]]
close $report
