# Power grid: Metal1 rails, TopMetal1 straps as the block's supply pins, Metal5 straps over the macros

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results_dir/scan_swap.odb

# Supply pins of cells and macros
add_global_connection -net $supply_power -pin_pattern {^VDD$} -power
add_global_connection -net $supply_ground -pin_pattern {^VSS$} -ground
add_global_connection -net $supply_power -pin_pattern {^VDD!$}
add_global_connection -net $supply_power -pin_pattern {^VDDARRAY!$}
add_global_connection -net $supply_ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $supply_power -ground $supply_ground

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macros: Metal5 across their upright Metal4 supply pins, up to the TopMetal1 straps
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net $supply_power
check_power_grid -net $supply_ground

write_db $results_dir/pdn.odb
write_def $results_dir/pdn.def
