# Spine port order of the tile, read by the tile's pin placement and by the
# cluster's macro and pin placement. Positions are in microns from the tile's
# left edge, along its spine edge.

set spine_lanes 5
set spine_sram_width 16.72

# Lane k's SRAM is centred in the k-th fifth of the tile's width, so its
# instruction pins lie over it and the gaps between SRAMs take the rest.
proc spine_sram_x {lane tile_width} {
  global spine_lanes spine_sram_width
  set column [expr {double($tile_width) / $spine_lanes}]
  return [expr {($lane + 0.5) * $column - $spine_sram_width / 2.0}]
}

proc spine_bits {port low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

# Port bits of each stretch of the spine edge, left to right. A stretch is
# either SRAM slot k or gap k, the gap left of SRAM slot k (the last gap is
# right of the last SRAM). Each lane's result sits in the gap on the side of
# its SRAM away from the middle, the import words in the gaps next to the
# outer lanes, and the control and configuration pins in the two middle gaps.
proc spine_stretches {} {
  return [list \
    [list gap 0 [spine_bits result 0 31]] \
    [list sram 0 [spine_bits instr 0 63]] \
    [list gap 1 [concat [spine_bits result 32 63] [spine_bits import_word 0 31]]] \
    [list sram 1 [spine_bits instr 64 127]] \
    [list gap 2 [concat [spine_bits result 64 95] cfg_valid [spine_bits cfg_addr 0 4] [spine_bits cfg_data 0 15] clk rst_n]] \
    [list sram 2 [spine_bits instr 128 191]] \
    [list gap 3 [concat instr_valid hold [spine_bits hold_req 0 1] [spine_bits cfg_data 16 31]]] \
    [list sram 3 [spine_bits instr 192 255]] \
    [list gap 4 [concat [spine_bits import_word 32 63] [spine_bits result 96 127]]] \
    [list sram 4 [spine_bits instr 256 319]] \
    [list gap 5 [spine_bits result 128 159]]]
}

# {port x} for every port on the spine edge. The pins of a stretch are spread
# evenly over it, one margin clear of its ends.
proc spine_pins {tile_width {margin 0.5}} {
  global spine_lanes spine_sram_width
  set pins {}
  foreach stretch [spine_stretches] {
    lassign $stretch kind index ports
    if {$kind eq "sram"} {
      set left [spine_sram_x $index $tile_width]
      set right [expr {$left + $spine_sram_width}]
    } else {
      set left [expr {$index == 0 ? 0.0 : [spine_sram_x [expr {$index - 1}] $tile_width] + $spine_sram_width}]
      set right [expr {$index == $spine_lanes ? double($tile_width) : [spine_sram_x $index $tile_width]}]
    }
    set left [expr {$left + $margin}]
    set step [expr {($right - $margin - $left) / [llength $ports]}]
    set x [expr {$left + $step / 2.0}]
    foreach port $ports {
      lappend pins [list $port $x]
      set x [expr {$x + $step}]
    }
  }
  return $pins
}
