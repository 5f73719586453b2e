# Clock trees, macro clocks and timing repair on the placed and stitched design

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
read_db $results_dir/scan_stitch.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
source_hook PRE_CTS_TCL

# Fine gates among their registers
# The placer leaves a fine gate where its enable logic pulls it, often far from the registers that it clocks.
# We move each to the middle of its registers, so that its clock net stays short and the tree reaches it there.
if {$fine_gate_to_registers} {
  set block [ord::get_db_block]
  set moved 0
  foreach gate [get_cells -quiet -filter "is_clock_gate == 1" *] {
    set name [get_full_name $gate]
    if {[string match *.u_clock_gate.* $name] || [string match u_gate_* $name]} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]] \
      -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign [[$block findITerm [get_full_name $load]] getAvgXY] found load_x load_y
      set x [expr {$x + $load_x / double([llength $loads])}]
      set y [expr {$y + $load_y / double([llength $loads])}]
    }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    incr moved
  }
  detailed_placement
  puts "Fine gates: $moved moved to the middle of their registers"
}

# Tree
# The kit's fanout limit of 8 binds clock nets too, so no cluster holds more than 8 sinks.
# CTS_ARGS adds options of the tree builder, such as a bound on skew.
set tree_options [list -root_buf sg13g2_buf_16 -buf_list $tree_buffers -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100]
lappend tree_options {*}[env_or CTS_ARGS {}]
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Fine gates drive their registers
# The tree builder splits the few registers behind a fine gate into clusters of at most 100 um and hangs a
# buffer of the size that the trunk's slew aim needs over each. Where a gate serves fine_gate_direct_sinks
# registers or fewer, we take those buffers out. The gate then drives its registers itself where its slew
# stays within fine_gate_slew at the slow corner, and through one buffer at their middle, of the smallest size
# that keeps that slew, where it does not.
# Buffers and register clock pins below a net, or nothing where anything else (a gate, a macro) hangs below it
proc buffers_below {net} {
  set buffers {}
  set sinks {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_buffer]} {
      set below [buffers_below [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
      if {$below eq ""} {
        return {}
      }
      lappend buffers [get_full_name $cell] {*}[lindex $below 0]
      lappend sinks {*}[lindex $below 1]
    } elseif {[get_property $load is_register_clock] && ![get_property $cell is_clock_gate]} {
      lappend sinks [get_full_name $load]
    } else {
      return {}
    }
  }
  return [list $buffers $sinks]
}

