# Spare cells whose signal pins the router can still reach on the routed layout

set check spare_access
source [file join [file dirname [info script]] design_load.tcl]

set design [load_design]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {max(1, [$tech getManufacturingGrid])}]

# Layers and rules
set pin_layer [$tech findLayer Metal1]
set exit_layer [$tech findLayer Metal2]
if {$pin_layer eq "NULL" || $exit_layer eq "NULL"} {
  check_fail "the technology has no Metal1 or Metal2"
}
set cut_layer [$pin_layer getUpperLayer]
if {$cut_layer eq "NULL" || [$cut_layer getType] ne "CUT" || [$cut_layer getUpperLayer] ne $exit_layer} {
  check_fail "no cut layer between Metal1 and Metal2"
}
foreach layer [list $pin_layer $exit_layer $cut_layer] {
  if {[$layer getSpacing] <= 0} {
    check_fail "[$layer getName] has no spacing rule"
  }
}
if {[$pin_layer getWidth] <= 0 || [$exit_layer getWidth] <= 0} {
  check_fail "Metal1 or Metal2 has no width"
}
set layer_key [dict create [$pin_layer getName] pin [$cut_layer getName] cut [$exit_layer getName] exit]
set rule_layer [dict create pin $pin_layer cut $cut_layer exit $exit_layer]

# Widest spacing of each layer, beyond which no rule applies
proc widest_spacing {layer} {
  set widest [$layer getSpacing]
  if {[$layer getType] eq "ROUTING" && [$layer hasV55SpacingRules]} {
    foreach row [$layer getV55SpacingTable] {
      foreach value $row {
        set widest [expr {max($widest, $value)}]
      }
    }
  }
  return $widest
}
set widest [dict create]
dict for {key layer} $rule_layer {
  dict set widest $key [widest_spacing $layer]
}

# Exit on Metal2
# The free length asked for is three wire widths from the via's centre, the stub that the router tries from
# an access point. It may run either way along the track, or across it at the wrong-way width.
set exit_width [$exit_layer getWidth]
set exit_length [expr {3 * $exit_width}]
set wrong_way_width [$exit_layer getWrongWayWidth]
if {$wrong_way_width <= 0} {
  set wrong_way_width $exit_width
}
set exit_direction [$exit_layer getDirection]

# Vias from Metal1 to Metal2
# Every default single-cut via of the kit is tried, each with its own landing pads.
set vias {}
set reach 0
foreach via [$tech getVias] {
  if {![$via isDefault] || [$via getBottomLayer] ne $pin_layer || [$via getTopLayer] ne $exit_layer} {
    continue
  }
  set boxes {}
  set cuts 0
  foreach box [$via getBoxes] {
    set key [dict get $layer_key [[$box getTechLayer] getName]]
    if {$key eq "cut"} {
      incr cuts
    }
    lappend boxes [list $key [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set reach [expr {max($reach, abs([$box xMin]), abs([$box yMin]), abs([$box xMax]), abs([$box yMax]))}]
  }
  if {$cuts == 1} {
    lappend vias [list [$via getName] $boxes]
  }
}
if {[llength $vias] == 0} {
  check_fail "the technology has no default single-cut via from Metal1 to Metal2"
}

# Tracks of Metal1 and Metal2
proc track_patterns {layer} {
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    check_fail "no tracks on [$layer getName]"
  }
  set patterns {}
  if {[$layer getDirection] eq "HORIZONTAL"} {
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
      lappend patterns [$grid getGridPatternY $index]
    }
  } else {
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
      lappend patterns [$grid getGridPatternX $index]
    }
  }
  if {[llength $patterns] == 0} {
    check_fail "no tracks in the preferred direction of [$layer getName]"
  }
  return $patterns
}

proc tracks_between {patterns low high} {
  set coordinates {}
  foreach pattern $patterns {
    lassign $pattern origin count step
    set first [expr {max(0, int(ceil(double($low - $origin) / $step)))}]
    for {set index $first} {$index < $count} {incr index} {
      set coordinate [expr {$origin + $index * $step}]
      if {$coordinate > $high} {
        break
      }
      lappend coordinates $coordinate
    }
  }
  return [lsort -integer -unique $coordinates]
}

