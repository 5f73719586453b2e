# Spare cells for metal-only fixes, added by an ECO ahead of legal placement

# Kinds and count in every group
# The flop has no scan input, since a spare stays off the chains and the scan check wants every scan flop on
# one. A spare taken into use is then not scanned. A caller may give kinds of its own.
if {![info exists spare_kinds]} {
  set spare_kinds {
    inv   {sg13g2_inv_2 2}
    buf   {sg13g2_buf_2 2}
    nand2 {sg13g2_nand2_1 2}
    nand3 {sg13g2_nand3_1 1}
    nor2  {sg13g2_nor2_1 2}
    nor3  {sg13g2_nor3_1 1}
    a21oi {sg13g2_a21oi_1 1}
    o21ai {sg13g2_o21ai_1 1}
    mux2  {sg13g2_mux2_1 2}
    flop  {sg13g2_dfrbpq_1 2}
  }
}
set spare_tie sg13g2_tielo

# Regions, their units and number of groups
# A region with two groups is cut at the median of its cells along its longer side.
set spare_regions {
  fit_lane0     {u_fit_lane0} 1
  fit_lane1     {u_fit_lane1} 1
  fit_lane2     {u_fit_lane2} 1
  fit_lane3     {u_fit_lane3} 1
  fit_result    {u_fit_result} 2
  cluster       {u_cluster} 1
  output        {u_output} 1
  regs          {u_regs} 1
  apb           {u_apb} 1
  ct_write      {u_ct_write} 1
  ct_read       {u_ct_read} 2
  hit_queue     {u_hit_queue} 1
  zero_suppress {u_zero_suppress} 1
  common_mode   {u_common_mode} 1
  pedestal      {u_pedestal} 1
  input         {u_input} 1
}

# Spacing of the spares around a centre, in um
set spare_columns 4
set spare_pitch_x 24.0
set spare_pitch_y 7.56

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell middles by unit, in um
set region_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  set box [$inst getBBox]
  dict lappend region_cells $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [expr {[lindex $sorted [expr {9 * $count / 10}]] - [lindex $sorted [expr {$count / 10}]]}]
}

# The mean of a group's cells can fall on a macro or its halo, where there are no rows, so the centre is
# moved to the group's own cell nearest that mean.
proc group_centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $points]}]
  set mean_y [expr {$sum_y / [llength $points]}]
  set best {}
  set best_distance 1e30
  foreach point $points {
    lassign $point x y
    set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Groups and centres
set spare_centres {}
foreach {region units group_count} $spare_regions {
  set points {}
  foreach unit $units {
    if {![dict exists $region_cells $unit]} {
      puts "Error: no cells named $unit.* for the spares of $region"
      exit 1
    }
    lappend points {*}[dict get $region_cells $unit]
  }
  if {$group_count == 1} {
    dict set spare_centres $region [group_centre $points]
    continue
  }
  if {$group_count != 2} {
    puts "Error: $region asks for $group_count groups of spares, and a region takes one or two"
    exit 1
  }
  set width [spread [lmap point $points {lindex $point 0}]]
  set height [spread [lmap point $points {lindex $point 1}]]
  set axis [expr {$width >= $height ? 0 : 1}]
  set names [lindex {{west east} {south north}} $axis]
  set sorted [lsort -real -index $axis $points]
  set size [expr {int(ceil([llength $sorted] / double($group_count)))}]
  for {set part 0} {$part < $group_count} {incr part} {
    set name ${region}_[lindex $names $part]
    set half [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    dict set spare_centres $name [group_centre $half]
  }
}

# Spares and their tie cells
# Every spare has a tie cell of its own, because a group's worth of inputs on one tie net would break the
# fanout limit of 8 that sign-off checks. A flop's reset is tied low with its other inputs, which holds its
# output at 0 instead of an unknown value while the clock is tied low too.
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} {
  puts "Error: no master $spare_tie for the spares' tie cells"
  exit 1
}
set spare_cells {}
set spare_nets {}
set spare_group {}
set spare_counts {}
set group_size 0
dict for {kind spec} $spare_kinds {
  incr group_size [lindex $spec 1]
}
set rows [expr {int(ceil($group_size / double($spare_columns)))}]
dict for {group centre} $spare_centres {
  lassign $centre centre_x centre_y
  set slot 0
  dict for {kind spec} $spare_kinds {
    lassign $spec master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      puts "Error: no master $master_name for the $kind spares"
      exit 1
    }
    for {set number 1} {$number <= $count} {incr number} {
      set name spare_${group}_${kind}_$number
      set x [expr {$centre_x + ($slot % $spare_columns - ($spare_columns - 1) / 2.0) * $spare_pitch_x}]
      set y [expr {$centre_y + ($slot / $spare_columns - ($rows - 1) / 2.0) * $spare_pitch_y}]
      incr slot

      set spare [odb::dbInst_create $block $master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set net [odb::dbNet_create $block ${name}_low]
      $spare setLocation [expr {int(round($x * $dbu - [$master getWidth] / 2.0))}] \
        [expr {int(round($y * $dbu - [$master getHeight] / 2.0))}]
      $tie setLocation [expr {int(round($x * $dbu + [$master getWidth] / 2.0))}] \
        [expr {int(round($y * $dbu - [$master getHeight] / 2.0))}]
      $spare setPlacementStatus PLACED
      $tie setPlacementStatus PLACED

      foreach iterm [$tie getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          $iterm connect $net
        }
      }
      foreach iterm [$spare getITerms] {
        set type [$iterm getSigType]
        if {[$iterm getIoType] eq "INPUT" && $type ne "POWER" && $type ne "GROUND"} {
          $iterm connect $net
        }
      }
      lappend spare_cells $name ${name}_tie
      lappend spare_nets ${name}_low
      dict set spare_group $name $group
      dict set spare_group ${name}_tie $group
      dict incr spare_counts "$group $kind"
    }
  }
}

