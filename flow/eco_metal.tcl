# Metal-only ECO on release 1.2's routed and filled database: the edits on spare cells and existing gates,
# and routing of the touched nets alone

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set eco_dir [env_or ECO_DIR $results_dir/eco]
read_db [env_or ECO_START $results_dir/final.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A spare farther than this from the middle of the pins that it joins is out of reach, in um (Manhattan)
set spare_reach [env_or ECO_SPARE_REACH 120]
# The touched nets are routed on these layers alone
set eco_bottom_layer [env_or ECO_BOTTOM_LAYER Metal2]
set eco_top_layer [env_or ECO_TOP_LAYER Metal5]

# Net signatures
# A net whose pins change loses its wires, so the router draws it again.
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PIN [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Start
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set before [net_signatures]
global_route -start_incremental

# Edit procedures
# The edits name layout objects by instance and pin, and new nets by number, as in the functional ECO. A cell
# that the edits add is a spare of the same kind, the nearest free one to the cells on its nets.
set used_spares {}

proc eco_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_pin_net {name pin} {
  set iterm [[eco_instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: no net on $name/$pin"
  }
  return [$iterm getNet]
}

proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "ECO: no net on port $name"
  }
  return [$bterm getNet]
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_new_net {} {
  incr ::eco_net_count
  return [odb::dbNet_create $::block eco_net_$::eco_net_count]
}
set eco_net_count 0

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A spare is free while every input is on its own tie net
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm getIoType] eq "INPUT" && $type ne "POWER" && $type ne "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc eco_add_cell {master_name name connections} {
  set xs {}
  set ys {}
  foreach {pin net} $connections {
    set iterms [$net getITerms]
    foreach iterm $iterms {
      if {[llength $iterms] > 12 && ![$iterm isOutputSignal]} {
        continue
      }
      lassign [inst_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "ECO: $name joins no placed cell"
  }
  set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set best NULL
  set best_distance 1e30
  set nearest_any 1e30
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {![string match spare_* $inst_name] || [string match *_tie $inst_name]
        || [[$inst getMaster] getName] ne $master_name || ![spare_is_free $inst]} {
      continue
    }
    lassign [inst_centre $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL" || $best_distance > $::spare_reach} {
    puts "Error: ECO: no free $master_name spare within $::spare_reach um of [format {(%.1f, %.1f)} $target_x $target_y] for $name"
    exit 1
  }

  foreach {pin net} $connections {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $master_name has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  lappend ::used_spares [list $name [$best getName] $master_name {*}[inst_centre $best] $best_distance]
  return $best
}

proc eco_reconnect {name pin net} {
  set iterm [[eco_instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $name/$pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Netlist edits
source [env_or ECO_EDITS $eco_dir/edits.tcl]
puts "ECO: [llength $used_spares] spare cells taken into use"

# Loadless gates and tie cells
# A gate that the edits left without loads, and a spare's tie cell whose inputs all moved, stay in place with
# their inputs driven. Their outputs are cut, so no wire remains on a net without loads.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm getIoType] eq "INPUT" && $type ne "POWER" && $type ne "GROUND"} {
      return 1
    }
  }
  return 0
}
set loadless {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [llength [dict get $before $name]] < 2} {
      continue
    }
    $iterm disconnect
    lappend loadless [list [$inst getName] [$master getName] [[$iterm getMTerm] getName] $name]
  }
}
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr empty
  }
}
foreach item $loadless {
  puts "ECO: output cut, [lindex $item 0] ([lindex $item 1]) pin [lindex $item 2] from net [lindex $item 3]"
}
puts "ECO: [llength $loadless] outputs left without loads are cut, $empty empty nets removed"

# Cells
# No cell may be added, removed, moved, turned or resized.
set cell_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "Error: ECO: $name was added"
    incr cell_changes
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]} {
    puts "Error: ECO: $name changed from [dict get $start_cells $name]"
    incr cell_changes
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  puts "Error: ECO: [dict size $start_cells] cells at the start and [llength [$block getInsts]] now"
  incr cell_changes
}
if {$cell_changes} {
  exit 1
}

# Touched nets
set touched {}
set after [net_signatures]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  lappend touched $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report [open $eco_dir/touched_nets.rpt w]
foreach name [lsort $touched] {
  puts $report $name
}
foreach name [lsort [dict keys $before]] {
  if {![dict exists $after $name]} {
    puts $report "$name (removed)"
  }
}
close $report
puts "ECO: [llength $touched] nets touched"

# Routing of the touched nets
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer

# Spares
set report [open $eco_dir/spares_used.rpt w]
puts $report [format "%-24s %-40s %-16s %10s %10s %8s" "New cell" Spare Kind "x (um)" "y (um)" "Reach"]
foreach item $used_spares {
  puts $report [format "%-24s %-40s %-16s %10.2f %10.2f %8.1f" {*}$item]
}
close $report
set left {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_([a-z0-9]+)_\d+$} $name -> group kind] || [string match *_tie $name]} {
    continue
  }
  dict incr left "$group $kind" 0
  if {[spare_is_free $inst]} {
    dict incr left "$group $kind"
  }
}
set report [open $eco_dir/spares_left.rpt w]
dict for {key count} $left {
  puts $report "$key $count"
}
close $report

# Checks
check_placement -verbose
set antenna_count [check_antennas -report_file $eco_dir/final_antenna.rpt]
drt::check_drc -output_file $eco_dir/final_drc.rpt
set marker_count [drc_marker_count $eco_dir/final_drc.rpt]
puts "ECO: $marker_count DRC markers, $antenna_count antenna violations"

# Views
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fillers $results_dir/final.v

# Timing with the flow's own extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -format slack_only -digits 3
  }
}
foreach net $touched {
  foreach corner {slow fast} {
    report_checks -through [get_nets $net] -path_delay min_max -scenes $corner -digits 3
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
