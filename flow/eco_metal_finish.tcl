# Final database of a metal-only ECO from the spliced DEF: checks, netlist, parasitics and timing

source [file join [file dirname [info script]] load.tcl]
set eco_dir [env_or ECO_DIR $results_dir/eco]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $results_dir/final.def
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set block [ord::get_db_block]

# Checks
check_placement -verbose
set antenna_count [check_antennas -report_file $eco_dir/final_antenna.rpt]
drt::check_drc -output_file $eco_dir/final_drc.rpt
set marker_count [drc_marker_count $eco_dir/final_drc.rpt]
puts "ECO: $marker_count DRC markers, $antenna_count antenna violations"
if {$marker_count || $antenna_count} {
  puts "Error: the metal-only ECO leaves $marker_count DRC markers and $antenna_count antenna violations"
  exit 1
}

# Views
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $results_dir/final.odb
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
set stream [open $eco_dir/touched_nets.rpt]
foreach line [split [string trim [read $stream]] \n] {
  if {[llength $line] != 1} {
    continue
  }
  foreach corner {slow fast} {
    report_checks -through [get_nets [lindex $line 0]] -path_delay min_max -scenes $corner -digits 3
  }
}
close $stream
report_check_types -max_slew -max_capacitance -max_fanout -violators
