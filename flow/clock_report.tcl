# Insertion delay, spread and gating depth of the clock trees

proc clock_pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return $late
}

proc clock_pin_driver {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc clock_gate_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  return {}
}

# Clock gates between the clock source and a sink, counted by walking up through buffers, inverters and gates
proc clock_gate_depth {pin} {
  global clock_gate_depth_of
  set driver [clock_pin_driver $pin]
  if {$driver eq ""} {
    return 0
  }
  set name [get_full_name $driver]
  if {[info exists clock_gate_depth_of($name)]} {
    return $clock_gate_depth_of($name)
  }
  set cell [get_cells -of_objects $driver]
  set depth 0
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set depth [clock_gate_depth [get_pins -of_objects $cell -filter "direction == input"]]
  } elseif {[get_property $cell is_clock_gate]} {
    set depth [expr {[clock_gate_depth [clock_gate_input $cell]] + 1}]
  }
  set clock_gate_depth_of($name) $depth
  return $depth
}

# Clock pins of a clock's registers, or of its macros
proc clock_sinks {clock_name kind} {
  set sinks {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set macro [expr {[get_property $cell is_memory] || [get_property $cell is_macro]}]
    if {$macro == ($kind eq "macros")} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc clock_register_mean {clock_name corner} {
  set times {}
  foreach pin [clock_sinks $clock_name registers] {
    set time [clock_pin_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc report_clock_insertion {clock_name corners {limit {}}} {
  global clock_gate_depth_of
  array unset clock_gate_depth_of
  set registers [clock_sinks $clock_name registers]
  set macros [clock_sinks $clock_name macros]
  puts "Clock $clock_name: [llength $registers] registers, [llength $macros] macro clock pins"

  # Latest arrival at each sink
  set over 0
  foreach corner $corners {
    set times {}
    foreach pin $registers {
      set time [clock_pin_arrival $pin $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "  %-5s registers  mean %.3f  min %.3f  max %.3f  spread %.3f ns" $corner $mean $low $high [expr {$high - $low}]]
    foreach pin $macros {
      set time [clock_pin_arrival $pin $corner]
      if {$time eq ""} {
        continue
      }
      puts [format "  %-5s macro      %.3f ns (%+.3f from the registers' mean)  %s" $corner $time [expr {$time - $mean}] [get_full_name $pin]]
      set high [expr {max($high, $time)}]
    }
    if {$limit ne "" && $high > $limit} {
      puts [format "  %-5s insertion delay %.3f ns is over the limit of %.3f ns" $corner $high $limit]
      set over 1
    }
  }

  # Gating depth
  set count {}
  foreach pin [concat $registers $macros] {
    dict incr count [clock_gate_depth $pin]
  }
  foreach depth [lsort -integer [dict keys $count]] {
    puts [format "  sinks behind %d clock gate levels: %d" $depth [dict get $count $depth]]
  }
  return $over
}

# Delay and load of every clock gate at one corner
proc report_clock_gates {corner} {
  set delays {}
  foreach cell [get_cells -filter "is_clock_gate == 1" *] {
    set input [clock_gate_input $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {$input eq "" || $output eq ""} {
      continue
    }
    set from [clock_pin_arrival $input $corner]
    set to [clock_pin_arrival $output $corner]
    if {$from eq "" || $to eq ""} {
      continue
    }
    set load [get_property [get_nets -of_objects $output] capacitance]
    lappend delays [list [expr {$to - $from}] $load [get_full_name $cell]]
  }
  if {![llength $delays]} {
    return
  }
  set delays [lsort -real -decreasing -index 0 $delays]
  set total [tcl::mathop::+ {*}[lmap entry $delays { lindex $entry 0 }]]
  puts [format "Clock gates at %s: %d, mean delay %.3f ns" $corner [llength $delays] [expr {$total / [llength $delays]}]]
  foreach entry [lrange $delays 0 4] {
    lassign $entry delay load name
    puts [format "  %.3f ns at %.1f fF  %s" $delay [expr {$load * 1000.0}] $name]
  }
}

# Lead of a macro's clock over the registers' mean, in ns
proc macro_clock_pin {name} {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "macro $name has no clock pin"
}

proc macro_clock_lead {name corner} {
  return [expr {[clock_register_mean clk_core $corner] - [clock_pin_arrival [macro_clock_pin $name] $corner]}]
}

# Aim of each macro against its delivered lead at both corners
proc macro_lead {name} {
  global macro_clock_lead grade
  set wrapper [lindex [split $name .] 0]
  return [dict get $macro_clock_lead $grade $wrapper]
}

proc report_macro_clock_leads {names} {
  global macro_tolerance
  set within 0
  puts [format "Macro clock leads (aim within %.3f ns at slow)" $macro_tolerance]
  foreach name $names {
    set aim [macro_lead $name]
    set slow [macro_clock_lead $name slow]
    set fast [macro_clock_lead $name fast]
    set ok [expr {abs($slow - $aim) <= $macro_tolerance}]
    incr within $ok
    puts [format "  %-22s aim %.3f  slow %.3f  fast %.3f  %s" $name $aim $slow $fast [expr {$ok ? "within" : "OUTSIDE"}]]
  }
  puts "Macro clock leads: $within of [llength $names] within the tolerance"
}
