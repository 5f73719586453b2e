# Spare cells of a full layout, placed after the clock tree and ahead of global routing
# Release 1.2's kinds and groups, with two AND gates a group, because release 1.3's fix needed an AND and
# built it from a multiplexer or two NAND gates.

set spare_kinds {
  inv   {sg13g2_inv_2 2}
  buf   {sg13g2_buf_2 2}
  and2  {sg13g2_and2_1 2}
  nand2 {sg13g2_nand2_1 2}
  nand3 {sg13g2_nand3_1 1}
  nor2  {sg13g2_nor2_1 2}
  nor3  {sg13g2_nor3_1 1}
  a21oi {sg13g2_a21oi_1 1}
  o21ai {sg13g2_o21ai_1 1}
  mux2  {sg13g2_mux2_1 2}
  flop  {sg13g2_dfrbpq_1 2}
}
source [file join [file dirname [info script]] eco_spares.tcl]
detailed_placement
finish_spare_cells

# Spare outputs kept reachable
# A spare's inputs keep a way in through their tie net's vias, but nothing routes to an unused output, so
# the router may run Metal2 straight over it. We hold one Metal2 track over each output pin free, from a
# minimum-area stub below the pin's middle to one above it, while routing, and take the keep-outs away after.
set spare_keepouts {}
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set metal2_grid [$block findTrackGrid $metal2]
lassign [$metal2_grid getGridPatternX 0] track_origin track_count track_step
set keepout_half [expr {[$metal2 getWidth] / 2}]
set keepout_length [expr {int(ceil(double([$metal2 getArea]) / [$metal2 getWidth]))}]
foreach name $spare_cells {
  set inst [$block findInst $name]
  if {[string match *_tie $name]} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set tallest {}
    set tallest_height 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $rect
        if {[$rect dy] > $tallest_height} {
          set tallest_height [$rect dy]
          set tallest [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    lassign $tallest x0 y0 x1 y1
    set x [expr {$track_origin + int(round(double(($x0 + $x1) / 2 - $track_origin) / $track_step)) * $track_step}]
    set y [expr {($y0 + $y1) / 2}]
    lappend spare_keepouts [odb::dbObstruction_create $block $metal2 [expr {$x - $keepout_half}] \
      [expr {$y - $keepout_length}] [expr {$x + $keepout_half}] [expr {$y + $keepout_length}]]
  }
}
puts "Spare outputs: [llength $spare_keepouts] Metal2 keep-outs while routing"

proc free_spare_outputs {} {
  foreach keepout $::spare_keepouts {
    odb::dbObstruction_destroy $keepout
  }
  puts "Spare outputs: [llength $::spare_keepouts] keep-outs taken away"
  set ::spare_keepouts {}
}
