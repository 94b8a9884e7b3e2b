# Cluster power grid: bump mesh on M9 and M8, M7 straps, standard-cell and
# macro grids

read_db $::env(BUILD)/2_srams.odb
source flow/cluster/views.tcl
read_sdc $::env(SDC_FUNC)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# The bumps form a 50 um checkerboard with bump (i, j) at (25+50i, 25+50j),
# VDD where i+j is even. M9 and M8 carry VDD and VSS pairs at a 10 um pitch,
# placed so that two straps of each net lie under every 16 um bump pad
# (17.8 to 32.2 um around each bump row and column). Offsets name the centre
# of the first VDD strap.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 4.32 -offset 1.08 -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.4 -pitch 5.376 -offset 1.2 -starts_with POWER

# M7 straps at 9.6 um per net, VDD and VSS 4.8 um apart, with centres on
# M7 tracks. The tile column pitch is fifteen of these, so the centres lie
# at 2.448 (VDD) and 7.248 um (VSS) from every tile's west edge, where the
# tile's own analysis feeds its M6 straps.
set block [ord::get_db_block]
set tile_x [expr {[[[$block findInst u_tile_0] getBBox] xMin] / double([$block getDbUnitsPerMicron])}]
set m7_offset [expr {fmod($tile_x + 2.448, 9.6)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.256 -pitch 9.6 -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.0 -offset 8.6 -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 10.0 -offset 8.6 -starts_with POWER -extend_to_boundary

# Via arrays above M5 keep the cut spacing that the rule deck asks for,
# which is wider than the router's own rule.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.1}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tile grid
# Every M7 strap that crosses a tile joins its M6 supply straps.
define_pdn_grid -name tile -macro -cells tile -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grid
# M5 straps over each SRAM reach its M4 rails and meet the M6 straps above.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54 -starts_with POWER
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The tiles bring their own M6 straps, as pins. Obstructions over the tiles
# keep the standard-cell grid's M6 straps off them while the grid is built,
# and are taken away after it, so that signals may still cross the tiles on
# M6. Without them the grid's straps lay over the tiles' own, with two via
# arrays at each M7 crossing (10,032 cut spacing faults on V6 in C18).
set tile_obstructions {}
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tile"} {
    set box [$inst getBBox]
    lappend tile_obstructions [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

foreach obstruction $tile_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# bump feeds
# Each bump is a 16 um pad joined to every M9 strap of its net under it. The
# feed points for the IR analysis lie on those straps, at the pad's centre
# line and 6 um to either side.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] xMax] / $dbu}]
set die_height [expr {[[$block getDieArea] yMax] / $dbu}]
set feeds {VDD {} VSS {}}
for {set i 0} {25 + 50 * $i + 8 <= $die_width} {incr i} {
  for {set j 0} {25 + 50 * $j + 8 <= $die_height} {incr j} {
    set x [expr {25 + 50 * $i}]
    set y [expr {25 + 50 * $j}]
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
          continue
        }
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2 / $dbu}]
        if {abs($centre - $x) <= 8 - 0.8} {
          foreach offset {-6 0 6} {
            dict lappend feeds $net [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
          }
        }
      }
    }
  }
}
set toml [open $::env(BUILD)/power_sources.toml w]
puts $toml "# Bump feeds of the cluster grid, written by its grid step\n\n\[power\]"
foreach net {VDD VSS} {
  puts $toml "sources.$net = \[\n  [join [dict get $feeds $net] ",\n  "],\n\]"
}
close $toml

write_db $::env(BUILD)/3_pdn.odb
write_def $::env(BUILD)/3_pdn.def
