# Fill, supply connections, the final database, netlists and parasitics

source flow/tile/corners.tcl
read_db $::env(BUILD)/8_eco.odb
source $::env(STAGE_SETTINGS)
set block [ord::get_db_block]

# Decap first, then plain filler in what is left of the rows. Each
# threshold's rows take its own cells.
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Decap cells carry M1 shapes, so the router checks the filled layout again
{*}$fill_check $::env(BUILD)/9_final.drc.rpt
set file [open $::env(BUILD)/9_final.drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "router violations after fill: $violations"

write_db $::env(BUILD)/9_final.odb
write_def $::env(BUILD)/9_final.def

# Netlists: logic cells only for timing and equivalence, and every cell with
# its supplies for layout against schematic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD)/9_final.v
write_verilog -include_pwr_gnd $::env(BUILD)/9_final_physical.v

# Parasitics by the platform's extraction rules. The rules hold one model, so
# the three corners' files are the same extraction under each corner's name.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $::env(BUILD)/9_final_$corner.spef
}

# Cell count and SLVT share, physical-only cells aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[lsearch -exact $physical $name] >= 0} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set summary [open $::env(BUILD)/9_final.cells w]
puts $summary [format "cells %d, SLVT %.1f%% of cells" $cells [expr {100.0 * $slvt / $cells}]]
puts $summary "drc $violations, the router's check of the filled tile"
close $summary

# SLVT is limited to 28% of the cells
if {$slvt > 0.28 * $cells} {
  error "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of all cells, over 28%"
}
