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
