# Scan flops in place of plain flops; the chains are stitched after placement

source flow/platform.tcl
read_db $::env(BUILD)/3_pdn.odb

# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold, under the same name.
# Both have only QN, so no output changes polarity. The scan enable is
# joined now; the scan inputs stay open until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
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
  incr swapped
}
puts "scan flops swapped in: $swapped"

global_connect

write_db $::env(BUILD)/4_scan.odb
write_def $::env(BUILD)/4_scan.def
