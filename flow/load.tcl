# Settings, both corners of the cells and macros, and helpers of the stages from the clock tree on

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set fast_libs [env_or FAST_LIB_FILES $fast_libs]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Hooks named by the usual stage variables, run at the top level
proc source_hook {name} {
  set file [env_or $name {}]
  if {$file ne ""} {
    uplevel #0 [list source $file]
  }
}

# Markers in a report of drt::check_drc
proc drc_marker_count {file} {
  set count 0
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
  return $count
}

# Ports that repair left without a buffer get one again, because sign-off wants a cell at every port
proc buffer_bare_ports {} {
  set added 0
  foreach port [get_ports -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0 || [llength $loads] == 1 && [get_property [get_cells -of_objects $loads] is_buffer]} {
      continue
    }
    set name [string map {[ _ ] _} [get_full_name $port]]
    insert_buffer -buffer_cell sg13g2_buf_2 -net $net -buffer_name ${name}_port -net_name ${name}_port
    incr added
  }
  puts "Port buffers added again: $added"
}

# Buffers and inverters behind tie cells get at least drive 4. The repair builds such trees for fan-out and
# for crosstalk on nets into reset pins, and leaves them at drive 1 or 2 because the flow's timer sees a
# constant there, while sign-off times their slew (up to 1.19 ns at the reset pins against its 1.0 ns limit).
proc size_tie_trees {} {
  set resized 0
  set nets {}
  foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_tie*"] {
    lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        continue
      }
      if {[[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} {
        continue
      }
      set master [get_property $cell ref_name]
      if {[regexp {^(sg13g2_(buf|inv))_(1|2)$} $master -> stem]} {
        replace_cell $cell ${stem}_4
        incr resized
      }
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  puts "Cells behind tie cells sized up: $resized"
}
