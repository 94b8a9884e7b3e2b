# Stand-in views of the tile (LEF and Liberty) from its outline, the spine
# order and the boundary budgets, for cluster runs without the tile abstract
#   tclsh flow/cluster/tile_stub.tcl SPINE_ORDER WIDTH HEIGHT OUT_DIR

lassign $argv spine_order width height out_dir
source $spine_order
file mkdir $out_dir

set period 952.0
set uncertainty 30.0

# ports: name, direction, width, share of the period left to the cluster
set ports [list \
  clk          input  1                       {} \
  rst_n        input  1                       0.50 \
  instr        input  [expr {64 * $spine_lanes}] 0.35 \
  instr_valid  input  1                       0.35 \
  hold_req     output 2                       0.80 \
  hold         input  1                       0.50 \
  result       output [expr {32 * $spine_lanes}] 0.88 \
  import_word  input  64                      0.65 \
  cfg_valid    input  1                       0.50 \
  cfg_addr     input  5                       0.50 \
  cfg_data     input  32                      0.50 \
  scan_en      input  1                       0.50 \
  test_mode    input  1                       0.50 \
  scan_in      input  4                       0.50 \
  scan_out     output 4                       0.80]

proc bits {name count} {
  if {$count == 1} { return [list $name] }
  set names {}
  for {set i 0} {$i < $count} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# Liberty
# At the slow corner an input's setup is what the budget leaves inside the
# tile, and an output's delay at 4 fF is the tile's share, both less the
# setup uncertainty. The typical and fast views scale these by the cell
# libraries' usual ratio of speeds (0.6 and 0.45), so that hold at the fast
# corner sees the earlier outputs.
proc write_lib {path corner scale voltage temperature} {
  global ports period uncertainty width height
  set lib [open $path w]
  puts $lib "library (tile_budget_$corner) \{
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  leakage_power_unit : \"1nW\";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : \"1kohm\";
  nom_process : 1;
  nom_temperature : $temperature;
  nom_voltage : $voltage;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  lu_table_template (load_template) {
    variable_1 : total_output_net_capacitance;
    index_1 (\"1, 64\");
  }"
  foreach {name direction count share} $ports {
    if {$count > 1} {
      puts $lib "  type (${name}_bus) {
    base_type : array;
    data_type : bit;
    bit_width : $count;
    bit_from : [expr {$count - 1}];
    bit_to : 0;
    downto : true;
  }"
    }
  }
  puts $lib "  cell (tile) \{
    area : [format %.3f [expr {$width * $height}]];
    dont_touch : true;"
  foreach {name direction count share} $ports {
    if {$count > 1} {
      puts $lib "    bus ($name) \{\n      bus_type : ${name}_bus;"
    } else {
      puts $lib "    pin ($name) \{"
    }
    puts $lib "      direction : $direction;"
    if {$name eq "clk"} {
      puts $lib "      clock : true;\n      capacitance : 2.0;\n    \}"
      continue
    }
    set budget [expr {$scale * ($period * (1.0 - $share) - $uncertainty)}]
    if {$direction eq "input"} {
      puts $lib "      capacitance : 1.0;
      timing () {
        related_pin : \"clk\";
        timing_type : setup_rising;
        rise_constraint (scalar) { values (\"[format %.1f $budget]\"); }
        fall_constraint (scalar) { values (\"[format %.1f $budget]\"); }
      }
      timing () {
        related_pin : \"clk\";
        timing_type : hold_rising;
        rise_constraint (scalar) { values (\"10.0\"); }
        fall_constraint (scalar) { values (\"10.0\"); }
      }
    \}"
    } else {
      set light [format %.1f [expr {$budget - 9.0 * $scale}]]
      set heavy [format %.1f [expr {$budget + 180.0 * $scale}]]
      puts $lib "      max_capacitance : 64.0;
      timing () {
        related_pin : \"clk\";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (load_template) { values (\"$light, $heavy\"); }
        cell_fall (load_template) { values (\"$light, $heavy\"); }
        rise_transition (load_template) { values (\"12.0, 200.0\"); }
        fall_transition (load_template) { values (\"12.0, 200.0\"); }
      }
    \}"
    }
  }
  puts $lib "  \}\n\}"
  close $lib
}

foreach {corner scale voltage temperature} {slow 1.0 0.63 100 typical 0.6 0.70 25 fast 0.45 0.77 0} {
  write_lib $out_dir/tile_$corner.lib $corner $scale $voltage $temperature
}

# LEF
# Spine ports sit on M5 tracks at the south edge where the spine order puts
# them, the scan and test ports on the north edge. The supply pins are M6
# straps over the full width.
set pin_width 0.024
set pin_depth 0.288
set lef [open $out_dir/tile.lef w]
puts $lef "VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;
MACRO tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tile 0 0 ;
  SIZE $width BY $height ;
  SYMMETRY X Y ;"
set spine_x [dict create]
foreach pin [spine_pins $width] {
  dict set spine_x {*}$pin
}
set north_x [expr {$width / 2 - 5.0}]
foreach {name direction count share} $ports {
  foreach bit [bits $name $count] {
    if {[dict exists $spine_x $bit]} {
      set x [dict get $spine_x $bit]
      set y0 0.000
      set y1 [format %.3f $pin_depth]
    } else {
      set x $north_x
      set north_x [expr {$north_x + 0.96}]
      set y0 [format %.3f [expr {$height - $pin_depth}]]
      set y1 [format %.3f $height]
    }
    set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    set x0 [format %.3f [expr {$x - $pin_width / 2}]]
    set x1 [format %.3f [expr {$x + $pin_width / 2}]]
    set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $bit
    DIRECTION [string toupper $direction] ;
    USE $use ;
    PORT
      LAYER M5 ;
        RECT $x0 $y0 $x1 $y1 ;
    END
  END $bit"
  }
}

# supply straps, VDD and VSS alternating from the bottom
set strap_width 0.864
set strap_pitch 5.4
set straps {VDD {} VSS {}}
for {set y 2.7; set n 0} {$y + $strap_width < $height} {set y [expr {$y + $strap_pitch / 2}]; incr n} {
  set net [expr {$n % 2 ? "VSS" : "VDD"}]
  dict lappend straps $net [list 0.000 [format %.3f [expr {$y - $strap_width / 2}]] \
    [format %.3f $width] [format %.3f [expr {$y + $strap_width / 2}]]]
}
foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $net
    DIRECTION INOUT ;
    USE $use ;
    PORT
      LAYER M6 ;"
  foreach box [dict get $straps $net] { puts $lef "        RECT $box ;" }
  puts $lef "    END\n  END $net"
}
puts $lef "  OBS
    LAYER M1 ;
      RECT 0 0 $width $height ;
    LAYER M2 ;
      RECT 0 0 $width $height ;
    LAYER M3 ;
      RECT 0 0 $width $height ;
    LAYER M4 ;
      RECT 0 0 $width $height ;
    LAYER M5 ;
      RECT 0 [expr {$pin_depth + 0.1}] $width [format %.3f [expr {$height - $pin_depth - 0.1}]] ;
  END
END tile

END LIBRARY"
close $lef
