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
