# Floorplan of shr: outline from the cell area, macros, keep-outs, tracks and pins

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design_name
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Cell area, with the scan growth, by unit; macro area
set twins [scan_twins [read_scan_cells $slow_libs]]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flop_count 0
set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^([^./]+)[./]} [$inst getName] -> unit]} {
    set unit top
  }
  dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
  if {[dict exists $twins [$master getName]]} {
    set twin [$db findMaster [lindex [dict get $twins [$master getName]] 0]]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu) / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flop_count
  }
}
set report [open $results_dir/floorplan_units.rpt w]
foreach {unit area} [lsort -stride 2 -index 1 -real -decreasing $unit_area] {
  puts $report [format "%-24s %10.0f" $unit $area]
}
close $report
set planned_cell_area [expr {($cell_area + $scan_growth) * (1.0 + $cell_allowance)}]
puts [format "Netlist: %d instances, cells %.0f um2, %d flops add %.0f um2 of scan" \
  [llength [$block getInsts]] $cell_area $flop_count $scan_growth]
puts [format "Planned cells %.0f um2 (%.0f%% for tree and repair), macros %.0f um2" \
  $planned_cell_area [expr {100 * $cell_allowance}] $macro_area]

# Die at the planned utilization, 3:2, on whole rows and sites
lassign $core_margin margin_x margin_y
if {$die_size eq ""} {
  set core_area [expr {($planned_cell_area + $macro_area) / $core_utilization}]
  set rows [expr {int(round(sqrt($core_area / $core_aspect) / $row_height))}]
  set die_height [expr {$rows * $row_height + 2 * $margin_y}]
} else {
  set die_height [lindex $die_size 1]
  set rows [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
}
set die_columns [expr {int(round($die_height * $core_aspect / $site_width))}]
set die_width [expr {$die_columns * $site_width}]
set sites [expr {$die_columns - 2 * int(round($margin_x / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um (%d rows of %d sites), utilization %.1f%% as planned" \
  $die_width $die_height $core_width $core_height $rows $sites \
  [expr {100 * ($planned_cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks on the cells' pin grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# Macros by wrapper
proc find_macro {block wrapper masters} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] in $masters \
        && [regexp "^${wrapper}(\[./_\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts stderr "Error: [llength $found] macros found under $wrapper"
    exit 1
  }
  return [lindex $found 0]
}

dict for {wrapper plan} $macro_plan {
  set macro($wrapper) [find_macro $block $wrapper $macro_masters]
  set master [$macro($wrapper) getMaster]
  set width($wrapper) [expr {[$master getWidth] / double($dbu)}]
  set height($wrapper) [expr {[$master getHeight] / double($dbu)}]
}

proc edge_ports {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Space that each row and column of macros leaves, checked before anything is placed
set failures 0
proc check_span {label needed available} {
  upvar failures failures
  set verdict [expr {$needed <= $available ? "fits" : "DOES NOT FIT"}]
  puts [format "%-14s needs %8.2f um of %8.2f um: %s" $label $needed $available $verdict]
  if {$needed > $available} {
    incr failures
  }
}

# Each edge's pins take their places at five tracks apart, where a position file gives the places, and the
# pin pitch each otherwise
proc read_pin_positions {path} {
  set pins {}
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {![string match place_pin* $line]} {
      continue
    }
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
        $line -> name layer x y width height]} {
      puts stderr "Error: cannot read the pin position '$line' in $path"
      exit 1
    }
    dict set pins $name [list $layer $x $y $width $height]
  }
  close $stream
  return $pins
}

proc pin_length {block patterns positions along pitch} {
  set names [edge_ports $block $patterns]
  if {$positions eq ""} {
    return [expr {[llength $names] * $::pin_pitch}]
  }
  set places {}
  foreach name $names {
    lappend places [lindex [dict get $positions $name] $along]
  }
  return [expr {([llength [lsort -real -unique $places]] - 1) * $pitch}]
}

set source_pins [expr {$pin_positions eq "" ? "" : [read_pin_positions $pin_positions]}]
set north_gap [expr {max($macro_channel, [pin_length $block [dict get $pin_plan north] $source_pins 1 [expr {5 * $pin_track_x}]])}]
set south_gap [expr {max($macro_channel, [pin_length $block [dict get $pin_plan south] $source_pins 1 [expr {5 * $pin_track_x}]])}]
set west_gap [expr {max($macro_channel, [pin_length $block [dict get $pin_plan west] $source_pins 2 [expr {5 * $pin_track_y}]])}]
set east_gap [expr {max($middle_min_height, [pin_length $block [dict get $pin_plan east] $source_pins 2 [expr {5 * $pin_track_y}]])}]
if {$macro_pairs} {
  # Release 4.0: the banks are pairs of macros facing each other across pair_channel, and the pedestal table a
  # pair side by side, its lower half at the middle of the west edge
  set bank_height [expr {$height(u_ct_bank0.u_macro_high) + $pair_channel + $height(u_ct_bank0.u_macro_low)}]
  set ped_width [expr {$width(u_ped_table.u_macro_low) + 2 * $macro_halo + $width(u_ped_table.u_macro_high)}]
  check_span "north row" [expr {$width(u_ct_bank0.u_macro_high) + 2 * $macro_halo + $north_gap + $width(u_template0) \
    + $east_channel}] $core_width
  check_span "south row" [expr {$width(u_ct_bank1.u_macro_high) + 2 * $macro_halo + $south_gap + $width(u_template2) \
    + $east_channel}] $core_width
  check_span "west column" [expr {2 * $bank_height + $height(u_ped_table.u_macro_low) + 4 * $macro_halo + $west_gap \
    + $macro_channel}] $core_height
  check_span "west below" [expr {$bank_height + 2 * $macro_halo + $west_gap}] [expr {$core_height / 2}]
  check_span "west above" [expr {$height(u_ped_table.u_macro_low) + 2 * $macro_halo + $macro_channel + $bank_height}] \
    [expr {$core_height / 2}]
  check_span "east column" [expr {$height(u_template0) + $height(u_template1) + $height(u_template2) \
    + $height(u_template3) + 2 * $lane_height + 2 * $macro_halo + $east_gap}] $core_height
  check_span "west half" [expr {$ped_width + $macro_halo}] [expr {$core_width / 2}]
  check_span "pair channel" [expr {2 * $macro_halo + $pair_cells}] $pair_channel
  check_span "lane channel" [expr {2 * $macro_halo + $macro_channel}] $lane_height
} else {
  check_span "north row" [expr {$width(u_ct_bank0) + 2 * $macro_halo + $north_gap + $width(u_template0) + $east_channel}] \
    $core_width
  check_span "south row" [expr {$width(u_ct_bank1) + 2 * $macro_halo + $south_gap + $width(u_template2) + $east_channel}] \
    $core_width
  check_span "west column" [expr {$height(u_ct_bank1) + $height(u_ped_table) + $height(u_ct_bank0) \
    + 4 * $macro_halo + $west_gap + $macro_channel}] $core_height
  check_span "east column" [expr {$height(u_template0) + $height(u_template1) + $height(u_template2) \
    + $height(u_template3) + 2 * $lane_height + 2 * $macro_halo + $east_gap}] $core_height
  check_span "west half" [expr {$width(u_ped_table) + $macro_halo}] [expr {$core_width / 2}]
  check_span "lane channel" [expr {2 * $macro_halo + $macro_channel}] $lane_height
}
if {$failures > 0} {
  puts stderr "Error: $failures macro rows or columns do not fit the core"
  exit 1
}

# Macro places: north row R0 and south row MX with their pins towards the core,
# the template pairs facing each other across their lane regions
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
set template_x [snap [expr {$core_x1 - $east_channel - $width(u_template0)}] $core_x0 $site_width]
set lane_top [expr {$core_y1 - $height(u_template0)}]
set lane_bottom [expr {$core_y0 + $height(u_template2) + $lane_height}]
set ped_y [snap [expr {$core_y0 + $core_height / 2}] $core_y0 $row_height]
if {$macro_pairs} {
  set pair_top [snap [expr {$core_y1 - $height(u_ct_bank0.u_macro_high)}] $core_y0 $row_height]
  set place(u_ct_bank0.u_macro_high) [list $core_x0 $pair_top]
  set place(u_ct_bank0.u_macro_low) [list $core_x0 \
    [snap [expr {$pair_top - $pair_channel - $height(u_ct_bank0.u_macro_low)}] $core_y0 $row_height]]
  set place(u_ct_bank1.u_macro_high) [list $core_x0 $core_y0]
  set place(u_ct_bank1.u_macro_low) [list $core_x0 \
    [snap [expr {$core_y0 + $height(u_ct_bank1.u_macro_high) + $pair_channel}] $core_y0 $row_height]]
  set place(u_ped_table.u_macro_low) [list $core_x0 $ped_y]
  set place(u_ped_table.u_macro_high) [list \
    [snap [expr {$core_x0 + $width(u_ped_table.u_macro_low) + 2 * $macro_halo + $site_width}] $core_x0 $site_width] $ped_y]
  set place(u_template0) [list $template_x [snap $lane_top $core_y0 $row_height]]
  set place(u_template2) [list $template_x $core_y0]
  set place(u_template1) [list $template_x \
    [snap [expr {$lane_top - $lane_height - $height(u_template1)}] $core_y0 $row_height]]
  set place(u_template3) [list $template_x [snap $lane_bottom $core_y0 $row_height]]
} else {
  set place(u_ct_bank0) [list $core_x0 [snap [expr {$core_y1 - $height(u_ct_bank0)}] $core_y0 $row_height]]
  set place(u_template0) [list $template_x [snap $lane_top $core_y0 $row_height]]
  set place(u_ct_bank1) [list $core_x0 $core_y0]
  set place(u_template2) [list $template_x $core_y0]
  set place(u_template1) [list $template_x \
    [snap [expr {$lane_top - $lane_height - $height(u_template1)}] $core_y0 $row_height]]
  set place(u_template3) [list $template_x [snap $lane_bottom $core_y0 $row_height]]
  set place(u_ped_table) [list $core_x0 $ped_y]
}

dict for {wrapper plan} $macro_plan {
  set inst $macro($wrapper)
  lassign $place($wrapper) x y
  $inst setOrient [lindex $plan 0]
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-12s %-36s %s at (%.2f, %.2f)" $wrapper [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Lane regions against the cells of the lanes that use them
dict for {pair lanes} $lane_pairs {
  set lane_area 0.0
  foreach lane $lanes {
    if {[dict exists $unit_area $lane]} {
      set lane_area [expr {$lane_area + [dict get $unit_area $lane]}]
    }
  }
  set gap [dict get [list upper [expr {[lindex $place(u_template0) 1] - [lindex $place(u_template1) 1] - $height(u_template1)}] \
    lower [expr {[lindex $place(u_template3) 1] - [lindex $place(u_template2) 1] - $height(u_template2)}]] $pair]
  set region [expr {($gap - 2 * $macro_halo) * ($width(u_template0) + $macro_halo)}]
  puts [format "Lane region %s: %.2f um between the pin edges, %.0f um2 between the halos, lanes %.0f um2 before scan (%.0f%%)" \
    $pair $gap $region $lane_area [expr {100 * $lane_area / $region}]]
}

# Keep-outs: rows cut and a hard blockage over each halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {int(round($macro_halo * $dbu))}]
set core_box [$block getCoreArea]
dict for {wrapper plan} $macro_plan {
  set box [$macro($wrapper) getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core_box xMin])}] [expr {max([$box yMin] - $halo, [$core_box yMin])}] \
    [expr {min([$box xMax] + $halo, [$core_box xMax])}] [expr {min([$box yMax] + $halo, [$core_box yMax])}]
}

