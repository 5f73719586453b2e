# shr, 150 MHz grade: the shift enable's budget, read after the grade's core period and before the shift
# constraints or the layout's additions

# The shift enable reaches both domains, and the copy timed against one clock crosses into the other under the
# crossing bound of one core period. With the other grades' 4.3 ns from the mean register arrival (about
# 2 ns after the edge at the port), it would leave 0.2 ns of the 6.66 ns bound for the wire across the die.
# At this grade scan_en has 2.3 ns from the mean arrival, about 4.3 ns after each clock's edge at its port,
# which leaves about 2 ns for the network under the bound. Its hold figure stays at the mean arrival.
set ::shr_scan_enable_budget 2.3