if {[$pin_layer getDirection] eq [$exit_layer getDirection]} {
  check_fail "Metal1 and Metal2 run in the same direction"
}
set pin_tracks [track_patterns $pin_layer]
set exit_tracks [track_patterns $exit_layer]

# Free spares
# A spare is free while every input sits on its own tie net. Its tie net is drawn again by any ECO that
# takes it, so the tie net's wires shut in nothing.
set spares {}
set in_use {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} {
    continue
  }
  set free 1
  set pins {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && ($net eq "NULL" || [$net getName] ne "${name}_low")} {
      set free 0
    }
    lappend pins $iterm
  }
  if {!$free} {
    lappend in_use $name
    continue
  }
  if {[llength $pins] == 0} {
    check_fail "spare $name has no signal pins"
  }
  dict set spares $name $pins
}
if {[dict size $spares] == 0} {
  check_fail "no free spare cells (spare_*) in $design"
}

# Windows around the spares
# Everything that a via's pads or its exit could come within a spacing of is collected.
set margin [expr {$reach + $exit_length + max([dict get $widest pin], [dict get $widest cut], [dict get $widest exit])}]
set bucket_size [expr {20 * $dbu}]
set windows [dict create]
set buckets [dict create]
dict for {name pins} $spares {
  set box [[$block findInst $name] getBBox]
  set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  dict set windows $name $window
  lassign $window x0 y0 x1 y1
  for {set x [expr {$x0 / $bucket_size}]} {$x <= $x1 / $bucket_size} {incr x} {
    for {set y [expr {$y0 / $bucket_size}]} {$y <= $y1 / $bucket_size} {incr y} {
      dict lappend buckets "$x $y" $name
    }
  }
}

# Shapes near the spares, each as {layer owner xMin yMin xMax yMax}
set shapes [dict create]
proc add_shape {key owner x0 y0 x1 y1 {skip {}}} {
  set names {}
  for {set x [expr {$x0 / $::bucket_size}]} {$x <= $x1 / $::bucket_size} {incr x} {
    for {set y [expr {$y0 / $::bucket_size}]} {$y <= $y1 / $::bucket_size} {incr y} {
      if {[dict exists $::buckets "$x $y"]} {
        lappend names {*}[dict get $::buckets "$x $y"]
      }
    }
  }
  foreach name [lsort -unique $names] {
    if {$name eq $skip} {
      continue
    }
    lassign [dict get $::windows $name] wx0 wy0 wx1 wy1
    if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
      dict lappend ::shapes $name [list $key $owner $x0 $y0 $x1 $y1]
    }
  }
}

proc add_via_boxes {owner via x y {skip {}}} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [dict exists $::layer_key [$layer getName]]} {
      add_shape [dict get $::layer_key [$layer getName]] $owner [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $skip
    }
  }
}

# Signal wires
set wire_shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set owner [$net getName]
  set skip {}
  if {[regexp {^(spare_.+)_low$} $owner -> spare]} {
    set skip $spare
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {$via eq "NULL"} {
        check_fail "a via of net $owner has no definition"
      }
      set box [$via getBBox]
      add_via_boxes $owner $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] $skip
    } elseif {[dict exists $layer_key [[$shape getTechLayer] getName]]} {
      add_shape [dict get $layer_key [[$shape getTechLayer] getName]] $owner [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] $skip
    }
    incr wire_shapes
  }
}
if {$wire_shapes == 0} {
  check_fail "$design has no routed wires"
}

# Special nets
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          set layer [$part getTechLayer]
          if {[dict exists $layer_key [$layer getName]]} {
            add_shape [dict get $layer_key [$layer getName]] [$net getName] [$part xMin] [$part yMin] \
              [$part xMax] [$part yMax]
          }
        }
      } elseif {[dict exists $layer_key [[$box getTechLayer] getName]]} {
        add_shape [dict get $layer_key [[$box getTechLayer] getName]] [$net getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]
      }
    }
  }
}

