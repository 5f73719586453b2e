# Hand-off views of the final layout, one corner a session

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# The models stand for the functional mode as sign-off times it, with both test controls held at 0,
# so the scan-free reading that the layout stages use is turned off again.
unset -nocomplain ::env(SDC_SCAN_FREE)

# Corner
# With both corners loaded, the fast model would take the slow corner's clock-to-output delays, which
# hides hold misses at the top level. Each corner therefore gets a session of its own.
set corner [env_or VIEW_CORNER slow]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set corner_libs [dict create slow $slow_libs fast [env_or FAST_LIB_FILES $fast_libs]]
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}

# Design
set views_dir [env_or VIEWS_DIR $results_dir/views]
file mkdir $views_dir
read_db [env_or VIEWS_DB $results_dir/final.odb]
set ::clock_tree_built 1
read_sdc $sdc_file

# Abstract, netlist and parasitics
# Written once, in the slow session. Every layer up to TopMetal1 is blocked over the whole block, and
# TopMetal2 stays free for the chip.
set spef_file $views_dir/$design_name.spef
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  write_verilog -remove_cells $fillers $views_dir/$design_name.v
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
}

# Timing model
read_spef $spef_file
set model_name ${design_name}_[dict get $corner_names $corner]
report_checks -path_delay max -format slack_only -digits 3
report_checks -path_delay min -format slack_only -digits 3
write_timing_model -corner $corner -library_name $model_name -cell_name $design_name $views_dir/$model_name.lib
