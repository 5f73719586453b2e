# Routing of a metal-only ECO's touched nets, in a scratch session from the edited DEF
#
# The router rips up and redraws neighbours and clock trunks of an incremental route on the whole database,
# and a lower top layer there sends every net above it back to the router. Here every other net becomes a
# special net, with the wires that lie near the edit as special wires, so the router sees them as fixed
# shapes and draws only the touched nets, on the layers given.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set eco_dir [env_or ECO_DIR $results_dir/eco]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $eco_dir/edited.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set bottom_layer [env_or ECO_BOTTOM_LAYER Metal2]
set top_layer [env_or ECO_TOP_LAYER Metal3]
# Wires of other nets farther than this from the touched nets' cells are left out, in um
set window_margin 150

# Touched nets and the window around their cells
set touched {}
set stream [open $eco_dir/touched_nets.rpt]
foreach line [split [string trim [read $stream]] \n] {
  if {[llength $line] == 1} {
    dict set touched [lindex $line 0] 1
  }
}
close $stream
set xs {}
set ys {}
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "Error: touched net $name is not in the edited layout"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {int($window_margin * $dbu)}]
set window_x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set window_y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set window_x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set window_y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]

# Held nets
set held 0
set held_shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape xMax] < $window_x0 || [$shape xMin] > $window_x1 || [$shape yMax] < $window_y0
        || [$shape yMin] > $window_y1} {
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "ECO: $held nets held, $held_shapes of their shapes near the edit"

# Route
set_routing_layers -signal $bottom_layer-$top_layer
global_route -congestion_report_file $eco_dir/route_congestion.rpt
detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set unrouted 0
dict for {name -} $touched {
  if {[[$block findNet $name] getWire] eq "NULL" && [llength [[$block findNet $name] getITerms]] > 1} {
    puts "Error: touched net $name has no wire"
    incr unrouted
  }
}
if {$unrouted} {
  exit 1
}

# Only the touched nets' wires are read from this DEF, so the held nets go back to plain nets without wires,
# since DEF can't give a special wire of odd width in both directions.
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $eco_dir/routed.def