# Routing obstructions
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [dict exists $layer_key [$layer getName]]} {
    add_shape [dict get $layer_key [$layer getName]] obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Cell obstructions and pins
# Each signal pin of a spare counts as its own owner, because an ECO may join its pins to different nets.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  for {set x [expr {[$box xMin] / $bucket_size}]} {$x <= [$box xMax] / $bucket_size && !$near} {incr x} {
    for {set y [expr {[$box yMin] / $bucket_size}]} {$y <= [$box yMax] / $bucket_size} {incr y} {
      if {[dict exists $buckets "$x $y"]} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    continue
  }
  set name [$inst getName]
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || ![dict exists $layer_key [$layer getName]]} {
      continue
    }
    set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    $transform apply $rect
    add_shape [dict get $layer_key [$layer getName]] "$name obstruction" [$rect xMin] [$rect yMin] [$rect xMax] \
      [$rect yMax]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set owner [expr {$net eq "NULL" ? "$name/[[$iterm getMTerm] getName]" : [$net getName]}]
    if {[dict exists $spares $name]} {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        set owner "$name/[[$iterm getMTerm] getName]"
      }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || ![dict exists $layer_key [$layer getName]]} {
          continue
        }
        set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $rect
        add_shape [dict get $layer_key [$layer getName]] $owner [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }
}

# Spacing between two rectangles against the layer's rule for their width and parallel run
# A cell's obstruction is held edge to edge only, not corner to corner, as the router holds it.
proc spacing_broken {key rect shape} {
  lassign $rect x0 y0 x1 y1
  lassign $shape - - sx0 sy0 sx1 sy1
  set gap_x [expr {max($sx0 - $x1, $x0 - $sx1, 0)}]
  set gap_y [expr {max($sy0 - $y1, $y0 - $sy1, 0)}]
  set widest [dict get $::widest $key]
  if {$gap_x >= $widest || $gap_y >= $widest} {
    return 0
  }
  if {$gap_x == 0 && $gap_y == 0} {
    return 1
  }
  set layer [dict get $::rule_layer $key]
  if {$key eq "cut"} {
    return [expr {hypot($gap_x, $gap_y) < [$layer getSpacing]}]
  }
  set width [expr {max(min($x1 - $x0, $y1 - $y0), min($sx1 - $sx0, $sy1 - $sy0))}]
  if {$gap_x > 0 && $gap_y > 0} {
    if {[string match "* obstruction" [lindex $shape 1]]} {
      return 0
    }
    return [expr {hypot($gap_x, $gap_y) < [$layer getSpacing $width 0]}]
  }
  if {$gap_x > 0} {
    set run [expr {min($y1, $sy1) - max($y0, $sy0)}]
    return [expr {$gap_x < [$layer getSpacing $width $run]}]
  }
  set run [expr {min($x1, $sx1) - max($x0, $sx0)}]
  return [expr {$gap_y < [$layer getSpacing $width $run]}]
}

proc clear_of {key rect others} {
  foreach shape $others {
    if {[lindex $shape 0] eq $key && [spacing_broken $key $rect $shape]} {
      return 0
    }
  }
  return 1
}

