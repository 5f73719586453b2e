# Netlist and estimated parasitics of a stage's database, for the power script at placement or after the tree

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
set stage [env_or POWER_STAGE cts]
read_db $results_dir/$stage.odb
if {$stage ne "place" && $stage ne "scan_stitch"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
source $rc_script

set power_dir [env_or POWER_DIR $results_dir/power_$stage]
file mkdir $power_dir
estimate_parasitics -placement -spef_file $power_dir/$stage.spef
write_verilog $power_dir/$stage.v
puts "Stage $stage: netlist and estimated parasitics in $power_dir"
