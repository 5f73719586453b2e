# Timing ECO on the routed and filled design

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
read_db [env_or ECO_FROM $results_dir/final.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

# Parasitics
# Both corners come from sign-off's own extraction, so that the round sees the slack that sign-off sees.
# The margins are those of the SDC alone (its uncertainties and derates), and the repair adds none.
set slow_spef [env_or ECO_SPEF_SLOW {}]
set fast_spef [env_or ECO_SPEF_FAST {}]
if {$slow_spef eq "" || $fast_spef eq ""} {
  puts "Error: the ECO needs sign-off's parasitics of both corners in ECO_SPEF_SLOW and ECO_SPEF_FAST"
  exit 1
}
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

# Slack and failing ends
set slack_report [open $results_dir/eco_slack.rpt w]

proc note {line} {
  puts "ECO: $line"
  puts $::slack_report $line
}

proc report_slack {label} {
  foreach corner {slow fast} {
    note [format "%s, %s corner: worst setup slack %+.3f ns, worst hold slack %+.3f ns" \
      $label $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}

proc failing_ends {side} {
  set ends {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $end slack] < 0} {
      lappend ends $end
    }
  }
  return $ends
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc report_failing {label} {
  set setup_count [llength [failing_ends max]]
  set hold_count [llength [failing_ends min]]
  set limit_count [limit_violations]
  note "$label, failing: $setup_count setup and $hold_count hold endpoints, $limit_count slew, capacitance or fanout limits"
  return [expr {$setup_count + $hold_count + $limit_count}]
}

# Before the ECO
# Both corners share one session, which gives sign-off's slack here because no clock is generated or divided.
report_slack "before"
set failing [report_failing "before"]
set watched_ends {}
foreach side {max min} {
  foreach end [failing_ends $side] {
    lappend watched_ends [list $side [get_property $end endpoint] [get_property $end slack]]
  }
}
set edits [env_or ECO_EDITS {}]
if {$failing == 0 && $edits eq ""} {
  note "nothing fails at either corner, so nothing is repaired and no database is written"
  close $slack_report
  exit 0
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
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
if {$edits ne ""} {
  source $edits
}

# Slew, capacitance and fanout
if {[limit_violations] > 0} {
  repair_design
}

# Scope of the repair
# Every cell and net off the failing paths is held with set_dont_touch, because the repair would otherwise
# also pad ends that meet hold narrowly and resize cells on paths that meet setup. Registers and macros at
# the ends of a path stay held too.
set setup_ends [failing_ends max]
set hold_ends [failing_ends min]
set free_cells {}
set free_nets {}
foreach end [concat $setup_ends $hold_ends] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_clock]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend free_nets [get_full_name $net]
    }
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential] && ![get_property $cell is_macro] && ![get_property $cell is_memory]} {
      lappend free_cells [get_full_name $cell]
    }
  }
}
set free_cells [lsort -unique $free_cells]
set free_nets [lsort -unique $free_nets]
set held_cells {}
foreach cell [get_cells *] {
  if {[lsearch -sorted -exact $free_cells [get_full_name $cell]] < 0} {
    lappend held_cells $cell
  }
}
set held_nets {}
foreach net [get_nets *] {
  if {[lsearch -sorted -exact $free_nets [get_full_name $net]] < 0} {
    lappend held_nets $net
  }
}
set end_count "[llength $setup_ends] setup and [llength $hold_ends] hold endpoints"
note "repair of $end_count, free: [llength $free_cells] cells and [llength $free_nets] nets"
set_dont_touch $held_cells
set_dont_touch $held_nets

# Repair
if {[llength $setup_ends]} {
  repair_timing -setup -setup_margin 0
}
if {[llength $hold_ends]} {
  repair_timing -hold -hold_margin 0
}
unset_dont_touch $held_cells
unset_dont_touch $held_nets
report_slack "after repair, new wires estimated"
if {[report_failing "after repair"] > 0} {
  puts "Error: the repair left failing endpoints or limit violations, so no database is written"
  exit 1
}

# Legalization
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    lappend added $name
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend resized $name
  }
}
detailed_placement
foreach name [dict keys $masters] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Changes
set changes [open $results_dir/eco_changes.rpt w]
foreach name $added {
  set inst [$block findInst $name]
  puts $changes "added    $name [[$inst getMaster] getName] at [$inst getLocation]"
}
foreach name $resized {
  puts $changes "resized  $name [dict get $masters $name] to [[[$block findInst $name] getMaster] getName]"
}
set moved 0
set removed 0
dict for {name location} $locations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $changes "removed  $name [dict get $masters $name]"
    incr removed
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
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed_nets $name
}
close $changes
set routed_count [llength $routed_nets]
note "cells added [llength $added], resized [llength $resized], removed $removed, moved $moved, nets rerouted $routed_count"

# Routing, with signal wires from Metal2 up as in the route stage
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] end]
global_route -end_incremental -congestion_report_file $results_dir/eco_congestion.rpt
detailed_route -output_drc $results_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Antennas
# Long nets routed again can break antenna rules again.
for {set round 0} {$round < 3} {incr round} {
  set antenna_count [check_antennas -report_file $results_dir/eco_antenna.rpt]
  if {$antenna_count == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route -output_drc $results_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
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
# The nets routed again take the flow's own extraction, and every other net keeps sign-off's parasitics.
# Sign-off's slack check on eco.def gives the figures that count.
if {[llength $routed_nets]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/eco.spef
  write_spef -nets $routed_nets $results_dir/eco_routed.spef
  read_spef -corner slow $results_dir/eco_routed.spef
  read_spef -corner fast $results_dir/eco_routed.spef
}
report_slack "after routing"
set failing [report_failing "after routing"]
foreach watched $watched_ends {
  lassign $watched side pin before_slack
  set end [lindex [find_timing_paths -path_delay $side -to $pin] 0]
  note [format "%s, %s slack %+.3f ns before and %+.3f ns after routing" [get_full_name $pin] \
    [dict get {max setup min hold} $side] $before_slack [get_property $end slack]]
}
close $slack_report
if {$failing > 0} {
  puts "Error: endpoints or limits fail after routing, as eco_slack.rpt shows"
}
report_clock_insertion clk_core {slow fast} 2.7
report_check_types -max_slew -max_capacitance -max_fanout -violators
