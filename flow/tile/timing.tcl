# Worst setup and hold slack of the final tile in one mode, at SS and FF,
# on the extracted parasitics

source flow/tile/corners.tcl
read_db $::env(BUILD)/9_final.odb
source $::env(STAGE_SETTINGS)
{*}$plain_timing
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/9_final_$corner.spef
}

set summary [open $::env(OUT) w]
foreach {corner label} {slow SS fast FF} {
  puts $summary [format "%-5s %s  setup %8.1f ps  TNS %10.1f ps  hold %8.1f ps  TNS %10.1f ps" $::env(MODE) $label \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew}
