# Scan enable tree from the port buffer, sourced by scan_stitch.tcl

# A port buffer of the tree's own takes every load of the port, and whatever placement put behind the port
# is removed below with the rest of its buffers.
set enable_port [$block findBTerm $scan_enable]
set port_net [$enable_port getNet]
set root_net [odb::dbNet_create $block ${scan_enable}_root]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set port_buffer [odb::dbInst_create $block [$db findMaster [lindex $scan_enable_buffers end]] ${scan_enable}_buffer]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm X] connect $root_net

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Enable and test pins behind the port buffer, and the buffers that placement put in between
proc enable_sinks {net inverted} {
  upvar #0 cells cells old_cells old_cells
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master_name -> kind]} {
      lappend old_cells $inst
      set out_net [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      if {$out_net ne "NULL"} {
        lappend sinks {*}[enable_sinks $out_net [expr {$kind eq "inv" ? !$inverted : $inverted}]]
      }
    } elseif {[dict exists $cells $master_name] \
        && $pin in [list [dict get $cells $master_name scan_enable] [dict get $cells $master_name gate_test]]} {
      if {$inverted} {
        puts stderr "Error: [$inst getName]/$pin sees scan_en inverted"
        exit 1
      }
      lappend sinks $iterm
    } else {
      puts stderr "Error: scan_en reaches [$inst getName]/$pin, which is no scan enable or clock-gate test pin"
      exit 1
    }
  }
  return $sinks
}
set old_cells {}
set sinks [enable_sinks $root_net 0]

# Old buffers out
foreach inst $old_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        $load disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
puts "Scan enable: [llength $sinks] pins, [llength $old_cells] buffers and inverters of placement removed"

# Port buffer beside its pin, like the scan data ports
set port_box [$enable_port getBBox]
$port_buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + $port_buffer_offset}]
$port_buffer setPlacementStatus PLACED

# Branches by clock and by kind of pin
# Clock-gate test pins get branches of their own, because a gate's clock arrives up to 1.2 ns ahead of its
# registers' and leaves the enable that much less time. The crossing clocks have few pins, which share a branch.
set branches {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  set clock [clock_port [$inst findITerm [dict get $cells $master_name clock]] $cells]
  if {$clock eq ""} {
    puts stderr "Error: no clock port found behind [$inst getName]"
    exit 1
  }
  set kind [expr {[[$iterm getMTerm] getName] eq [dict get $cells $master_name gate_test] ? "gates" : "registers"}]
  if {$clock in $scan_enable_crossing_clocks} {
    set kind pins
  }
  dict lappend branches [list $clock $kind] [list {*}[centre $inst] $iterm]
}

