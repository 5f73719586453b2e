# Scan chains stitched by location, one clock domain each

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results_dir/place.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells [read_scan_cells $slow_libs]

# Scan flops by clock domain
set domains {}
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $cells $master_name] || [dict get $cells $master_name scan_in] eq ""} {
    continue
  }
  set port [clock_port [$inst findITerm [dict get $cells $master_name clock]] $cells]
  if {![dict exists $scan_chains $port]} {
    puts stderr "Error: [$inst getName] is clocked from '$port', which has no scan chain"
    exit 1
  }
  dict set domains [$inst getName] $port
  dict lappend flops $port $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands of rows walked in alternate directions
proc serpentine {insts band descending} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {int($y / $band)}]
    if {$descending} {
      set row [expr {-$row}]
    }
    set x [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_x {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Each domain's flops in strips of equal count, west to east. A chain runs up the
# west half of its strip and back down the east half, because both ends are south.
set band [expr {int($scan_band_height * $dbu)}]
set chains {}
dict for {domain indices} $scan_chains {
  set sorted {}
  foreach inst [dict get $flops $domain] {
    lappend sorted [list [lindex [centre $inst] 0] $inst]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set by_port {}
  foreach index $indices {
    lappend by_port [list [port_x $block "scan_in\[$index\]"] $index]
  }
  set by_port [lsort -integer -index 0 $by_port]
  set count [llength $sorted]
  set strips [llength $indices]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set members {}
    foreach item [lrange $sorted $first $last] {
      lappend members [lindex $item 1]
    }
    set half [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] $band 0] \
      [serpentine [lrange $members $half end] $band 1]]

    # Move the last flop that is no synchronizer stage to the end
    for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
      if {![first_stage [lindex $order $position] $cells $domains]} {
        break
      }
    }
    if {$position < 0} {
      puts stderr "Error: chain of $domain has only synchronizer stages"
      exit 1
    }
    set tail [lindex $order $position]
    set order [linsert [lreplace $order $position $position] end $tail]
    dict set chains [lindex $by_port $strip 1] [list $domain $order]
  }
}

# Stitching: scan_in to the first scan data pin, each Q to the next, the last Q through
# a gate to scan_out, whose net loses the tie that held it low
set report [open $results_dir/scan_chains.txt w]

set scan_port_buffer_master [$db findMaster $scan_port_buffer]
set port_buffer_offset [expr {int(10.0 * $dbu)}]

# scan_mode as the logic sees it, behind the port's own input buffer
set scan_mode_net [[$block findBTerm scan_mode] getNet]
foreach iterm [$scan_mode_net getITerms] {
  if {[$iterm isInputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} {
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal]} {
        set scan_mode_net [$out getNet]
      }
    }
  }
}
dict for {index chain} [lsort -integer -stride 2 -index 0 $chains] {
  lassign $chain domain order
  set scan_in_port [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in_port connect $net
  }
  puts $report "chain $index $domain [llength $order] scan_in\[$index\]"

  # Port buffers
  # Every port that switches gets a cell of its own beside its pin, so scan_in and scan_out get a buffer too.
  set port_box [$scan_in_port getBBox]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  set buffer [odb::dbInst_create $block $scan_port_buffer_master "scan_in_buffer_$index"]
  $buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + $port_buffer_offset}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set net $buffered

  set position 0
  foreach inst $order {
    set master_name [[$inst getMaster] getName]
    set scan_in_pin [$inst findITerm [dict get $cells $master_name scan_in]]
    if {[$scan_in_pin getNet] ne "NULL"} {
      $scan_in_pin disconnect
    }
    $scan_in_pin connect $net
    set q [$inst findITerm [dict get $cells $master_name scan_out]]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_$position"]
      $q connect $net
    }
    puts $report "  [$inst getName]"
    incr position
  }
  set scan_out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$scan_out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $scan_out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set in_use 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
          set in_use 1
        }
      }
      if {!$in_use} {
        odb::dbInst_destroy $driver
      }
    }
  }
  # The chain's last Q reaches scan_out through an AND with scan_mode. Most chain tails are datapath flops
  # without a reset, so in functional mode the port is held at 0 instead of showing an unknown value after
  # reset and toggling with the data.
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$index"]
  lassign [centre [lindex $order end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode_net
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $gated
  set port_box [$scan_out_port getBBox]
  set buffer [odb::dbInst_create $block $scan_port_buffer_master "scan_out_buffer_$index"]
  $buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + $port_buffer_offset}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $out_net
  puts $report "  scan_out\[$index\]"
}
close $report

source [file join [file dirname [info script]] scan_enable.tcl]
global_connect

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $results_dir/scan_stitch.odb
write_def $results_dir/scan_stitch.def
report_worst_slack -max -digits 3
report_tns -digits 3
