# shr, 150 MHz grade: the shift enable against each clock's own registers, read after the shift constraints
# and after the layout's additions

# The tester moves scan_en in step with both 25 MHz clocks, and its input delay against each clock times it to
# that clock's registers. The crossing bound of one core period is meant for paths launched by one domain's
# registers and captured by the other's. Applied to the port, it would ask scan_en to reach the pclk
# registers 6.66 ns after the mean clk_core arrival less the 4.3 ns budget, which leaves no time for the
# wire across the die. The other clock's reading of the port is therefore not timed.
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_core]
