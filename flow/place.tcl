# Timing-driven placement at the slow corner, design repair and legal placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results_dir/pdn.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Port buffers
# Each switching port gets its own buffer next to its pin, so the outside load never rides on inner wiring
# and sign-off finds a driver or receiver cell at every port.
buffer_ports

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $results_dir/place.odb
write_def $results_dir/place.def

# Reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.0f um2: utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -format end -group_path_count 3 -digits 3
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $results_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/place_electrical.rpt

# Congestion estimate from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $results_dir/place_congestion.rpt