# Pins by edge, each group in the gap that its edge leaves between macros
proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

set all_planned {}
foreach edge {north south west east} {
  lappend all_planned {*}[edge_ports $block [dict get $pin_plan $edge]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $all_planned} {
    puts stderr "Error: port [$bterm getName] has no edge in the pin plan"
    exit 1
  }
}
if {$macro_pairs} {
  set north_range [span [expr {$core_x0 + $width(u_ct_bank0.u_macro_high) + $macro_halo}] [expr {$template_x - $macro_halo}]]
  set south_range [span [expr {$core_x0 + $width(u_ct_bank1.u_macro_high) + $macro_halo}] [expr {$template_x - $macro_halo}]]
  set west_range [span [expr {[lindex $place(u_ct_bank1.u_macro_low) 1] + $height(u_ct_bank1.u_macro_low) + $macro_halo}] \
    [expr {$ped_y - $macro_halo}]]
} else {
  set north_range [span [expr {$core_x0 + $width(u_ct_bank0) + $macro_halo}] [expr {$template_x - $macro_halo}]]
  set south_range [span [expr {$core_x0 + $width(u_ct_bank1) + $macro_halo}] [expr {$template_x - $macro_halo}]]
  set west_range [span [expr {$core_y0 + $height(u_ct_bank1) + $macro_halo}] [expr {$ped_y - $macro_halo}]]
}
set east_range [span [expr {[lindex $place(u_template3) 1] + $height(u_template3) + $macro_halo}] \
  [expr {[lindex $place(u_template1) 1] - $macro_halo}]]
