# Deliberate test fault: Metal2 of a routed signal net laid over every track of one spare cell

read_db $env(DESIGN_FILE)
set block [ord::get_db_block]
set spare_name [expr {[info exists env(SPARE)] ? $env(SPARE) : "spare_apb_nand2_1"}]
set spare [$block findInst $spare_name]
if {$spare eq "NULL"} {
  puts stderr "Error: no spare $spare_name"
  exit 1
}
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set grid [$block findTrackGrid $metal2]
if {$grid eq "NULL"} {
  puts stderr "Error: no Metal2 tracks"
  exit 1
}

# A routed net that the spare does not use
set cover NULL
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && ![string match spare_* [$net getName]]} {
    set cover $net
    break
  }
}
if {$cover eq "NULL"} {
  puts stderr "Error: no routed signal net"
  exit 1
}

# One wire on each Metal2 track across the cell, top to bottom
set box [$spare getBBox]
set encoder [odb::dbWireEncoder]
$encoder append [$cover getWire]
set count 0
foreach x [$grid getGridX] {
  if {$x <= [$box xMin] || $x >= [$box xMax]} {
    continue
  }
  $encoder newPath $metal2 ROUTED
  $encoder addPoint $x [$box yMin]
  $encoder addPoint $x [$box yMax]
  incr count
}
$encoder end
if {$count == 0} {
  puts stderr "Error: no Metal2 track crosses $spare_name"
  exit 1
}
puts "$count Metal2 wires of [$cover getName] laid over $spare_name"
write_db $env(DESIGN_FILE)
