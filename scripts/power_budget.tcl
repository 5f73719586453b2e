# Classes of the instances of a routed layout, and the pin and wire capacitance of its clock nets

set check power_budget
source [file join [file dirname [info script]] design_load.tcl]

load_design
set spef [readable_file [required_env SPEF_FILE]]
read_spef $spef
set out_dir [required_env BUDGET_DIR]
file mkdir $out_dir

proc gate_class {name} {
  if {[string match u_gate_*.u_gate $name]} {
    return unit_gate
  }
  if {[string match *.u_clock_gate.u_gate $name]} {
    return macro_gate
  }
  return fine_gate
}

# Clock network from the clock ports through buffers, inverters and gates
set classes [dict create]
set clock_nets {}
set level [dict create]
set front {}
foreach port {clk_core pclk} {
  lappend front [list [get_nets -of_objects [get_ports $port]] trunk]
}
while {[llength $front] > 0} {
  set next {}
  foreach entry $front {
    lassign $entry net above
    lappend clock_nets $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[dict exists $classes $name]} {
        continue
      }
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[get_property $cell is_clock_gate]} {
        set class [gate_class $name]
        dict set classes $name $class
        lappend next [list [get_nets -of_objects $output] $class]
      } elseif {[llength $output] == 1 && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        dict set classes $name "clock_buffer_below_$above"
        lappend next [list [get_nets -of_objects $output] $above]
      }
    }
  }
  set front $next
}
if {[llength $clock_nets] < 10} {
  check_fail "only [llength $clock_nets] clock nets found"
}

set stream [open $out_dir/classes.tsv w]
puts $stream "instance\tclass"
dict for {name class} $classes {
  puts $stream "$name\t$class"
}
close $stream

# Capacitance of each clock net, in pF: load pins from Liberty, and the rest from the parasitics
set stream [open $out_dir/clock_nets.tsv w]
puts $stream "net\tdriver\ttotal_pf\tpins_pf\tsinks"
foreach net $clock_nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set driver_name [expr {$driver eq "" ? [get_full_name $net] : [get_full_name [get_cells -of_objects $driver]]}]
  set pins 0.0
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach load $loads {
    set key [get_property [get_cells -of_objects $load] ref_name]/[get_property $load lib_pin_name]
    if {![info exists pin_capacitance($key)]} {
      set lib_pin [get_lib_pins -quiet */$key]
      if {[llength $lib_pin] != 1} {
        check_fail "no single Liberty pin $key"
      }
      set pin_capacitance($key) [get_property $lib_pin capacitance]
    }
    set pins [expr {$pins + $pin_capacitance($key)}]
  }
  puts $stream "[get_full_name $net]\t$driver_name\t[get_property $net capacitance]\t$pins\t[llength $loads]"
}
close $stream
puts "power_budget: [dict size $classes] clock cells and [llength $clock_nets] clock nets in $out_dir"
