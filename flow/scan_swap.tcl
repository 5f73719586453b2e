# Scan flops in place of the plain ones, enables on scan_en; data pins wait for the stitching

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results_dir/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_cells [read_scan_cells $slow_libs]
set twins [scan_twins $scan_cells]
set gate_pins [gate_test_pins $scan_cells]

set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  puts stderr "Error: no net on port $scan_enable"
  exit 1
}
set enable_net [$enable_port getNet]

# Flops: a new instance of the twin under the old name, on the old nets
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  lassign [dict get $twins $master_name] scan_master scan_in_pin scan_enable_pin
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm $scan_enable_pin] connect $enable_net
  dict incr swapped "$master_name -> $scan_master"
}
dict for {change count} $swapped {
  puts [format "%6d  %s" $count $change]
}

# Clock gates whose test pin synthesis left on a constant
set gates 0
set old_nets {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $gate_pins $master_name]} {
    continue
  }
  set iterm [$inst findITerm [dict get $gate_pins $master_name]]
  set old_net [$iterm getNet]
  if {$old_net eq $enable_net} {
    continue
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old_net
  }
  $iterm connect $enable_net
  incr gates
}
puts "$gates clock gates had their test pin moved to $scan_enable"

# Tie cells that held those pins and now drive nothing
set ties 0
foreach net [lsort -unique $old_nets] {
  set sinks 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      set driver_master [[$driver getMaster] getName]
      if {[dict exists $scan_cells $driver_master] && [dict get $scan_cells $driver_master tie]} {
        odb::dbInst_destroy $driver
        incr ties
      }
    }
    odb::dbNet_destroy $net
  }
}
puts "$ties tie cells removed"

write_db $results_dir/scan_swap.odb
