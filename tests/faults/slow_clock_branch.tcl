# Deliberate test fault: a string of buffers put into the clk_core branch of one fit lane's operand flops

set block_file $env(DESIGN_FILE)
read_db $block_file
set block [ord::get_db_block]
set db [ord::get_db]
set sinks {}
foreach inst [$block getInsts] {
  if {[string match u_fit_lane1.operand_samples* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend sinks [$inst getName]
  }
}
if {[llength $sinks] == 0} {
  puts stderr "Error: no operand flops of u_fit_lane1"
  exit 1
}
set sink [$block findInst [lindex [lsort $sinks] 0]]
set branch [[$sink findITerm CLK] getNet]
set loads {}
set driver ""
foreach iterm [$branch getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  } elseif {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq ""} {
  puts stderr "Error: clock net [$branch getName] has no driving cell"
  exit 1
}

# The buffers sit on the branch's leaf buffer, and the branch's flops hang on the last one
set buffer_count 15
set master [$db findMaster sg13g2_buf_1]
set location [$driver getLocation]
set net $branch
for {set index 0} {$index < $buffer_count} {incr index} {
  set buffer [odb::dbInst_create $block $master fault_clock_buffer_$index]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block fault_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
puts "[llength $loads] loads of [$branch getName] moved behind $buffer_count buffers"
write_db $block_file
