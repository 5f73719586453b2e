# Power of one testbench run: its activity dump annotated onto the final netlist with its parasitics

set check power_ratio
source [file join [file dirname [info script]] design_load.tcl]

set design [load_design]
set parasitics [load_timing]
set dump [readable_file [required_env VCD_FILE]]
read_vcd -scope [required_env VCD_SCOPE] $dump
report_activity_annotation
report_power -format json -digits 4 > [required_env POWER_JSON]
puts "power of $dump on $design, $parasitics"
