# Worst paths of one corner on a signed-off layout, the macro read and write paths among them

set results_dir $::env(RESULTS_DIR)
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "build/shr/constraints/shr_func.sdc"}]

# Layout
# Only the Liberty files of this corner are read, so that every delay comes from its own tables.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $results_dir/final.odb

# Parasitics and constraints
# Sign-off's parasitics go in ahead of the constraints, so that the port budgets count from the extracted
# clock arrival, and again after them, because a load set by the constraints misses a net already reduced.
set found [glob -nocomplain $results_dir/signoff/parasitics/${corner}_*.spef]
if {[llength $found] != 1} {
  puts "Error: no single parasitics file of corner $corner in $results_dir/signoff/parasitics"
  exit 1
}
set spef [lindex $found 0]
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set_cmd_units -time ns -capacitance fF
set digits 4
puts "Layout $results_dir/final.odb, parasitics $spef, constraints $sdc_file, corner $corner"
report_worst_slack -max -digits $digits
report_worst_slack -min -digits $digits

# Registers and macros
set flops {}
set flop_clock_pins {}
set macros {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    lappend macros $cell
  } else {
    lappend flops $cell
    lappend flop_clock_pins $pin
  }
}
foreach pin [all_registers -clock pclk -clock_pins] {
  lappend flops [get_cells -of_objects $pin]
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return {}
}

# Clock arrivals
set total 0.0
foreach pin $flop_clock_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set register_mean [expr {$total / [llength $flop_clock_pins]}]
puts ""
puts "Clock arrivals of clk_core, late, with derates"
puts [format "  %-24s %7.3f ns, mean of %d registers" registers $register_mean [llength $flop_clock_pins]]
foreach macro $macros {
  set arrival [get_property [clock_pin $macro] arrival_max_rise]
  puts [format "  %-24s %7.3f ns, %.3f ns ahead of the registers" \
    [get_full_name $macro] $arrival [expr {$register_mean - $arrival}]]
}

# One line for the worst path of a class: slack, start and end, and the clock at each end. The launch
# clock is late for setup and early for hold, the capture clock the other way round.
proc report_worst {label side args} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] 0]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {$path eq ""} {
    puts [format "  %-22s %-5s no path" $label $check]
    return {}
  }
  set start [get_property $path startpoint]
  set launch "port"
  if {[get_ports -quiet [get_full_name $start]] eq ""} {
    set property [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
    set launch [format %.3f [get_property [clock_pin [get_cells -of_objects $start]] $property]]
  }
  set capture [format %.3f [get_property [$path target_clk_path] arrival]]
  puts [format "  %-22s %-5s %+8.4f  %s -> %s, clock %s -> %s ns" $label $check [get_property $path slack] \
    [get_full_name $start] [get_full_name [get_property $path endpoint]] $launch $capture]
  return $path
}

# Path classes
# Clock-gate enables and macro pins stay out of the register class, since each has a class of its own.
# Paths under a crossing bound ignore the clock arrivals that their line shows.
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set gates [get_cells -filter "is_clock_gate == 1" *]
set enables [get_pins -of_objects $gates -filter "direction == input && is_clock == 0"]
set worst {}
puts ""
puts "Worst path of each class"
foreach side {max min} {
  dict set worst all $side [report_worst "all paths" $side]
  dict set worst registers $side [report_worst "register to register" $side -from $flops -to $flops]
  dict set worst read $side [report_worst "macro read" $side -from $macros]
  dict set worst write $side [report_worst "macro write" $side -to $macro_inputs]
  report_worst "clock-gate enable" $side -to $enables
  report_worst "input port" $side -from [all_inputs -no_clocks]
  report_worst "output port" $side -to [all_outputs]
  report_worst "pclk to clk_core" $side -from [get_clocks pclk] -to [get_clocks clk_core]
  report_worst "clk_core to pclk" $side -from [get_clocks clk_core] -to [get_clocks pclk]
}

# Macro read paths
puts ""
puts "Macro read paths, clock to output into registers"
foreach side {max min} {
  foreach macro $macros {
    report_worst [get_full_name $macro] $side -from $macro
  }
}

# Macro write paths
set pin_classes {
  address A_ADDR*
  data A_DIN*
  mask A_BM*
  "write enable" A_WEN
  "read enable" A_REN
  "chip select" A_MEN
}
puts ""
puts "Macro write paths, registers into the macro pins"
foreach side {max min} {
  dict for {label pattern} $pin_classes {
    set pins {}
    foreach macro $macros {
      lappend pins {*}[get_pins [get_full_name $macro]/$pattern]
    }
    report_worst $label $side -to $pins
  }
}

# Whole paths
proc report_whole {title side path} {
  puts ""
  puts $title
  set start [get_property $path startpoint]
  set from [get_ports -quiet [get_full_name $start]]
  if {$from eq ""} {
    set from [get_cells -of_objects $start]
  }
  report_checks -path_delay $side -from $from -to [get_property $path endpoint] \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits $::digits
}

report_whole "Worst setup path" max [dict get $worst all max]
report_whole "Worst hold path" min [dict get $worst all min]
report_whole "Worst register to register path, setup" max [dict get $worst registers max]
report_whole "Worst macro read path, setup" max [dict get $worst read max]
report_whole "Worst macro write path, hold" min [dict get $worst write min]
