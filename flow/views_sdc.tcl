# Hand-off constraints of one mode, plain SDC for each corner, with each port budget counted from the
# layout's clock arrival

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Both corners
set corners {slow_1p08V_125C fast_1p32V_m40C}
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
define_corners {*}$corners
foreach lib $slow_libs {
  read_liberty -corner slow_1p08V_125C $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast_1p32V_m40C $lib
}

# Design
set views_dir [env_or VIEWS_DIR $results_dir/views]
read_db [env_or VIEWS_DB $results_dir/final.odb]
foreach corner $corners {
  read_spef -corner $corner $views_dir/${design_name}_$corner.spef
}
set mode [env_or VIEW_MODE func]
set source_file [env_or VIEW_SDC $results_dir/constraints/${design_name}_$mode.sdc]
set source_names [env_or VIEW_SOURCES $source_file]
set ::clock_tree_built 1
read_sdc $source_file

# Clock arrivals
# The committed constraints count each budget from the register nearest the mean arrival of its clock, from
# that register's late arrival for -max and its early one for -min, so each corner's file takes both.
set arrivals {}
foreach corner $corners {
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set reference [lindex [at_mean_arrival $clock] end]
    with_output_to_variable report [list report_arrival -scene $corner -digits 6 $reference]
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $report -> early late]} {
      error "no rising arrival of $clock at [get_full_name $reference] at $corner"
    }
    set early [format %.3f $early]
    set late [format %.3f $late]
    dict set arrivals $corner $clock [list $early $late]
    puts "views: $clock reaches [get_full_name $reference] between $early and $late ns at $corner"
  }
}

# Source text
set file [open $source_file]
set text [read $file]
close $file

set head {^(# [^\n]*)\nset ::shr_core_period ([0-9.]+)\n(# [^\n]*)\n}
if {![regexp $head $text whole grade_title period mode_title]} {
  error "$source_file: no grade title, core period and mode title at the top"
}
set text [string range $text [string length $whole] end]
if {![regexp {^# \w+, ([^:]+):} $grade_title -> grade_name] || ![regexp {^# \w+, ([^,]+),} $mode_title -> mode_name]} {
  error "$source_file: titles not understood"
}

set guard {if \{!\[info exists ::shr_core_period\]\} \{\n[^\n]*\n\}\n\n}
if {![regsub $guard $text {} text]} {
  error "$source_file: no core period guard to drop"
}
set text [string map [list {$::shr_core_period} $period] $text]

set tree {if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}}
if {[string first $tree $text] < 0} {
  error "$source_file: no clock tree block to resolve"
}
set text [string map [list $tree "set_propagated_clock \[all_clocks\]"] $text]

set helper [regexp -inline -line {^source .*sdc\.tcl\n} $text]
if {$helper eq ""} {
  error "$source_file: no helper to replace"
}

# Variables
# Clock references become -clock options, and port lists are written out where they are used. A budget that
# a grade may set in a global ahead of the mode's file, as [expr {[info exists ::NAME] ? $::NAME : NUMBER}],
# is written out as the number that read_sdc took above.
set clock_names {}
set object_lists {}
set numbers {}
set budget_form {^\[expr \{\[info exists (::\w+)\] \? \$(::\w+) : ([0-9.]+)\}\]$}
foreach {line name value} [regexp -all -inline -line {^set (\w+) (.*)\n} $text] {
  if {[regexp {^\[at_mean_arrival (\w+)\]$} $value -> clock]} {
    dict set clock_names $name $clock
  } elseif {[regexp {^\[(get_ports|get_pins|get_cells|get_clocks) [^$]*\]$} $value]} {
    dict set object_lists $name $value
  } elseif {[regexp $budget_form $value -> tested global default] && $tested eq $global} {
    dict set numbers $name [expr {[info exists $global] ? [set $global] : $default}]
  } else {
    error "$source_file: no plain SDC for 'set $name $value'"
  }
  set text [string map [list $line ""] $text]
}
dict for {name value} [dict merge $object_lists $numbers] {
  regsub -all "\\$$name\\M" $text [string map {\\ \\\\ & \\&} $value] text
}

# Plain SDC check
# Only SDC commands and object queries may be left, with no variable, expression or Tcl control, and no $
# even in a comment.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_timing_derate set_case_analysis set_driving_cell set_load
  set_input_transition set_max_fanout set_max_transition set_max_capacitance set_input_delay
  set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
}
set sdc_queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs
  all_registers current_design
}
proc check_plain {path text commands queries} {
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[string first "\$" $line] >= 0} {
      error "$path:$number: a \$ is left: $line"
    }
    set command [string trim $line]
    if {$command eq "" || [string index $command 0] eq "#"} {
      continue
    }
    set fault ""
    if {[regexp {[;\\]} $command]} {
      set fault "a second command or a continuation"
    } elseif {[lindex [split $command] 0] ni $commands} {
      set fault "no SDC command"
    } else {
      regsub -all {\{[^{}]*\}} $command {} queried
      foreach {match query} [regexp -all -inline {\[(\w*)} $queried] {
        if {$query ni $queries} {
          set fault "no object query in \[$query"
        }
      }
    }
    if {$fault ne ""} {
      error "$path:$number: $fault: $command"
    }
  }
}

# Hand-off files
foreach corner $corners {
  set arrival_lines [list \
    "# Clock arrival in this layout at $corner, early and late in ns, at the register nearest each clock's" \
    "# mean arrival. Every -max budget adds the late arrival to an input delay or takes it off an output" \
    "# delay, and every -min budget does the same with the early one."]
  dict for {clock times} [dict get $arrivals $corner] {
    lappend arrival_lines "#   $clock [join $times { / }]"
  }
  set resolved [string map [list [lindex $helper 0] "[join $arrival_lines \n]\n"] $text]

  set pattern {(set_(input|output)_delay) \{\*\}\$(\w+) (-max|-min) ([0-9.]+)}
  set budgets ""
  set at 0
  foreach {range command direction name side value} [regexp -all -inline -indices $pattern $resolved] {
    set name [string range $resolved {*}$name]
    if {![dict exists $clock_names $name]} {
      error "$source_file: \$$name is no clock arrival"
    }
    set clock [dict get $clock_names $name]
    set side [string range $resolved {*}$side]
    lassign [dict get $arrivals $corner $clock] early late
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set value [string range $resolved {*}$value]
    if {[string range $resolved {*}$direction] eq "input"} {
      set budget [format %.3f [expr {$value + $arrival}]]
    } else {
      set budget [format %.3f [expr {$value - $arrival}]]
    }
    append budgets [string range $resolved $at [expr {[lindex $range 0] - 1}]]
    append budgets "[string range $resolved {*}$command] -clock $clock $side $budget"
    set at [expr {[lindex $range 1] + 1}]
  }
  append budgets [string range $resolved $at end]

  set title "# $design_name, $mode_name, $grade_name, $corner\n"
  append title "# Generated by make views (flow/views_sdc.tcl) from [join $source_names { and }]\n"
  append title "# with this layout's clock arrivals; do not edit\n"
  set handoff_file $views_dir/${design_name}_${mode}_$corner.sdc
  check_plain $handoff_file $title$budgets $sdc_commands $sdc_queries
  set file [open $handoff_file w]
  puts -nonewline $file $title$budgets
  close $file
  puts "views: $handoff_file"
}
