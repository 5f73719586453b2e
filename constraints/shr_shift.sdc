# shr, scan shift mode, read after a grade's core period (constraints/grade_*.sdc)

if {![info exists ::shr_core_period]} {
    error "shr_shift.sdc: no core period; read constraints/grade_117.sdc or grade_135.sdc first"
}

# Clocks
# The tester runs both clocks at 25 MHz while the chains shift and capture
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan mode holds the reset synchronizers bypassed, so that the reset ports reach every flop directly.
# scan_en is left free and timed below, since it switches between shift and capture in this mode.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core pclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports m_axis_tready]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {core_rst_n presetn scan_en scan_mode scan_in*}]
set_load 0.020 [get_ports s_axis_tready]
set_load 0.050 [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_load 0.020 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 0.020 [get_ports scan_out*]

# Electrical limits
# The kit's fanout limit, and a slew limit well inside the kit's 2.5 ns, since slow edges at the slow corner
# cost more delay on the next cell than the buffer that sharpens them
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Port budgets, from the mean clock arrival at the registers
# The functional ports keep their functional figures, which capture at 25 MHz meets with room to spare.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# West: input stream
set west_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clock -max 3.4 $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs
set_output_delay {*}$core_clock -max 4.3 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# East: cluster stream
set_input_delay {*}$core_clock -max 4.3 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_clock -max 4.3 $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs

# North: APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb_clock -max 18.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max 18.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# South: scan, seven chains on clk_core and the last on pclk
# The chip's test port leaves 16 ns of the 40 ns period on each side of the block, for the tester's skew,
# the pads and the route to the south edge. Inside, a chain end is one or two buffers from its port.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 16.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 16.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# The shift enable reaches both domains. Timed against one clock, it crosses into the other under the
# crossing bound of one core period below, so it takes the stream figure instead of the scan ports' 16 ns.
set scan_enable_budget [expr {[info exists ::shr_scan_enable_budget] ? $::shr_scan_enable_budget : 4.3}]
set_input_delay {*}$core_clock -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_clock -max $scan_enable_budget -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0.0 -add_delay [get_ports scan_en]

# Resets
# In scan mode both resets reach every clear directly.

# A reset must reach every clear of its domain within one core period
set_max_delay $::shr_core_period -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# An asynchronous input has no hold check against a clock
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# Crossings between clk_core and pclk
# No chain crosses a domain and each capture pulses one clock only, so the crossings keep their functional
# bound of one core period.
set_max_delay $::shr_core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# The same bound for the acknowledge and the read data on their way back
set_max_delay $::shr_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# The two clocks are never pulsed together in capture, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Likewise on the way back
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

