# Deliberate test fault: the route stage's hold buffer into one corner-turn SRAM data pin taken out

source flow/load.tcl
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set case_dir $env(CASE_DIR)
file mkdir $case_dir

# Hold buffer ahead of the pin
# In run5 a delay cell of about 0.25 ns at the fast corner drives this pin, and the path meets hold by
# 0.20 ns, so the path misses hold without it. The SRAM's own hold time is about 0.39 ns.
set sram_pin [get_pins {u_ct_bank0.u_macro/A_DIN[31]}]
set output_net [get_nets -of_objects $sram_pin]
set buffer [get_cells -of_objects [get_pins -of_objects $output_net -filter "direction == output"]]
if {$buffer eq "" || ![get_property $buffer is_buffer]} {
  puts "Error: no buffer drives [get_full_name $sram_pin]"
  exit 1
}
set buffer_name [get_full_name $buffer]
set input_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
set loads [get_pins -of_objects $output_net -filter "direction == input"]
puts "Taking out $buffer_name ([get_property $buffer ref_name]) between [get_full_name $input_net] and [llength $loads] load pins"

# Bypass and routes
global_route -start_incremental
foreach load $loads {
  disconnect_pin $output_net $load
  connect_pin $input_net $load
}
delete_instance $buffer
delete_net $output_net
set net [[ord::get_db_block] findNet [get_full_name $input_net]]
odb::dbWire_destroy [$net getWire]
global_route -end_incremental
set top_layer [lindex [split $signal_layers -] end]
detailed_route -output_drc $case_dir/case_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer

# Fill and views
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file $case_dir/case_antenna.rpt]
drt::check_drc -output_file $case_dir/case_drc.rpt
puts "Case: $buffer_name taken out, [drc_marker_count $case_dir/case_drc.rpt] DRC markers, $antenna_count antenna violations"
write_db $case_dir/final.odb
write_def $case_dir/final.def
write_verilog -remove_cells $fillers $case_dir/final.v
