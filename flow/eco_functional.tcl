# Functional ECO on the released routed database: netlist edits, spare cells, placement of the new cells,
# incremental routing, fill

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set eco_dir [env_or ECO_DIR $results_dir/eco]
read_db [env_or ECO_START $results_dir/final.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Edit procedures
# The edits file names layout objects by instance and pin, and new nets by number.
set touched_nets {}
set new_instances {}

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
  set net [odb::dbNet_create $::block eco_net_$::eco_net_count]
  lappend ::touched_nets $net
  return $net
}
set eco_net_count 0

proc eco_add_cell {master_name name connections} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $master_name has no pin $pin"
    }
    $iterm connect $net
    lappend ::touched_nets $net
  }
  lappend ::new_instances $name
  return $inst
}

# A new cell starts at the middle of the placed cells that share its nets. Of a net with many pins, such as a
# reset, only the driver counts, since its loads spread over the die. Cells that feed only new cells are placed
# in a later pass, and the last passes count every pin.
proc place_new_cells {names} {
  for {set pass 0} {$pass < 8} {incr pass} {
    set waiting 0
    foreach name $names {
      set inst [$::block findInst $name]
      if {[$inst isPlaced]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set others [$net getITerms]
        foreach other $others {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || ![$other_inst isPlaced]} {
            continue
          }
          if {$pass < 6 && [llength $others] > 12 && ![$other isOutputSignal]} {
            continue
          }
          lappend xs [lindex [$other_inst getLocation] 0]
          lappend ys [lindex [$other_inst getLocation] 1]
        }
      }
      if {![llength $xs]} {
        incr waiting
        continue
      }
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
    if {!$waiting} {
      return
    }
  }
  error "ECO: $waiting new cells have no placed neighbour"
}

proc eco_reconnect {name pin net} {
  set iterm [[eco_instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $name/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

# Net signatures
# A net whose pins, cells or places change loses its wires, so the router draws it again.
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Start
# Every start cell is held while the new ones are legalized.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
set before [net_signatures]
set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# Netlist edits
set edits [env_or ECO_EDITS $eco_dir/edits.tcl]
source $edits
puts "ECO: [llength $new_instances] cells added by the edits"
place_new_cells $new_instances

# Dead logic
# Cells whose outputs reach no pin are removed, repeatedly, and so are the antenna diodes on their nets.
# Registers, clock gates, macros and physical cells stay.
proc is_load {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master getName] ne "sg13g2_antennanp" && [$iterm isInputSignal]}]
}
set removed {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sg13g2_*df* $name] || [string match sg13g2_*gcp* $name]
        || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]
        || $name eq "sg13g2_antennanp" || [string match spare_* [$inst getName]]} {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set used 1
      }
      foreach other [$net getITerms] {
        if {[is_load $other]} {
          set used 1
        }
      }
    }
    if {$outputs && !$used} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched_nets $net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
    incr diodes
    continue
  }
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  if {!$driven && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    incr diodes
  }
}
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "ECO: [llength $removed] dead cells, $diodes antenna diodes and $empty empty nets removed"

# Spare cells
source [file join [file dirname [info script]] eco_spares.tcl]

# Legalization of the new cells alone, and slew and capacitance of their nets
# The start cells are held, so the repair buffers or sizes only the new cells.
detailed_placement
set held {}
foreach name [dict keys $masters] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
repair_design
foreach inst $held {
  $inst setDoNotTouch 0
}
detailed_placement
foreach name [dict keys $masters] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
finish_spare_cells

# Changes
set changes [open $eco_dir/changes.rpt w]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    puts $changes "added    [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    incr added
  }
}
set moved 0
dict for {name location} $locations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $changes "removed  $name [dict get $masters $name]"
  } elseif {[$inst getLocation] ne $location} {
    puts $changes "moved    $name from $location to [$inst getLocation]"
    incr moved
  }
}
set routed_nets {}
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  puts $changes "rerouted $name"
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed_nets $name
}
close $changes
puts "ECO: cells added $added, removed [llength $removed], moved $moved, nets rerouted [llength $routed_nets]"
if {$moved} {
  puts "Error: $moved start cells moved"
  exit 1
}

# Routing, with signal wires from Metal2 up as in the route stage
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] end]
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Antennas
for {set round 0} {$round < 3} {incr round} {
  set antenna_count [check_antennas -report_file $eco_dir/antenna.rpt]
  if {$antenna_count == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}

# Fill and checks
filler_placement $fillers
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file $eco_dir/final_antenna.rpt]
drt::check_drc -output_file $eco_dir/final_drc.rpt
set marker_count [drc_marker_count $eco_dir/final_drc.rpt]
puts "ECO: $marker_count DRC markers, $antenna_count antenna violations"

# Views
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fillers $results_dir/final.v

# Timing with the flow's own extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -digits 3
  report_checks -path_delay min -scenes $corner -digits 3
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -format slack_only -digits 3
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_insertion clk_core {slow fast} 2.7