# A via at x y with a free exit on Metal2
# A via flush with two edges of a pin rectangle must keep its Metal1 pad inside that rectangle.
proc via_fits {x y inside others} {
  foreach via $::vias {
    set pads {}
    foreach box [lindex $via 1] {
      lassign $box key x0 y0 x1 y1
      lappend pads [list $key [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    set fits 1
    foreach pad $pads {
      lassign $pad key x0 y0 x1 y1
      if {$key eq "pin" && $inside ne {}} {
        lassign $inside ix0 iy0 ix1 iy1
        if {$x0 < $ix0 || $y0 < $iy0 || $x1 > $ix1 || $y1 > $iy1} {
          set fits 0
          break
        }
      }
      if {![clear_of $key [lrange $pad 1 end] $others]} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      continue
    }

    set length $::exit_length
    set half [expr {$::exit_width / 2}]
    set cross [expr {$::wrong_way_width / 2}]
    if {$::exit_direction eq "VERTICAL"} {
      set exits [list [list [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + $length}]] \
        [list [expr {$x - $half}] [expr {$y - $length}] [expr {$x + $half}] $y] \
        [list $x [expr {$y - $cross}] [expr {$x + $length}] [expr {$y + $cross}]] \
        [list [expr {$x - $length}] [expr {$y - $cross}] $x [expr {$y + $cross}]]]
    } else {
      set exits [list [list $x [expr {$y - $half}] [expr {$x + $length}] [expr {$y + $half}]] \
        [list [expr {$x - $length}] [expr {$y - $half}] $x [expr {$y + $half}]] \
        [list [expr {$x - $cross}] $y [expr {$x + $cross}] [expr {$y + $length}]] \
        [list [expr {$x - $cross}] [expr {$y - $length}] [expr {$x + $cross}] $y]]
    }
    foreach exit $exits {
      if {[clear_of exit $exit $others]} {
        return [lindex $via 0]
      }
    }
  }
  return {}
}

# Places for a via on one pin rectangle, as {x y inside}
# Besides the track crossings, the rectangle's middle and the places where a via's Metal1 pad lies flush with
# an edge are tried, since the router falls back on them where no crossing serves.
proc access_points {rect} {
  lassign $rect x0 y0 x1 y1
  if {[$::pin_layer getDirection] eq "HORIZONTAL"} {
    set xs [tracks_between $::exit_tracks $x0 $x1]
    set ys [tracks_between $::pin_tracks $y0 $y1]
  } else {
    set xs [tracks_between $::pin_tracks $x0 $x1]
    set ys [tracks_between $::exit_tracks $y0 $y1]
  }
  set grid $::grid
  lappend xs [expr {($x0 + $x1) / 2 / $grid * $grid}]
  lappend ys [expr {($y0 + $y1) / 2 / $grid * $grid}]
  set flush_xs {}
  set flush_ys {}
  foreach via $::vias {
    foreach box [lindex $via 1] {
      lassign $box key bx0 by0 bx1 by1
      if {$key eq "pin"} {
        lappend flush_xs [expr {$x0 - $bx0}] [expr {$x1 - $bx1}]
        lappend flush_ys [expr {$y0 - $by0}] [expr {$y1 - $by1}]
      }
    }
  }
  set points {}
  foreach x [concat $xs $flush_xs] {
    foreach y $ys {
      lappend points [list $x $y {}]
    }
  }
  foreach x $xs {
    foreach y $flush_ys {
      lappend points [list $x $y {}]
    }
  }
  foreach x $flush_xs {
    foreach y $flush_ys {
      lappend points [list $x $y $rect]
    }
  }
  return $points
}

# Pins
set reachable_spares 0
set shut_in {}
set lines {}
set layer_name [$pin_layer getName]
dict for {name pins} $spares {
  set inst [$block findInst $name]
  set transform [$inst getTransform]
  set nearby [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}]
  set reached 0
  set closed {}
  foreach iterm $pins {
    set pin_name [[$iterm getMTerm] getName]
    set owner "$name/$pin_name"
    set others [lsearch -all -inline -not -index 1 -exact $nearby $owner]
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
          continue
        }
        set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $rect
        lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    if {[llength $rects] == 0} {
      check_fail "pin $pin_name of $name has no shape on $layer_name"
    }
    set found {}
    foreach rect $rects {
      foreach point [access_points $rect] {
        lassign $point x y inside
        set found [via_fits $x $y $inside $others]
        if {$found ne {}} {
          break
        }
      }
      if {$found ne {}} {
        break
      }
    }
    if {$found ne {}} {
      incr reached
    } else {
      lappend closed $pin_name
    }
  }
  set total [llength $pins]
  lappend lines [format "  %-34s %-16s %d/%d" $name [[$inst getMaster] getName] $reached $total]
  if {$reached == $total} {
    incr reachable_spares
  } else {
    lappend shut_in "$name ([join $closed {, }])"
  }
}

# Report
set count [dict size $spares]
puts [format "  %d free spares, %d in use left out, %d wire shapes read; vias %s, exit %.2f um on %s" $count \
  [llength $in_use] $wire_shapes [join [lmap via $vias {lindex $via 0}] ,] [expr {double($exit_length) / $dbu}] \
  [$exit_layer getName]]
foreach line $lines {
  puts $line
}
foreach item $shut_in {
  puts "  shut in: $item"
}
puts "FIGURE spares_shut_in [llength $shut_in]"
if {[llength $shut_in]} {
  check_fail "$reachable_spares of $count spares reachable in $design, [llength $shut_in] with a pin shut in"
}
puts "PASS  $check: $reachable_spares of $count spares reachable in $design"
