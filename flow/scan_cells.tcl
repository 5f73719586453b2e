# Scan cells as Liberty describes them, and the clock queries that scan needs

proc read_scan_cells {lib_files} {
  set cells {}
  foreach lib_file $lib_files {
    set stream [open $lib_file]
    set cell ""
    set pin ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set cell $name
        dict set cells $cell [dict create pins {} ff 0 test 0 scan_in "" scan_enable "" scan_out "" clock "" data "" tie 0 gate_test ""]
      } elseif {$cell eq ""} {
        continue
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
        if {$pin ni [dict get $cells $cell pins]} {
          dict with cells $cell { lappend pins $pin }
        }
      } elseif {[regexp {^\s*ff\s*\(} $line]} {
        dict set cells $cell ff 1
      } elseif {[regexp {^\s*test_cell\s*\(} $line]} {
        dict set cells $cell test 1
      } elseif {[regexp {signal_type\s*:\s*"?test_scan_in"?\s*;} $line]} {
        dict set cells $cell scan_in $pin
      } elseif {[regexp {signal_type\s*:\s*"?test_scan_enable"?\s*;} $line]} {
        dict set cells $cell scan_enable $pin
      } elseif {[regexp {signal_type\s*:\s*"?test_scan_out"?\s*;} $line]} {
        dict set cells $cell scan_out $pin
      } elseif {[regexp {^\s*next_state\s*:\s*"?(\w+)"?\s*;} $line -> data]} {
        dict set cells $cell data $data
      } elseif {[regexp {^\s*(clock|clock_gate_clock_pin)\s*:\s*"?true"?\s*;} $line]} {
        dict set cells $cell clock $pin
      } elseif {[regexp {^\s*function\s*:\s*"?[01]"?\s*;} $line]} {
        dict set cells $cell tie 1
      } elseif {[regexp {clock_gate_test_pin\s*:\s*"?true"?} $line]} {
        dict set cells $cell gate_test $pin
      }
    }
    close $stream
  }
  return $cells
}

# Flop master -> {scan master, scan data pin, scan enable pin}. The twin has the
# flop's pins plus the two scan pins, and the same drive where the library has it.
proc scan_twins {cells} {
  set twins {}
  dict for {flop info} $cells {
    if {![dict get $info ff] || [dict get $info test]} {
      continue
    }
    set flop_pins [lsort [dict get $info pins]]
    regexp {_(\d+)$} $flop -> flop_drive
    set best ""
    dict for {scan scan_info} $cells {
      if {![dict get $scan_info test] || [dict get $scan_info scan_in] eq ""} {
        continue
      }
      set scan_in [dict get $scan_info scan_in]
      set scan_enable [dict get $scan_info scan_enable]
      set rest {}
      foreach pin [dict get $scan_info pins] {
        if {$pin ne $scan_in && $pin ne $scan_enable} {
          lappend rest $pin
        }
      }
      if {[lsort $rest] ne $flop_pins} {
        continue
      }
      regexp {_(\d+)$} $scan -> scan_drive
      if {$best eq "" || $scan_drive == $flop_drive} {
        set best [list $scan $scan_in $scan_enable]
      }
    }
    if {$best ne ""} {
      dict set twins $flop $best
    }
  }
  return $twins
}

proc gate_test_pins {cells} {
  set gates {}
  dict for {cell info} $cells {
    if {[dict get $info gate_test] ne ""} {
      dict set gates $cell [dict get $info gate_test]
    }
  }
  return $gates
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm cells} {
  set net [$iterm getNet]
  for {set level 0} {$net ne "NULL" && $level < 32} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $cells $master_name] && [dict get $cells $master_name clock] ne ""} {
      set net [[$inst findITerm [dict get $cells $master_name clock]] getNet]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A flop that samples another clock domain or a constant: the first stage of a
# synchronizer, which must never end a scan chain
proc first_stage {inst cells domains} {
  set master_name [[$inst getMaster] getName]
  set net [[$inst findITerm [dict get $cells $master_name data]] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set driver_master [[$driver getMaster] getName]
    if {[dict exists $cells $driver_master] && [dict get $cells $driver_master tie]} {
      return 1
    }
    if {[dict exists $domains [$driver getName]] \
        && [dict get $domains [$driver getName]] ne [dict get $domains [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# A flop whose asynchronous reset pin is driven by logic, not by a tie cell
# Repair can put buffers and inverters between a tie cell and the pin, so the trace walks back through
# single-input cells.
proc has_reset {inst cells} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set driver_master [[$driver getMaster] getName]
    if {[dict exists $cells $driver_master] && [dict get $cells $driver_master tie]} {
      return 0
    }
    set inputs {}
    foreach driver_iterm [$driver getITerms] {
      if {[$driver_iterm isInputSignal]} {
        lappend inputs $driver_iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 1
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 1
}
