# Port timing of the flat layout or of a hand-off model, one corner and mode a session

source [file join [file dirname [info script]] settings.tcl]
if {[info commands set_thread_count] ne ""} {
  set_thread_count $threads
}

proc input_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    puts "FAIL  views_compare: no $what file '$path'"
    exit 1
  }
  return $path
}

# Libraries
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

# Design
# The flat side is the routed layout with sign-off's parasitics of the corner. The model side is one instance
# of the model under a top with the same ports, so that both sides read the same constraints.
set model [env_or COMPARE_MODEL {}]
if {$model eq ""} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def [input_file [env_or COMPARE_DEF {}] layout]
  set spef [input_file [env_or COMPARE_SPEF {}] parasitics]
  read_spef $spef
} else {
  read_liberty [input_file $model model]
  set widths {}
  set directions {}
  foreach pin [get_lib_pins */$design_name/*] {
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
  set wrapper [file rootname $::env(COMPARE_OUT)]_top.v
  set out [open $wrapper w]
  puts $out "module ${design_name}_top (\n[join $ports ,\n]\n);\n  $design_name u_$design_name (\n[join $connections ,\n]\n  );\nendmodule"
  close $out
  read_verilog $wrapper
  link_design ${design_name}_top
  set spef ""
}

# Constraints
# By default the committed SDC is read as before the clock tree, so that every port budget counts from the
# clock's edge at the clock port on both sides alike. COMPARE_TREE=1 reads it as sign-off does, and
# COMPARE_SDC names another file, such as the hand-off constraints of this mode and corner.
set sdc [env_or COMPARE_SDC $results_dir/constraints/${design_name}_$mode.sdc]
if {[env_or COMPARE_TREE 0]} {
  set ::clock_tree_built 1
}
read_sdc [input_file $sdc constraints]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
if {$spef ne ""} {
  read_spef $spef
}

# Port times
# For an input, the time that data needs at the port before (setup) and after (hold) the capturing edge at
# the clock port, as a Liberty check gives it, without the clock uncertainty. It is the largest over every
# register that the port reaches, since a bound such as the crossings' set_max_delay can make another
# register than the one with the largest need give the worst slack. For an output, the latest and earliest
# arrival after the launching edge, which both clocks have at time 0. Then the worst slacks.
proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# {need slack} of an input, or {- -} where no path is timed
proc input_times {port side} {
  set need ""
  set slack ""
  foreach end [find_timing_paths -path_delay $side -from $port -group_path_count 1000000 -endpoint_path_count 1] {
    if {$slack eq "" || [$end slack] < $slack} {
      set slack [$end slack]
    }
    # A bound that ends on a gate input, with no clock there, has no counterpart in a model
    if {[$end target_clk] eq "NULL"} {
      continue
    }
    set path [$end path]
    set data [expr {[$path arrival] - [[$path start_path] arrival]}]
    if {$side eq "max"} {
      set value [expr {$data + [$end margin] - [$end target_clk_delay]}]
    } else {
      set value [expr {[$end target_clk_delay] + [$end margin] - $data}]
    }
    if {$need eq "" || $value > $need} {
      set need $value
    }
  }
  if {$slack eq ""} {
    return {- -}
  }
  if {$need eq ""} {
    return [list - [ns $slack]]
  }
  list [ns $need] [ns $slack]
}

# {arrival slack} of an output's worst path
proc output_times {port side} {
  set ends [find_timing_paths -path_delay $side -to $port -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {- -}
  }
  set end [lindex $ends 0]
  list [ns [$end data_arrival_time]] [ns [$end slack]]
}

set named {}
foreach object [get_ports *] {
  lappend named [list [get_full_name $object] $object]
}
set rows {}
foreach pair [lsort -index 0 $named] {
  lassign $pair port object
  set direction [get_property $object direction]
  if {$port in {clk_core pclk} || $direction ni {input output}} {
    continue
  }
  if {$direction eq "input"} {
    lassign [input_times $object max] setup setup_slack
    lassign [input_times $object min] hold hold_slack
    lappend rows [list $port input $setup $hold - - $setup_slack $hold_slack]
  } else {
    lassign [output_times $object max] latest setup_slack
    lassign [output_times $object min] earliest hold_slack
    lappend rows [list $port output - - $latest $earliest $setup_slack $hold_slack]
  }
}

set out [open $::env(COMPARE_OUT) w]
puts $out [join {port direction setup hold latest earliest setup_slack hold_slack} \t]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts "views_compare: [llength $rows] ports of $mode at $corner from [file tail $sdc] in $::env(COMPARE_OUT)"
