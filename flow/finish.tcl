# Fill, final checks and the final views

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
read_db $results_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
source_hook PRE_FILLCELL_TCL

# Fill cells
# Plain fill only, because the kit's decap cells break rule M1.b.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect

# Checks
check_placement -verbose
set antenna_count [check_antennas -report_file $results_dir/final_antenna.rpt]
drt::check_drc -output_file $results_dir/final_drc.rpt
set marker_count [drc_marker_count $results_dir/final_drc.rpt]
puts "Final: $marker_count DRC markers, $antenna_count antenna violations"
check_power_grid -net $supply_power
check_power_grid -net $supply_ground

# Views
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fillers $results_dir/final.v

# Parasitics and timing at both corners
# One set of extraction rules serves both corners here. Sign-off extracts each corner with its own RC.
source_hook PRE_FINAL_REPORT_TCL
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_clock_insertion clk_core {slow fast} 2.7
report_clock_insertion pclk {slow fast}
report_clock_gates slow
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 3
  report_checks -path_delay max -scenes $corner -fields {slew capacitance fanout} -digits 3
  report_checks -path_delay min -scenes $corner -fields {slew capacitance fanout} -digits 3
}
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -format slack_only -digits 3
  }
}
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
