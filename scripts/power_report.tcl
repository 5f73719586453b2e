# Power of one testbench run at each corner: its activity dump annotated onto the final netlist

set check power_ratio
source [file join [file dirname [info script]] design_load.tcl]

# Libraries by corner
set corners [required_env POWER_CORNERS]
define_corners {*}$corners
foreach corner $corners {
  foreach library [required_env LIB_FILES_$corner] {
    read_liberty -corner $corner [readable_file $library]
  }
}

set design [readable_file [required_env DESIGN_FILE]]
read_verilog $design
link_design shr
if {[llength [get_cells *]] == 0} {
  check_fail "$design holds no cells"
}

# One parasitic file serves every corner, so only the libraries differ between them.
set parasitics [load_timing]

# Activity
set dump [readable_file [required_env VCD_FILE]]
read_vcd -scope [required_env VCD_SCOPE] $dump
report_activity_annotation

# Reports
foreach corner $corners {
  report_power -corner $corner -format json -digits 5 > [required_env POWER_JSON_$corner]
}
puts "power of $dump on $design, $parasitics, corners $corners"
