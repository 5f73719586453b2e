# Timing ECO on the routed and filled design

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
read_db [env_or ECO_FROM $results_dir/final.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

# Parasitics
# Sign-off's own extraction of each corner is read where it exists, so that repair starts from its slack.
set slow_spef [env_or ECO_SPEF_SLOW {}]
set fast_spef [env_or ECO_SPEF_FAST {}]
if {$slow_spef ne "" && $fast_spef ne ""} {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/eco_before.spef
  read_spef $results_dir/eco_before.spef
}
puts "Before the ECO:"
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -format slack_only -digits 3
  }
}

# Net signatures
# A net whose pins, cells or places change loses its wires, so the router draws it again.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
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

# Edits
# Unchanged cells are locked while the new and resized ones are legalized.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
set block [ord::get_db_block]
set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set edits [env_or ECO_EDITS {}]
if {$edits ne ""} {
  source $edits
}
set hold_margin [env_or HOLD_SLACK_MARGIN 0.05]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    incr changed
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr changed
  }
}
detailed_placement
foreach name [dict keys $masters] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: $changed new or resized cells"

# Wires of changed nets
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets routed again"
set top_layer [lindex [split $signal_layers -] end]
global_route -end_incremental -congestion_report_file $results_dir/eco_congestion.rpt
detailed_route -output_drc $results_dir/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer

# Antennas
# Long nets routed again can break antenna rules again.
for {set round 0} {$round < 3} {incr round} {
  set antenna_count [check_antennas -report_file $results_dir/eco_antenna.rpt]
  if {$antenna_count == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route -output_drc $results_dir/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer
}

# Fill and checks
filler_placement $fillers
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file $results_dir/eco_antenna.rpt]
drt::check_drc -output_file $results_dir/eco_drc.rpt
set marker_count [drc_marker_count $results_dir/eco_drc.rpt]
puts "ECO: $marker_count DRC markers, $antenna_count antenna violations"

# Views
write_db $results_dir/eco.odb
write_def $results_dir/eco.def
write_verilog -remove_cells $fillers $results_dir/eco.v

# Timing after the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco.spef
read_spef $results_dir/eco.spef
puts "After the ECO:"
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -format slack_only -digits 3
  }
}
report_clock_insertion clk_core {slow fast} 2.7
report_check_types -max_slew -max_capacitance -max_fanout -violators