# Supplies
add_global_connection -net $supply_power -inst_pattern {^spare_.*} -pin_pattern {^VDD$} -power
add_global_connection -net $supply_ground -inst_pattern {^spare_.*} -pin_pattern {^VSS$} -ground
global_connect

# Held from the start, because the caller's repair may run before legal placement
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $spare_nets]

# Table of groups
set kinds [dict keys $spare_kinds]
set header [format "%-24s %17s" Group "Centre (um)"]
foreach kind $kinds {
  append header [format " %5s" $kind]
}
append header "  total"
set lines [list $header]
set total 0
dict for {group centre} $spare_centres {
  set line [format "%-24s %8.2f %8.2f" $group {*}$centre]
  set group_total 0
  foreach kind $kinds {
    set count [dict get $spare_counts "$group $kind"]
    append line [format " %5d" $count]
    incr group_total $count
  }
  append line [format "  %5d" $group_total]
  lappend lines $line
  incr total $group_total
}
lappend lines "[dict size $spare_centres] groups, $total spares, one $spare_tie each"
set report [open $results_dir/eco_spares.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

# After legal placement
# The caller runs this once detailed_placement has moved the spares onto free sites. It holds them where
# they landed and reports how far each group spread from its centre.
proc finish_spare_cells {} {
  upvar #0 block block dbu dbu spare_centres spare_centres spare_cells spare_cells spare_nets spare_nets \
    spare_group spare_group
  foreach name $spare_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      puts "Error: spare $name is missing or not placed"
      exit 1
    }
    $inst setPlacementStatus FIRM
  }
  set_dont_touch [get_cells $spare_cells]
  set_dont_touch [get_nets $spare_nets]

  set farthest {}
  foreach name $spare_cells {
    set group [dict get $spare_group $name]
    lassign [dict get $spare_centres $group] centre_x centre_y
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {![dict exists $farthest $group] || $distance > [dict get $farthest $group]} {
      dict set farthest $group $distance
    }
  }
  set report [open $::results_dir/eco_spares.rpt a]
  dict for {group distance} $farthest {
    set line [format "%-24s placed, farthest cell %.1f um from the centre (Manhattan)" $group $distance]
    puts $line
    puts $report $line
  }
  close $report
}
