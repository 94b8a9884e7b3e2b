# Netlist of a database for the equivalence proof: logic cells only, and
# without the scan outputs, which the RTL ties low

read_db $::env(DB)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Before the chains are stitched the scan inputs are open. They take the
# scan enable instead, which the proof holds low, so that no pin is undriven.
set scan_enable [[$block findBTerm scan_en] getNet]
set tied 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
    $scan_in connect $scan_enable
    incr tied
  }
}
puts "open scan inputs tied to scan_en: $tied"

set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
