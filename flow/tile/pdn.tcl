# Tile power grid: followpins, M5 and M6 straps; the M6 straps are the supply pins

source flow/platform.tcl
read_db $::env(BUILD)/2_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M6

# Cell rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps. A VDD and a VSS strap on M5 every 5.4 um, 0.216 um wide, hold the
# peak workload's drop to 4.4 mV (VDD) and 5.0 mV (VSS) at 49 mW, a bound with
# every net toggling at half the clock rate, bank storage included. They leave
# 90% of the M5 tracks to the spine pins and the crossbar. The first strap
# sits next to the core's left edge, whose cells are fed from one side only.
# M6 carries no signals here.
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid tile -layer M6 -width 0.576 -spacing 2.124 -pitch 5.4 -offset 1.35

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# Feed points where the cluster's M7 straps cross the M6 straps, for the
# drop analysis and for sign-off. The column pitch is a whole number of M7
# pitches, so every tile sees the straps at the same offsets, mirrored or not.
set m7_pitch 9.6
set m7_offset(VDD) 2.448
set m7_offset(VSS) 7.248
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set toml [open $::env(BUILD)/power_sources.toml w]
puts $toml "# Feeds of the tile grid, where the cluster's M7 straps cross its M6 straps\n\n\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach wire [[[$block findNet $net] getSWires] getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
      continue
    }
    set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
    for {set x $m7_offset($net)} {$x < $width} {set x [expr {$x + $m7_pitch}]} {
      lappend points [list $x $y]
    }
  }
  set points [lsort -real -index 0 [lsort -real -index 1 $points]]
  set csv [open $::env(BUILD)/ir_sources_$net.csv w]
  puts $toml "sources.$net = \["
  foreach point $points {
    lassign $point x y
    puts $csv [format "%.3f, %.3f, 0.5, %s" $x $y [expr {$net eq "VDD" ? 0.63 : 0.0}]]
    puts $toml [format "  \[\"M6\", %.3f, %.3f\]," $x $y]
  }
  puts $toml "\]"
  close $csv
}
close $toml

write_db $::env(BUILD)/3_pdn.odb
write_def $::env(BUILD)/3_pdn.def
