# Macro clock trim on global routes (release 3.0)
# Each macro clock that leads by more than its aim and macro_route_band at the slow corner, on the global
# routes' parasitics, gets a delay cell ahead of its clock pin: the largest of trim_cells that keeps the lead
# within the band. A lead under its aim can't be mended by delay and is only reported.

source [file join [file dirname [info script]] clock_report.tcl]

set trim_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
set trim_block [ord::get_db_block]
foreach trim_macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set trim_name [get_full_name $trim_macro]
  set trim_aim [macro_lead $trim_name]
  set trim_pin [macro_clock_pin $trim_name]
  set trim_before [macro_clock_lead $trim_name slow]
  if {$trim_before <= $trim_aim + $macro_route_band} {
    puts [format "Macro %s: lead %.3f ns at slow on global routes, aim %.3f ns, no trim" $trim_name $trim_before $trim_aim]
    continue
  }
  set trim_stem [string map {. _ / _} $trim_name]
  set trim_done 0
  foreach trim_cell $trim_cells {
    set trim_input [get_nets -of_objects $trim_pin]
    insert_buffer -buffer_cell $trim_cell -load_pins [list $trim_pin] \
      -buffer_name ${trim_stem}_clock_trim_route -net_name ${trim_stem}_clock_trim_route
    estimate_parasitics -global_routing
    set trim_after [macro_clock_lead $trim_name slow]
    if {$trim_after >= $trim_aim - $macro_route_band && $trim_after <= $trim_aim + $macro_route_band} {
      set trim_done 1
      break
    }

    # Too much or too little: the cell goes again, and the next one is tried
    set trim_net [get_nets -of_objects $trim_pin]
    set trim_inst [get_cells -of_objects [get_pins -of_objects $trim_net -filter "direction == output"]]
    disconnect_pin $trim_net $trim_pin
    connect_pin $trim_input $trim_pin
    delete_instance $trim_inst
    odb::dbNet_destroy [$trim_block findNet [get_full_name $trim_net]]
    estimate_parasitics -global_routing
  }
  if {$trim_done} {
    puts [format "Macro %s: lead %.3f ns at slow on global routes, aim %.3f ns, %.3f ns with %s" $trim_name \
      $trim_before $trim_aim $trim_after $trim_cell]
  } else {
    puts [format "Macro %s: lead %.3f ns at slow on global routes, aim %.3f ns, and no trim cell brings it within %.3f ns" \
      $trim_name $trim_before $trim_aim $macro_route_band]
  }
}