set_io_pin_constraint -pin_names [edge_ports $block [dict get $pin_plan north]] -region top:$north_range
set_io_pin_constraint -pin_names [edge_ports $block [dict get $pin_plan south]] -region bottom:$south_range
set_io_pin_constraint -pin_names [edge_ports $block [dict get $pin_plan west]] -region left:$west_range
set_io_pin_constraint -pin_names [edge_ports $block [dict get $pin_plan east]] -region right:$east_range

# Both grades keep release 1.0's pins, so that the top level can exchange them. Without a position file the
# pin placer puts each pin where its net is shortest, within its edge's span.
# Release 3.0 reads the same positions and spaces each edge's pins anew in that edge's span. The pins keep
# their order, layers and shared places, and release 1.0's steps where the span holds them. Where it does
# not, only the steps wider than the pin pitch shrink, all in the same ratio, on whole tracks. The group is
# centred where release 1.0's centre falls on the shorter edge, moved inside the span if it overhangs.
proc respace_edge {label pins low high centre track pitch} {
  upvar failures failures
  set places [lsort -real -unique [dict values $pins]]
  set steps {}
  foreach first [lrange $places 0 end-1] second [lrange $places 1 end] {
    if {$second - $first < $pitch - 1e-6} {
      puts stderr [format "Error: %s pins %.2f um apart, under the pitch of %.2f um" $label [expr {$second - $first}] $pitch]
      exit 1
    }
    lappend steps [expr {$second - $first}]
  }
  set extent [expr {[lindex $places end] - [lindex $places 0]}]
  set least [expr {[llength $steps] * $pitch}]
  check_span "$label pins" $least [expr {$high - $low}]
  if {$least > $high - $low} {
    return {}
  }
  set shrink 1.0
  if {$extent > $high - $low} {
    set shrink [expr {($high - $low - $least) / ($extent - $least)}]
  }
  set offsets {0.0}
  foreach step $steps {
    set wide [expr {floor(($step - $pitch) * $shrink / $track + 1e-6) * $track}]
    lappend offsets [expr {[lindex $offsets end] + $pitch + $wide}]
  }
  set length [lindex $offsets end]
  set start [expr {min(max($centre - $length / 2, $low), $high - $length)}]
  set start [expr {ceil($start / $track - 1e-6) * $track}]
  if {$start + $length > $high + 1e-6} {
    set start [expr {floor(($high - $length) / $track + 1e-6) * $track}]
  }
  puts [format "%-14s %d pins at %d places from %.2f to %.2f um, steps kept %.0f%% beyond the pitch" \
    "$label pins" [dict size $pins] [llength $places] $start [expr {$start + $length}] [expr {100 * $shrink}]]
  set moved {}
  dict for {name place} $pins {
    dict set moved $name [expr {$start + [lindex $offsets [lsearch -real -exact $places $place]]}]
  }
  return $moved
}

