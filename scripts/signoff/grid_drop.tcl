# Static drop of one level's grid at the peak workload

source flow/platform.tcl
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives no values above M7. These are the sign-off command's.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

# Wire loads from the placement are close enough for static drop
estimate_parasitics -placement

# Activity of the bench's peak run. A gate-level run gives every net of the
# level; an RTL run gives its ports and registers, and the rest is propagated.
if {$::env(ACTIVITY_TABLE) ne ""} {
  source scripts/signoff/peak_activity.tcl
} else {
  read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_SAIF)
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts $annotation
  set counts [dict create saif 0 unannotated 0]
  foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
    dict set counts $origin $count
  }
  set annotated [dict get $counts saif]
  set pins [expr {$annotated + [dict get $counts unannotated]}]
  set share [expr {$pins == 0 ? 0.0 : 100.0 * $annotated / $pins}]
  puts [format "ACTIVITY pins: %d of %d annotated from the run (%.2f%%)" $annotated $pins $share]

  # Unannotated pins fall back to propagation, which overstates power
  if {$share < $::env(ACTIVITY_MIN_PCT)} {
    error "only $annotated of $pins pins have the run's activity, fewer than $::env(ACTIVITY_MIN_PCT)%"
  }
}

# Parts whose Liberty carries no power take it as given: macros by cell name
# (pattern, watts), and single instances by name
set given [open $::env(OUT_DIR)/given_power.txt w]
foreach {pattern watts} $::env(MACRO_POWER) {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      puts $given "[$inst getName] $watts"
    }
  }
}
foreach {name watts} $::env(INSTANCE_POWER) {
  set_pdnsim_inst_power -inst $name -power $watts
  puts $given "$name $watts"
}
close $given

report_power
report_power > $::env(OUT_DIR)/power.rpt
set power [sta::design_power [sta::cmd_corner]]
set out [open $::env(OUT_DIR)/power.txt w]
puts $out [lindex $power 3]
close $out

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(OUT_DIR)/sources_$net.csv -voltage_file $::env(OUT_DIR)/voltage_$net.csv
}
