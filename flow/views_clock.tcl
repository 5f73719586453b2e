# Clock arcs of one hand-off model corrected for a driven clock port, in the timer that reads the model

source [file join [file dirname [info script]] settings.tcl]

# Libraries and model
set corner [env_or VIEW_CORNER slow_1p08V_125C]
set mode [env_or VIEW_MODE func]
set corner_libs(slow) $slow_libs
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend corner_libs(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
foreach lib $corner_libs([lindex [split $corner _] 0]) {
  read_liberty $lib
}
set views_dir [env_or VIEWS_DIR $results_dir/views]
set model_name ${design_name}_$corner
if {$mode ne "func"} {
  set model_name ${design_name}_${mode}_$corner
}
set lib_file $views_dir/$model_name.lib
set clock_file $results_dir/views_$model_name.clock
foreach path [list $lib_file $clock_file] {
  if {![file isfile $path]} {
    puts "Error: views_clock: no file $path"
    exit 1
  }
}
read_liberty $lib_file

# One instance of the model under a top with the same ports
set widths {}
set directions {}
foreach pin [get_lib_pins $model_name/$design_name/*] {
  set name [get_name $pin]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
      dict set widths $bus [expr {$bit + 1}]
    }
  } else {
    dict set directions $name [get_property $pin direction]
  }
}
set ports {}
set connections {}
dict for {name direction} $directions {
  set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
  lappend ports "  $direction $range$name"
  lappend connections "    .$name\($name\)"
}
set wrapper $results_dir/views_${model_name}_top.v
set out [open $wrapper w]
puts $out "module ${design_name}_top (\n[join $ports ,\n]\n);\n  $design_name u_$design_name (\n[join $connections ,\n]\n  );\nendmodule"
close $out
read_verilog $wrapper
link_design ${design_name}_top
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Correction of each clock port by the slew at the model's pin
# The flat layout and the model are timed to the same output behind an ideal edge and behind each driver. What
# the model reads late beyond the flat layout, over the ideal edge, is taken off at the pin slew of that driver.
# Slews between these points are interpolated, the ideal edge keeps its arcs, and slews beyond the weakest
# driver take its correction.
set file [open $clock_file]
set flat [split [string trim [read $file]] \n]
close $file
set points {}
set ideal {}
foreach line $flat {
  lassign $line port output driver flat_late flat_early
  if {$driver ne "ideal"} {
    set_driving_cell -lib_cell $driver -pin X [get_ports $port]
  }
  set late [[lindex [find_timing_paths -path_delay max -rise_to [get_ports $output]] 0] data_arrival_time]
  set early [[lindex [find_timing_paths -path_delay min -rise_to [get_ports $output]] 0] data_arrival_time]
  set slew [get_property [get_pins u_$design_name/$port] slew_max_rise]
  if {$driver eq "ideal"} {
    dict set ideal $port [list $flat_late $flat_early $late $early]
    dict set points $port [list [list 0.0 0.0 0.0]]
    continue
  }
  lassign [dict get $ideal $port] flat_late0 flat_early0 late0 early0
  set shift_late [expr {($flat_late - $flat_late0) - ($late - $late0)}]
  set shift_early [expr {($flat_early - $flat_early0) - ($early - $early0)}]
  dict lappend points $port [list $slew [expr {$shift_late * 1e9}] [expr {$shift_early * 1e9}]]
  puts [format "views_clock: %s behind %s, pin slew %.4f ns, late %+.1f ps, early %+.1f ps" $port $driver \
    $slew [expr {$shift_late * 1e12}] [expr {$shift_early * 1e12}]]
}

# Shift in ns at a slew in ns, column 1 late and 2 early
proc shift_at {points slew column} {
  set points [lsort -real -index 0 $points]
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    if {$slew <= [lindex $point 0]} {
      set x0 [lindex $previous 0]
      set y0 [lindex $previous $column]
      set x1 [lindex $point 0]
      set y1 [lindex $point $column]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    set previous $point
  }
  return [lindex $previous $column]
}

# Rewrite of the Liberty file
# Clock-to-output and clock tree delays take the late shift, or the early one in the groups with an sdf_cond.
# Setup takes the early shift off, since the capturing clock is early there, and hold takes the late one.
set file [open $lib_file]
set lines [split [read $file] \n]
close $file
set signs {
  rising_edge {1 late} max_clock_tree_path {1 late} min_clock_tree_path {1 early}
  setup_rising {-1 early} recovery_rising {-1 early} hold_rising {1 late} removal_rising {1 late}
}
set templates {}
set template ""
set pin ""
set related ""
set type ""
set early_group 0
set table ""
set rows {}
set changed 0
set result {}
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    dict set templates $template {variable_1 {} variable_2 {} index_1 {}}
  } elseif {$template ne "" && [regexp {^\s*(variable_[12]|index_1)\s*[:(]\s*"?([^";)]*)} $line -> key value]} {
    dict set templates $template $key [string map {, " "} $value]
  } elseif {[regexp {^\s*\}} $line] && $table eq ""} {
    set template ""
  }
  regexp {^\s*pin\("([^"]*)"\)} $line -> pin
  # A clock tree delay has no related pin and belongs to the clock pin itself
  if {[regexp {^\s*timing\(\)} $line]} {
    set related $pin
    set type ""
    set early_group 0
  }
  regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
  if {[regexp {^\s*sdf_cond\s*:} $line]} {
    set early_group 1
  }
  if {$table eq "" && [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> kind name]
      && [dict exists $points $related] && [dict exists $signs $type] && [dict exists $templates $name]
      && [dict get $templates $name variable_1] in {input_net_transition related_pin_transition}} {
    set table $name
    lappend result $line
    continue
  }
  if {$table ne ""} {
    lappend rows $line
    if {![string match {*);*} $line]} {
      continue
    }
    lassign [dict get $signs $type] sign side
    if {$side eq "late" && $early_group} {
      set side early
    }
    set column [expr {$side eq "late" ? 1 : 2}]
    set slews [dict get $templates $table index_1]
    set two_dimensional [expr {[dict get $templates $table variable_2] ne ""}]
    set row_number 0
    foreach row $rows {
      regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $row -> head values tail
      set new {}
      set column_number 0
      foreach value [split $values ,] {
        set slew [lindex $slews [expr {$two_dimensional ? $row_number : $column_number}]]
        lappend new [format %.5f [expr {$value + $sign * [shift_at [dict get $points $related] $slew $column]}]]
        incr column_number
      }
      lappend result "$head[join $new ,]$tail"
      incr row_number
    }
    set table ""
    set rows {}
    incr changed
    continue
  }
  lappend result $line
}
if {!$changed} {
  puts "Error: views_clock: no clock arc of $lib_file was corrected"
  exit 1
}
set result [lreplace $result 0 0 "[string range [lindex $result 0] 0 end-3] with its clock arcs corrected for a driven clock port (flow/views_clock.tcl) */"]
set file [open $lib_file w]
puts -nonewline $file [join $result \n]
close $file
puts "views_clock: $changed tables of $lib_file corrected"
