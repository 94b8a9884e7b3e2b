# Threshold swap on the routed tile's late paths, as an ECO stage

# The repair on the extracted routes leaves near misses whose gain it prices
# below its cost (T26: one import port path at -1.6 ps in sign-off, -1.0 ps
# in the flow's reading). Combinational LVT cells on every path under the
# setup margin at SS change to their SLVT twins, which have the same outline
# and pins, so that the routes stay as they are. A cell changes only where
# every path through it keeps the hold margin and 10 ps more at the fast
# corner, since the SLVT cell is faster there too. Registers stay, so that
# the scan paths' hold is untouched, and so do cells that the flow keeps
# untouched (the port buffers). Timing is read as sign-off reads the
# functional mode, on the extracted routes.

source flow/tile/corners.tcl
read_db $::env(BUILD)/8_route.odb
source $::env(STAGE_SETTINGS)
{*}$plain_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# The extraction is read back from its SPEF file for each corner, as the
# final figures and sign-off read it: read straight from the session, the
# routed T26 timed at +12.5 ps setup and -9.7 ps hold against -18.8 and +6.3
# from the file.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/8_eco_input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/8_eco_input.spef
}

set setup_margin 8
set hold_margin 6
set passes 3

set db [ord::get_db]
set block [ord::get_db_block]
puts [format "before the swap: setup %.1f ps at slow, hold %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
set swapped 0
for {set pass 1} {$pass <= $passes} {incr pass} {
  set changes {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if {[$inst isDoNotTouch] || [$master isSequential] || [dict exists $changes $name]} {
        continue
      }
      if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} {
        continue
      }
      set twin_master [$db findMaster $twin]
      if {$twin_master eq "NULL"} {
        continue
      }
      set hold_slack inf
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          set term [get_pins -quiet $name/[[$iterm getMTerm] getName]]
          if {$term ne ""} {
            set hold_slack [expr {min($hold_slack, [get_property $term slack_min])}]
          }
        }
      }
      if {$hold_slack < $hold_margin + 10} {
        continue
      }
      dict set changes $name $twin_master
    }
  }
  if {[dict size $changes] == 0} {
    break
  }
  dict for {name twin_master} $changes {
    [$block findInst $name] swapMaster $twin_master
  }
  incr swapped [dict size $changes]
  puts [format "threshold swap, pass %d: %d cells to SLVT; setup %.1f ps at slow, hold %.1f ps at fast" $pass \
    [dict size $changes] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
puts "threshold swap: $swapped cells in all"

write_db $::env(BUILD)/8_eco.odb
write_def $::env(BUILD)/8_eco.def
