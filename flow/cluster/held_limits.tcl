# Slew and load limits on the nets that the case analysis holds constant,
# for the cluster's ECO stage

# The functional constraints hold scan enable and test mode constant, and
# the timer then gives their nets no slew, so a repair under those
# constraints sees no slew or load limit on them. With both ports free,
# every pin over its slew or load limit on the extracted routes has its
# net's driver sized up, to the smallest cell of the same function and pins,
# outside the flow's excluded cells, that brings each pin of that net within
# its limits. A driver that no size mends is named in the log. Only the
# sized cells move in legalization, and their nets, with those of any cell
# that moves, are routed again.

# Pins over their slew or load limit, from the timer's report; a violation
# line that does not parse stops the stage
proc limit_pins {} {
  set pins {}
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "limits: unparsed report line: $line"
    }
  }
  return [lsort -unique $pins]
}

# Instance that drives the net of a pin
proc limit_driver {pin_name} {
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] eq "output"} {
    return [get_full_name [get_cells -of_objects $pin]]
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return ""
}

# Whether a master lies outside the flow's excluded cells
proc allowed_master {name} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Allowed masters with the same pins and output function as a master and
# at least its area, smallest first
proc larger_twins {master} {
  set db [ord::get_db]
  set own_area [expr {[$master getWidth] * [$master getHeight]}]
  set own_pins [lsort [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }]]
  set own_lib_cell [get_lib_cells -quiet */[$master getName]]
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  set function [get_property [lindex [get_lib_pins -of_objects [lindex $own_lib_cell 0] -filter "name==$output"] 0] function]
  set twins {}
  foreach lib [$db getLibs] {
    foreach other [$lib getMasters] {
      if {[$other getName] eq [$master getName] || ![allowed_master [$other getName]]} {
        continue
      }
      set area [expr {[$other getWidth] * [$other getHeight]}]
      if {$area < $own_area || [$other getType] ne "CORE"} {
        continue
      }
      set pins [lsort [lmap mterm [$other getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
      }]]
      if {$pins ne $own_pins} {
        continue
      }
      set lib_cell [lindex [get_lib_cells -quiet */[$other getName]] 0]
      if {$lib_cell eq ""} {
        continue
      }
      set lib_pin [lindex [get_lib_pins -quiet -of_objects $lib_cell -filter "name==$output"] 0]
      if {$lib_pin eq "" || [get_property $lib_pin function] ne $function} {
        continue
      }
      lappend twins [list $area [$other getName]]
    }
  }
  return [lmap twin [lsort -real -index 0 $twins] {lindex $twin 1}]
}

# Sizes up the drivers of the pins over a limit, legalizes and routes again
proc repair_held_limits {} {
  set block [ord::get_db_block]
  set pins [limit_pins]
  puts "limits with scan enable and test mode free: [llength $pins] pins over"
  if {[llength $pins] == 0} {
    return
  }
  set drivers [lsort -unique [lmap pin $pins {
    set driver [limit_driver $pin]
    expr {$driver eq "" ? [continue] : $driver}
  }]]

  global_route -start_incremental
  set sized {}
  foreach name $drivers {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set before [$master getName]
    set net_pins [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction==output"]]] {get_full_name $pin}]
    set mended 0
    foreach twin [larger_twins $master] {
      replace_cell $name $twin
      set left [limit_pins]
      if {[llength [lmap pin $net_pins {expr {$pin in $left ? $pin : [continue]}}]] == 0} {
        set mended 1
        break
      }
    }
    if {!$mended} {
      replace_cell $name $before
      puts "limits: $name ($before) is mended by no size"
      continue
    }
    puts "limits: $name sized from $before to [[$inst getMaster] getName]"
    lappend sized $inst
  }

  # only the sized cells move in legalization
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved $sized
  foreach inst [$block getInsts] {
    if {[dict get $places [$inst getName]] ne [$inst getLocation] && [lsearch -exact $moved $inst] < 0} {
      lappend moved $inst
    }
  }
  set nets {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
  }
  foreach net_name [lsort -unique $nets] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "limits: [llength $sized] drivers sized, [llength $moved] cells moved, [llength [lsort -unique $nets]] nets routed again"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(BUILD)/8_eco.drc.rpt -verbose 1
}
