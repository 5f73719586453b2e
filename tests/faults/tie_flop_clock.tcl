# Deliberate test fault: one hit-queue flop clocked from a spare's tie net, so its clock is a constant

read_db $env(DESIGN_FILE)
set block [ord::get_db_block]
set tie_net [$block findNet spare_hit_queue_flop_1_low]
if {$tie_net eq "NULL"} {
  puts stderr "Error: no tie net spare_hit_queue_flop_1_low"
  exit 1
}

# The layout holds the spares' tie nets as dont_touch
$tie_net setDoNotTouch 0

foreach inst [$block getInsts] {
  if {![string match u_hit_queue.* [$inst getName]] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $tie_net
  puts "Clock of [$inst getName] tied low"
  write_db $env(DESIGN_FILE)
  exit 0
}
puts stderr "Error: no hit-queue flop"
exit 1