if {$pin_positions ne "" && $pin_respace} {
  lassign $pin_source_die source_width source_height
  set die_box [$block getDieArea]
  set new_width [expr {[$die_box dx] / double($dbu)}]
  set new_height [expr {[$die_box dy] / double($dbu)}]
  set failures 0
  foreach {edge range_name along track pitch scale} [list \
      north north_range 1 $pin_track_x [expr {5 * $pin_track_x}] [expr {$new_width / $source_width}] \
      south south_range 1 $pin_track_x [expr {5 * $pin_track_x}] [expr {$new_width / $source_width}] \
      west west_range 2 $pin_track_y [expr {5 * $pin_track_y}] [expr {$new_height / $source_height}] \
      east east_range 2 $pin_track_y [expr {5 * $pin_track_y}] [expr {$new_height / $source_height}]] {
    set names [edge_ports $block [dict get $pin_plan $edge]]
    set places {}
    foreach name $names {
      if {![dict exists $source_pins $name]} {
        puts stderr "Error: port $name has no position in $pin_positions"
        exit 1
      }
      dict set places $name [lindex [dict get $source_pins $name] $along]
    }
    set values [dict values $places]
    set centre [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * $scale}]
    lassign [split [set $range_name] -] low high
    set moved($edge) [respace_edge $edge $places $low $high $centre $track $pitch]
  }
  if {$failures > 0} {
    puts stderr "Error: $failures edges cannot hold their pins"
    exit 1
  }
  foreach edge {north south west east} {
    dict for {name position} $moved($edge) {
      lassign [dict get $source_pins $name] layer x y pin_width pin_height
      switch $edge {
        north {set location [list $position [expr {$new_height - $pin_height / 2}]]}
        south {set location [list $position [expr {$pin_height / 2}]]}
        west {set location [list [expr {$pin_width / 2}] $position]}
        east {set location [list [expr {$new_width - $pin_width / 2}] $position]}
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $pin_width $pin_height]
    }
  }
} elseif {$pin_positions ne ""} {
  source $pin_positions
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance $pin_pitch
}

write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
