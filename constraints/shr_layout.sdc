# shr, the layout flow's additions to the functional constraints

# Test controls
# The layout frees both controls and times the shift enable at the stream figure, so that shift paths get
# setup and hold repair from the functional reading. Sign-off and the hand-off views never read this file.
# A grade may give the shift enable less, in ::shr_scan_enable_budget, as in the shift constraints.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
set scan_enable_budget [expr {[info exists ::shr_scan_enable_budget] ? $::shr_scan_enable_budget : 4.3}]
set_input_delay {*}$core_clock -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_clock -max $scan_enable_budget -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0.0 -add_delay [get_ports scan_en]

# Electrical limits
# The layout aims under sign-off's slew limit. A buf_1 that setup repair put on a reset net of five loads met
# 1.0 ns on global routes and read 1.17 to 1.25 ns once extracted.
set_max_transition 0.8 [current_design]
