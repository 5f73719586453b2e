# shr, 150 MHz grade: the shift enable timed from the clock edges at the ports, read after the shift
# constraints and after the layout's additions

# The shift enable reaches both domains, and the copy timed against one clock crosses into the other under the
# crossing bound of one core period. Counted from the mean register arrival (about 1.9 ns), its 4.3 ns would
# leave 0.2 ns of the 6.66 ns bound for the wire across the die. At this grade the 4.3 ns count from each
# clock's edge at its port instead, which asks the tester for scan_en about 2 ns earlier and leaves about 2 ns
# for the network under the bound. Without -add_delay the first line replaces the delays that the mode
# constraints set.
set_input_delay -clock clk_core -max 4.3 [get_ports scan_en]
set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]
set_input_delay -clock pclk -max 4.3 -add_delay [get_ports scan_en]
set_input_delay -clock pclk -min 0.0 -add_delay [get_ports scan_en]