proc worst_sink_slew {sinks} {
  set worst 0.0
  foreach sink $sinks {
    set slew [get_property [get_pins $sink] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

if {$fine_gate_direct_sinks > 0} {
  set leaf_buffers {}
  set gate_sinks {}
  foreach gate [get_cells -quiet -filter "is_clock_gate == 1" *] {
    set name [get_full_name $gate]
    if {[string match *.u_clock_gate.* $name]} {
      continue
    }
    set below [buffers_below [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
    if {$below eq ""} {
      continue
    }
    lassign $below buffers sinks
    if {[llength $buffers] > 0 && [llength $sinks] > 0 && [llength $sinks] <= $fine_gate_direct_sinks} {
      lappend leaf_buffers {*}$buffers
      dict set gate_sinks $name $sinks
    }
  }
  if {[llength $leaf_buffers] > 0} {
    remove_buffers {*}$leaf_buffers
  }
  estimate_parasitics -placement

  # Buffers back where the gate alone is too slow, smallest first
  set added {}
  foreach cell $fine_gate_buffers {
    set slow_gates {}
    dict for {name sinks} $gate_sinks {
      if {[worst_sink_slew $sinks] > $fine_gate_slew} {
        lappend slow_gates $name
      }
    }
    if {[llength $slow_gates] == 0} {
      break
    }
    foreach name $slow_gates {
      set sinks [dict get $gate_sinks $name]
      if {[dict exists $added $name]} {
        replace_cell [dict get $added $name] $cell
        continue
      }
      set x 0.0
      set y 0.0
      foreach sink $sinks {
        lassign [[[ord::get_db_block] findITerm $sink] getAvgXY] found sink_x sink_y
        set x [expr {$x + $sink_x / 1000.0 / [llength $sinks]}]
        set y [expr {$y + $sink_y / 1000.0 / [llength $sinks]}]
      }
      set stem [string map {. _ / _ $ _} $name]
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $name/GCLK]] \
        -location [list $x $y] -buffer_name ${stem}_leaf -net_name ${stem}_leaf]
      dict set added $name [get_full_name $buffer]
    }
    estimate_parasitics -placement
  }
  set slow_count 0
  dict for {name sinks} $gate_sinks {
    if {[worst_sink_slew $sinks] > $fine_gate_slew} {
      incr slow_count
    }
  }
  puts [format "Fine gates: %d with %d sinks or fewer, %d buffers taken out, %d put back, %d still over %.3f ns" \
    [dict size $gate_sinks] $fine_gate_direct_sinks [llength $leaf_buffers] [dict size $added] $slow_count $fine_gate_slew]
}

# Unit gates' feed
# The trunk reaches the unit gates through its smallest buffers, whose slow edges slow the gates too, and every
# register behind them comes that much later. Where unit_gate_feed names a cell, each buffer between a clock
# port and a unit gate that is smaller takes it. These are a few dozen cells, so the clock's mean arrival at the
# registers falls for little power.
if {$unit_gate_feed ne ""} {
  set feed_width [[[ord::get_db] findMaster $unit_gate_feed] getWidth]
  set fed {}
  foreach gate [get_cells -quiet -filter "is_clock_gate == 1" u_gate_*] {
    set driver [clock_pin_driver [clock_gate_input $gate]]
    while {$driver ne "" && [get_property [get_cells -of_objects $driver] is_buffer]} {
      set cell [get_cells -of_objects $driver]
      dict set fed [get_full_name $cell] 1
      set driver [clock_pin_driver [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  set resized 0
  foreach name [dict keys $fed] {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {[$master getWidth] < $feed_width} {
      replace_cell $name $unit_gate_feed
      incr resized
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "Unit gates' feed: [dict size $fed] buffers, $resized of them now $unit_gate_feed"
}

# Clock ports
# A clock of ten registers or fewer can be left without a tree, and every switching port needs a buffer.
foreach clock [all_clocks] {
  foreach port [get_ports -quiet [get_full_name [get_property $clock sources]]] {
    set net [get_nets -of_objects $port]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [get_property [get_cells -of_objects $loads] is_buffer]} {
      continue
    }
    set name [get_full_name $port]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name ${name}_root -net_name ${name}_root
    puts "Clock port $name: buffer added for [llength $loads] loads"
  }
}

# Macro clocks
# The macros' read access (6.4 to 6.8 ns at the slow corner) binds, while their address and data have
# nanoseconds to spare. So each macro clock is hung its own lead (macro_clock_lead in flow/settings.tcl)
# ahead of the registers' mean, on the nearest early net of its own tree, through a branch buffer where the
# tap is far. The tap is chosen a little early, and delay cells trim it after legalisation.
set block [ord::get_db_block]
set register_mean [clock_register_mean clk_core slow]
puts [format "Macro clocks: registers' mean %.3f ns at the slow corner" $register_mean]

# A tap may be macro_window earlier than the aim. A branch buffer and its wire take about branch_delay and
# branch_delay_per_mm of its length, and taps within branch_reach (um) of the macro need none. A flat 0.15 ns
# put a branch of 1,573 um 0.28 ns later than its estimate.
set macro_window 0.3
set branch_delay 0.1
set branch_delay_per_mm 0.2
set branch_reach 150

# Nets driven by buffers below a net, that net included
proc buffer_tree_nets {net} {
  set nets [list $net]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_buffer]} {
      lappend nets {*}[buffer_tree_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
  return $nets
}

proc pin_location {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

set macros {}
set macro_entries {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
foreach name $macros {
  set lead [macro_lead $name]
  set target [expr {$register_mean - $lead - $macro_tap_early}]
  set macro_pin ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      set macro_pin $pin
    }
  }
  if {$macro_pin eq ""} {
    continue
  }
  set before [clock_pin_arrival $macro_pin slow]

  # Buffers that serve this macro alone
  set chain {}
  set driver [clock_pin_driver $macro_pin]
  while {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]
    if {![get_property $cell is_buffer] || $fanout > 1} {
      break
    }
    lappend chain $cell
    set driver [clock_pin_driver [get_pins -of_objects $cell -filter "direction == input"]]
  }

  # The wrapper's gate goes with the macro when it drives nothing else
  set entry $macro_pin
  set dropped {}
  set cell [get_cells -quiet -of_objects $driver]
  if {$cell ne "" && [get_property $cell is_clock_gate]
      && [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] == 1} {
    set entry [clock_gate_input $cell]
    if {[llength $chain] > 0} {
      set dropped [get_nets -of_objects $macro_pin]
      disconnect_pin $dropped $macro_pin
      connect_pin [get_nets -of_objects $driver] $macro_pin
    }
  }
  set offset [expr {$before - [clock_pin_arrival $entry slow]}]

  # Top of the buffer tree that feeds the entry
  set top [get_nets -of_objects $entry]
  set above [clock_pin_driver $entry]
  while {$above ne "" && [get_property [get_cells -of_objects $above] is_buffer]} {
    set input [get_pins -of_objects [get_cells -of_objects $above] -filter "direction == input"]
    set top [get_nets -of_objects $input]
    set above [clock_pin_driver $input]
  }

  # Nearest net of that tree that is early enough, within macro_window of the aim if one is
  set old [get_nets -of_objects $entry]
  lassign [pin_location $entry] entry_x entry_y
  set tap ""
  set best ""
  foreach net [buffer_tree_nets $top] {
    set net_driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$net_driver eq "" || ![get_property [get_cells -of_objects $net_driver] is_buffer]} {
      continue
    }
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {[get_full_name $net] ne [get_full_name $old] && $loads >= 8} {
      continue
    }
    lassign [pin_location $net_driver] x y
    set distance [expr {abs($x - $entry_x) + abs($y - $entry_y)}]
    set arrival [expr {[clock_pin_arrival $net_driver slow] + $offset}]
    if {$distance > $branch_reach * 1000} {
      set arrival [expr {$arrival + $branch_delay + $branch_delay_per_mm * $distance / 1e6}]
    }
    if {$arrival > $target} {
      continue
    }
    set rank [list [expr {$arrival < $target - $macro_window}] $distance]
    if {$best eq "" || [lindex $rank 0] < [lindex $best 0]
        || [lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1]} {
      set best $rank
      set tap $net
    }
  }
  set distance [lindex $best 1]
  if {$tap ne "" && [get_full_name $tap] ne [get_full_name $old]} {
    disconnect_pin $old $entry
    connect_pin $tap $entry
    if {$distance > $branch_reach * 1000} {
      set tap_driver [get_pins -of_objects $tap -filter "direction == output"]
      lassign [pin_location $tap_driver] x y
      set stem [string map {. _ / _} $name]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $entry] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name ${stem}_clock -net_name ${stem}_clock
    }
  }

  # Buffers left without loads go
  set removed 0
  foreach net [concat $old $dropped] {
    while {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      set cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
      if {$cell eq "" || ![get_property $cell is_buffer]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
      delete_instance $cell
      incr removed
    }
  }
  dict set macro_entries $name $entry
  if {$tap eq ""} {
    puts [format "Macro %s: clock %.3f ns, no earlier net within reach" $name $before]
  } else {
    puts [format "Macro %s: clock %.3f ns, %s on %s at %.0f um, %d buffers removed" \
      $name $before [get_full_name $entry] [get_full_name $tap] [expr {$distance / 1000.0}] $removed]
  }
}
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Macro clock trim
# A macro clock that leads by more than its aim and the tolerance gets a delay cell ahead of its entry, the
# largest of trim_cells that keeps the lead within the tolerance of the aim, and so on while one fits.
set trim_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
foreach name [dict keys $macro_entries] {
  set aim [macro_lead $name]
  set entry [dict get $macro_entries $name]
  set stem [string map {. _ / _} $name]
  for {set step 0} {$step < 6} {incr step} {
    set lead [macro_clock_lead $name slow]
    if {$lead <= $aim + $macro_tolerance} {
      break
    }
    set trimmed 0
    foreach cell $trim_cells {
      set input_net [get_nets -of_objects $entry]
      insert_buffer -buffer_cell $cell -load_pins [list $entry] \
        -buffer_name ${stem}_clock_trim$step -net_name ${stem}_clock_trim$step
      estimate_parasitics -placement
      if {[macro_clock_lead $name slow] >= $aim - $macro_tolerance} {
        set trimmed 1
        break
      }

      # Too much delay: the cell goes again, and the next smaller one is tried
      set trim_net [get_nets -of_objects $entry]
      set trim_cell [get_cells -of_objects [get_pins -of_objects $trim_net -filter "direction == output"]]
      disconnect_pin $trim_net $entry
      connect_pin $input_net $entry
      delete_instance $trim_cell
      odb::dbNet_destroy [$block findNet [get_full_name $trim_net]]
      estimate_parasitics -placement
    }
    if {!$trimmed} {
      break
    }
  }
  puts [format "Macro %s: lead %.3f ns at slow after trimming, aim %.3f ns" $name [macro_clock_lead $name slow] $aim]
}
detailed_placement
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports
size_tie_trees
detailed_placement
check_placement
source_hook POST_CTS_TCL
estimate_parasitics -placement

# Reports
report_clock_insertion clk_core {slow fast} 2.7
report_macro_clock_leads [dict keys $macro_entries]
report_clock_insertion pclk {slow fast}
report_clock_gates slow
report_cts
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 3
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -format slack_only -digits 3
  }
}
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results_dir/cts.odb
