# Share of the flops whose clock passes a clock gate or other logic cell on its way from the port

set check gated_flops
source [file join [file dirname [info script]] design_load.tcl]

set target [expr {[info exists ::env(GATED_TARGET_PCT)] ? $::env(GATED_TARGET_PCT) : 90.0}]
set design [load_design]

# Cell that gates a clock net, found by walking up through buffers and inverters; empty at a port
proc net_gate {net} {
  global gate_of
  set name [get_full_name $net]
  if {[info exists gate_of($name)]} {
    return $gate_of($name)
  }
  set gate ""
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] > 1} {
    check_fail "net $name has [llength $driver] drivers"
  }
  if {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set gate [net_gate [get_nets -of_objects $input]]
    } else {
      set gate $cell
    }
  } elseif {[get_ports -quiet -of_objects $net] eq ""} {
    check_fail "clock net $name has no driver"
  }
  set gate_of($name) $gate
  return $gate
}

# A tie cell has no inputs. A flop whose clock comes from one never clocks, so it counts neither as gated
# nor as ungated, and only a spare may be wired so.
proc is_tie {cell} {
  return [expr {[get_pins -quiet -of_objects $cell -filter "direction == input"] eq ""}]
}

set flops 0
set gated 0
set by_master {}
set ungated {}
set tied {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell is_clock_gate] || [get_property $cell is_memory] || [get_property $cell is_macro]} {
    continue
  }
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} {
    check_fail "[get_full_name $cell] has [llength $clock_pins] clock pins"
  }
  set net [get_nets -quiet -of_objects $clock_pins]
  if {$net eq ""} {
    check_fail "clock pin [get_full_name $clock_pins] is not connected"
  }
  set gate [net_gate $net]
  if {$gate ne "" && [is_tie $gate]} {
    lappend tied [get_full_name $cell]
    continue
  }
  incr flops
  if {$gate eq ""} {
    lappend ungated [get_full_name $cell]
  } else {
    incr gated
    dict incr by_master [get_property $gate ref_name]
  }
}
if {$flops == 0} {
  check_fail "no flops in $design"
}

set share [expr {100.0 * $gated / $flops}]
dict for {master count} $by_master {
  puts [format "  %5d flops behind %s" $count $master]
}
puts [format "  %5d flops clocked straight from a port, such as %s" [llength $ungated] \
  [join [lrange [lsort $ungated] 0 2] ", "]]
puts [format "  %5d flops with the clock tied to a constant, set aside" [llength $tied]]
set tied_functional [lsearch -all -inline -not -glob $tied spare_*]
if {[llength $tied_functional]} {
  check_fail "[llength $tied_functional] flops outside the spare cells have the clock tied to a constant, such as\
    [join [lrange [lsort $tied_functional] 0 2] {, }]"
}
puts [format "FIGURE gated_flop_pct %.1f" $share]
if {$share < $target} {
  check_fail [format "%d of %d flops (%.1f%%) behind a gate, at least %.0f%% wanted" $gated $flops $share $target]
}
puts [format "PASS  $check: %d of %d flops (%.1f%%) behind a gate in %s, %d tied flops set aside" $gated $flops \
  $share $design [llength $tied]]
