# shr, 150 MHz grade: the core period, which sets the clock and every bound that follows it
set ::shr_core_period 6.66
