# Global and detailed routing

source [file join [file dirname [info script]] load.tcl]
read_db $results_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
source_hook PRE_GLOBAL_ROUTE_TCL

# Spare cells for later metal-only fixes (release 2.0; spares.tcl places them with eco_spares.tcl)
if {$spares_in_layout} {
  source [file join [file dirname [info script]] spares.tcl]
}

# Global route
# Metal1 holds the cell pins and rails, so routes start on Metal2 and reach Metal1 only at pins.
# Less capacity on Metal2 and Metal3 keeps detailed routing short.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results_dir/route_congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
foreach side {max min} {
  report_checks -path_delay $side -format slack_only -digits 3
}
global_route -start_incremental
if {$macro_trim_on_routes} {
  source [file join [file dirname [info script]] macro_trim.tcl]
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports
size_tie_trees
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -format slack_only -digits 3
  }
}
report_tns -max -digits 3
report_tns -min -digits 3
write_db $results_dir/global_route.odb

# Detailed routing pays only near closure
set slack_floor [expr {-0.02 * [get_property [get_clocks clk_core] period]}]
set setup_slack [worst_slack -max]
if {$setup_slack < $slack_floor} {
  puts "Error: setup slack $setup_slack ns on global routes is under $slack_floor ns, so detailed routing is not started"
  exit 1
}

# Antennas on global routes
set diode sg13g2_antennanp
set antenna_margin 20
repair_antennas $diode -ratio_margin $antenna_margin
check_placement
source_hook POST_GLOBAL_ROUTE_TCL

# Detailed route
# Rerouted nets can break antenna rules again, so repair and route once more if any are left. Signal wires
# start on Metal2 as in global routing. Allowed on Metal1, the router once ran a net 580 um along it, whose
# slew sign-off then read at 1.1 ns.
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] end]
detailed_route -output_drc $results_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set antenna_count [check_antennas -report_file $results_dir/route_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas $diode -ratio_margin $antenna_margin
  detailed_route -output_drc $results_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  set antenna_count [check_antennas -report_file $results_dir/route_antenna.rpt]
}
source_hook POST_DETAIL_ROUTE_TCL
if {$spares_in_layout} {
  free_spare_outputs
}
drt::check_drc -output_file $results_dir/route_check_drc.rpt
set marker_count [drc_marker_count $results_dir/route_check_drc.rpt]
puts "Routed: $marker_count DRC markers, $antenna_count antenna violations"
report_wire_length -summary -detailed_route

write_db $results_dir/route.odb