# Groups of equal count by halving across the longer side
proc split_groups {points count} {
  if {$count == 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first_count [expr {$count / 2}]
  set cut [expr {[llength $points] * $first_count / $count}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A cell with its centre at x y, inside the core. A buffer or inverter is sized later for the given effort (0
# for the largest), and a repeater keeps its master.
set core [$block getCoreArea]
set tree_cells {}
set tree_nets [list $root_net]
proc tree_buffer {name x y effort {master_name ""}} {
  upvar #0 block block db db core core tree_cells tree_cells tree_nets tree_nets efforts efforts
  if {$master_name eq ""} {
    set master_name [lindex $::scan_enable_buffers 0]
  }
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend tree_cells $inst
  lappend tree_nets $net
  dict set efforts $inst $effort
  return $inst
}

# Inverting repeaters every scan_enable_segment um or less, an even number of them, on the way from a
# driver to the centroid of its loads, north or south first. An inverter stage takes about half the delay of
# a buffer at the slow corner, which on the long wires to the north edge decides the crossing bound.
set repeater_count 0
proc link {driver loads} {
  upvar #0 dbu dbu scan_enable_segment segment repeater_count repeater_count scan_enable_repeater repeater_master
  lassign [centre $driver] from_x from_y
  lassign [centroid [lmap load $loads {centre $load}]] to_x to_y
  set rise [expr {abs($to_y - $from_y)}]
  set length [expr {$rise + abs($to_x - $from_x)}]
  set pieces [expr {int(ceil($length / ($segment * $dbu)))}]
  if {$pieces > 1 && $pieces % 2 == 0} {
    incr pieces
  }
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set along [expr {$length * $piece / $pieces}]
    if {$along <= $rise} {
      set x $from_x
      set y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
    } else {
      set x [expr {$from_x + ($to_x > $from_x ? $along - $rise : $rise - $along)}]
      set y $to_y
    }
    set repeater [tree_buffer "scan_enable_repeater_[incr repeater_count]" $x $y -1 $repeater_master]
    [$repeater findITerm A] connect [output_net $driver]
    set driver $repeater
  }
  foreach load $loads {
    [$load findITerm A] connect [output_net $driver]
  }
}

# A subtree of the given level (1 drives pins) over its points, with its cell at the centroid of its loads
# Every level is an inverter, for the same reason as the repeaters. A branch of an odd number of levels gets a
# buffer at its top, so that every pin sees scan_en upright.
array set level_count {}
proc subtree {points level top effort} {
  upvar #0 scan_enable_fanout fanout level_count level_count
  if {$level == 1} {
    set loads $points
  } else {
    set count [expr {int(ceil(double([llength $points]) / $fanout ** ($level - 1)))}]
    set loads {}
    foreach group [split_groups $points $count] {
      set child [subtree $group [expr {$level - 1}] $top $effort]
      lappend loads [list {*}[centre $child] $child]
    }
  }
  lassign [centroid $loads] x y
  set master [lindex [expr {$level == $top && $top % 2 ? $::scan_enable_buffers : $::scan_enable_inverters}] 0]
  set inst [tree_buffer "scan_enable_level${level}_[incr level_count($level)]" $x $y $effort $master]
  set net [output_net $inst]
  foreach load $loads {
    set load [lindex $load 2]
    if {$level == 1} {
      $load disconnect
      $load connect $net
    } else {
      link $inst [list $load]
    }
  }
  return $inst
}

# Top groups of every branch, each reached from the port buffer by its own repeaters
# Pins on the crossing clocks are timed under the crossing bound of one core period from the mean clk_core
# arrival, which leaves them the least time, and their branch takes the largest cells. Every other register
# is held by the same bound from the pclk reading of the port, so no branch has a stage to spare.
set efforts {}
set port_loads {}
dict for {branch points} $branches {
  lassign $branch clock kind
  set level 1
  while {[llength $points] > $scan_enable_fanout ** $level} {
    incr level
  }
  set count [expr {int(ceil(double([llength $points]) / $scan_enable_fanout ** ($level - 1)))}]
  set crossing [expr {$clock in $scan_enable_crossing_clocks}]
  set effort [expr {$crossing ? $scan_enable_crossing_effort : $scan_enable_effort}]
  set tops {}
  foreach group [split_groups $points $count] {
    lappend tops [subtree $group [expr {$level - 1}] [expr {$level - 1}] $effort]
  }
  if {$crossing} {
    lappend port_loads $tops
  } else {
    lappend port_loads {*}[lmap top $tops {list $top}]
  }
  puts "Scan enable: [llength $points] $kind of $clock under $count groups of [expr {$level - 1}] levels"
}
if {[llength $port_loads] > $scan_enable_fanout} {
  puts stderr "Error: the port buffer of $scan_enable would drive [llength $port_loads] branches, over $scan_enable_fanout"
  exit 1
}
foreach tops $port_loads {
  link $port_buffer $tops
}

# Sizes from the leaves up, each for the pins and star wire that it drives
proc pin_capacitance {iterm} {
  upvar #0 pin_capacitances known
  set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $known $name]} {
    dict set known $name [get_property [get_lib_pins $name] capacitance]
  }
  return [dict get $known $name]
}
set pin_capacitances {}
proc size_tree {driver} {
  upvar #0 db db dbu dbu efforts efforts scan_enable_wire_capacitance wire
  set net [output_net $driver]
  lassign [centre $driver] x y
  set load 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $efforts $inst]} {
      size_tree $inst
    }
    lassign [centre $inst] load_x load_y
    set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
    set load [expr {$load + [pin_capacitance $iterm] + $wire * $distance}]
  }
  set effort [expr {[dict exists $efforts $driver] ? [dict get $efforts $driver] : 0}]
  if {$effort < 0} {
    return
  }
  set sizes [expr {[[$driver getMaster] getName] in $::scan_enable_inverters ? $::scan_enable_inverters : $::scan_enable_buffers}]
  foreach name $sizes {
    set master [$db findMaster $name]
    if {$load <= $effort * [get_property [get_lib_pins $name/A] capacitance]} {
      break
    }
  }
  $driver swapMaster $master
}
size_tree $port_buffer

# With scan_enable_fixed set, repair leaves the tree as sized, and hold is met by its depth at the fast corner.
# Otherwise timing repair may size its cells and buffer its nets further. The port's own net is held too,
# since setup repair otherwise puts inverters between the pin and the port buffer.
if {$scan_enable_fixed} {
  foreach inst [concat $port_buffer $tree_cells] {
    $inst setDoNotTouch 1
  }
  foreach net [concat $port_net $tree_nets] {
    $net setDoNotTouch 1
  }
}

set masters {}
foreach inst [concat $port_buffer $tree_cells] {
  regexp {^scan_enable_(level\d+|repeater)} [$inst getName] -> group
  if {$inst eq $port_buffer} {
    set group port
  }
  dict lappend masters $group [[$inst getMaster] getName]
}
dict for {group names} [lsort -stride 2 $masters] {
  set counted {}
  foreach name [lsort $names] {
    dict incr counted $name
  }
  puts "Scan enable $group: $counted"
}
