# Insertion delay of clk_core at the slow corner, to the flops and to the macros' clock pins

set check insertion_delay
source [file join [file dirname [info script]] design_load.tcl]

set limit [expr {[info exists ::env(INSERTION_LIMIT_NS)] ? $::env(INSERTION_LIMIT_NS) : 2.7}]
set clock_name clk_core
set design [load_design]
set parasitics [load_timing]

# A database before the clock tree has the port driving the sinks directly
set port_loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock_name]] \
  -filter "direction == input"]
if {[llength $port_loads] > 8} {
  check_fail "$design has no clock tree: $clock_name drives [llength $port_loads] pins directly"
}

# Sinks: flops, and the macros' clock pins. The latches of the clock gates are no sinks.
set flops {}
set macros {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} {
    continue
  }
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    lappend macros $pin
  } else {
    lappend flops $pin
  }
}
if {[llength $flops] == 0 || [llength $macros] == 0} {
  check_fail "[llength $flops] flops and [llength $macros] macro clock pins on $clock_name"
}

set largest 0.0
foreach {kind pins} [list flops $flops macros $macros] {
  set total 0.0
  set high -1.0
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      check_fail "no arrival of $clock_name at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
    if {$arrival > $high} {
      set high $arrival
      set latest [get_full_name $pin]
    }
  }
  set mean [expr {$total / [llength $pins]}]
  puts [format "  %-6s %5d sinks, mean %.3f ns, largest %.3f ns at %s" $kind [llength $pins] $mean $high $latest]
  puts [format "FIGURE ${clock_name}_insertion_${kind}_mean_ns %.3f" $mean]
  puts [format "FIGURE ${clock_name}_insertion_${kind}_max_ns %.3f" $high]
  set largest [expr {max($largest, $high)}]
}

puts "  $design, $parasitics, late arrivals with the constraints' derates"
if {$largest > $limit} {
  check_fail [format "largest insertion delay %.3f ns is over %.2f ns" $largest $limit]
}
puts [format "PASS  $check: largest %.3f ns, at most %.2f ns" $largest $limit]
