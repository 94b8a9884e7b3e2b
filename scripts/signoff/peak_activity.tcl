# Peak run's activity on a flat netlist: ports from the SAIF, registers from
# the table that peak_activity.py made of the same file

read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_SAIF)

set activity [dict create]
set table [open $::env(ACTIVITY_TABLE)]
while {[gets $table line] >= 0} {
  if {[string index $line 0] ne "#"} {
    dict set activity [lindex $line 0] [lrange $line 1 2]
  }
}
close $table

# Synthesis names each flop after its register bit with a suffix for the cell
# type (u_lane.result[5]$_SDFF_PP0_). The file holds that bit as a net of the
# register's module, which read_saif cannot reach in a flat netlist, so the
# flop's outputs take it here. An inverting output takes the inverse duty.
set clock clk
set flops 0
set matched 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    continue
  }
  incr flops
  set register [string map {\\ {}} $register]
  if {![dict exists $activity $register]} {
    continue
  }
  lassign [dict get $activity $register] toggles duty
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set port [[$iterm getMTerm] getName]
      set pin_duty [expr {[string match QN* $port] ? 1.0 - $duty : $duty}]
      set_power_activity -pins [get_pins $name/$port] -activity $toggles -duty $pin_duty -clock $clock
    }
  }
  incr matched
}
puts "ACTIVITY registers: $matched of $flops flops named in $::env(ACTIVITY_TABLE)"
report_activity_annotation

# A netlist from other RTL than the run's leaves registers unmatched
set least_pct [expr {[info exists ::env(ACTIVITY_MIN_PCT)] ? $::env(ACTIVITY_MIN_PCT) : 90}]
if {$flops == 0 || 100.0 * $matched / $flops < $least_pct} {
  error "only $matched of $flops flops have the run's activity, fewer than $least_pct%"
}
