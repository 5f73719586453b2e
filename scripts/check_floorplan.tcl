# Floorplan and scan checks of a placed DEF (env DEF, else the stitched one), in openroad -exit

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/scan_cells.tcl

set utilization_tolerance 0.05
set aspect_tolerance 0.01
set lane_tolerance 0.1
set allowed_orients {R0 MX}
set pin_layers {Metal2 Metal3 Metal4 Metal5}
set supply_pin_layers {TopMetal1}

set failures 0
proc check {name ok detail} {
  puts [format "%-4s  %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

set def_file [env_or DEF $results_dir/scan_stitch.def]
if {![file readable $def_file]} {
  puts "FAIL  input                          no readable DEF at $def_file"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# Utilization and outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check utilization [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% against %.0f%% +- %.0f" [expr {100 * $utilization}] [expr {100 * $core_utilization}] \
  [expr {100 * $utilization_tolerance}]]
foreach {label box} [list die $die core $core] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  check "$label outline 3:2" [expr {abs($ratio / $core_aspect - 1) <= $aspect_tolerance}] \
    [format "%.2f x %.2f um, %.3f" [um [$box dx]] [um [$box dy]] $ratio]
}

# Macros: found by wrapper, orientation, edge, grid, channels and halos
set macros {}
dict for {wrapper plan} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}(\[./_\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  check "$wrapper found" [expr {[llength $found] == 1}] "[llength $found] macro(s) under $wrapper"
  if {[llength $found] != 1} {
    continue
  }
  set inst [lindex $found 0]
  dict set macros $wrapper $inst
  lassign $plan orient edge
  set box [$inst getBBox]
  check "$wrapper orientation" [expr {[$inst getOrient] eq $orient && $orient in $allowed_orients}] \
    "[$inst getOrient], planned $orient"
  switch $edge {
    north {set ok [expr {[$core yMax] - [$box yMax] < $row_height * $dbu}]}
    south {set ok [expr {[$box yMin] == [$core yMin]}]}
    west {set ok [expr {[$box xMin] == [$core xMin] && [$box xMax] < ([$core xMin] + [$core xMax]) / 2}]}
    inner {set ok [expr {[$box xMin] > [$core xMin] && [$box xMax] < ([$core xMin] + [$core xMax]) / 2}]}
    east {set ok [expr {abs([$core xMax] - [$box xMax] - $east_channel * $dbu) < $site_width * $dbu}]}
  }
  check "$wrapper edge" $ok [format "%s, at (%.2f, %.2f)-(%.2f, %.2f)" $edge \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set on_grid [expr {([$box xMin] - [$core xMin]) % [expr {int(round($site_width * $dbu))}] == 0 \
    && ([$box yMin] - [$core yMin]) % [expr {int(round($row_height * $dbu))}] == 0}]
  check "$wrapper on grid" $on_grid "sites of [format %.2f $site_width] um, rows of [format %.2f $row_height] um"
}

if {[dict size $macros] == [dict size $macro_plan]} {
  set upper [[dict get $macros u_template0] getBBox]
  set lower [[dict get $macros u_template1] getBBox]
  set upper_lane [um [expr {[$upper yMin] - [$lower yMax]}]]
  set upper_order [expr {[$upper yMin] > [$lower yMax]}]
  set upper [[dict get $macros u_template3] getBBox]
  set lower [[dict get $macros u_template2] getBBox]
  set lower_lane [um [expr {[$upper yMin] - [$lower yMax]}]]
  set lower_order [expr {[$upper yMin] > [$lower yMax]}]
  foreach {label lane order} [list "upper lane region" $upper_lane $upper_order "lower lane region" $lower_lane $lower_order] {
    check $label [expr {$order && abs($lane / $lane_height - 1) <= $lane_tolerance}] \
      [format "%.2f um between the pin edges, planned %.0f" $lane $lane_height]
  }
}

set narrowest ""
set narrowest_gap 1e9
set wrappers [dict keys $macros]
for {set i 0} {$i < [llength $wrappers]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $wrappers]} {incr j} {
    set a [[dict get $macros [lindex $wrappers $i]] getBBox]
    set b [[dict get $macros [lindex $wrappers $j]] getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    set gap [um [expr {max($gap_x, $gap_y)}]]
    if {$gap < $narrowest_gap} {
      set narrowest_gap $gap
      set narrowest "[lindex $wrappers $i] to [lindex $wrappers $j]"
    }
  }
}
check "macro channels" [expr {$narrowest_gap >= $macro_channel}] \
  [format "narrowest %.2f um (%s), at least %.0f" $narrowest_gap $narrowest $macro_channel]

set halo [expr {int(round($macro_halo * $dbu))}]
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict for {wrapper macro} $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo \
        && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      incr intruders
      set example "[$inst getName] near $wrapper"
    }
  }
}
check "macro halos" [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro $example"

# Supplies of every cell and macro
set loose_supplies 0
set example ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? $supply_power : $supply_ground}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr loose_supplies
      set example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check "supplies connected" [expr {$loose_supplies == 0}] "$loose_supplies supply pins off $supply_power and $supply_ground $example"

# Pins by edge and layer
set misplaced {}
set off_layer {}
set unplanned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach layer $layers {
      if {$layer ni $supply_pin_layers} {
        lappend off_layer "$name on $layer"
      }
    }
    continue
  }
  set edge ""
  dict for {candidate patterns} $pin_plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $candidate
      }
    }
  }
  if {$edge eq ""} {
    lappend unplanned $name
    continue
  }
  set box [$bterm getBBox]
  switch $edge {
    north {set ok [expr {[$box yMax] == [$die yMax]}]}
    south {set ok [expr {[$box yMin] == [$die yMin]}]}
    west {set ok [expr {[$box xMin] == [$die xMin]}]}
    east {set ok [expr {[$box xMax] == [$die xMax]}]}
  }
  if {!$ok || [llength $layers] == 0} {
    lappend misplaced "$name (planned $edge)"
  }
  foreach layer $layers {
    if {$layer ni $pin_layers} {
      lappend off_layer "$name on $layer"
    }
  }
}
check "pins on their edges" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] off their edge [lrange $misplaced 0 3]"
check "pins in the pin plan" [expr {[llength $unplanned] == 0}] "[llength $unplanned] without an edge [lrange $unplanned 0 3]"
check "pin layers" [expr {[llength $off_layer] == 0}] \
  "signals on [join $pin_layers {, }], supplies on [join $supply_pin_layers {, }]: [llength $off_layer] off [lrange $off_layer 0 3]"

# Layers: settings and every shape in the DEF
set top_in_settings [lindex [split $signal_layers -] end]
check "signal layers in settings" [expr {$top_in_settings eq $top_signal_layer && $top_signal_layer eq "Metal5"}] \
  "routing $signal_layers, top $top_signal_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_signal 0
set chip_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $chip_layers} {
          incr chip_shapes
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_signal
    }
    if {$layer ne "NULL" && [$layer getName] in $chip_layers} {
      incr chip_shapes
    }
  }
}
check "signal wires to $top_signal_layer" [expr {$high_signal == 0}] "$high_signal wire segments above it"
check "nothing on [join $chip_layers {, }]" [expr {$chip_shapes == 0}] "$chip_shapes shapes"

# Scan chains
set cells [read_scan_cells $slow_libs]
set domains {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $cells $master_name] && [dict get $cells $master_name scan_in] ne ""} {
    dict set domains [$inst getName] \
      [clock_port [$inst findITerm [dict get $cells $master_name clock]] $cells]
  }
}

# Scan data pins and scan outputs behind a net, through buffers and inverters
proc scan_sinks {net cells} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $cells $master_name] && [dict get $cells $master_name scan_in] eq $pin} {
        lappend found [list flop $inst]
        continue
      }
      # Buffers, inverters and the stitching's scan_out gate (its other input is scan_mode) pass the chain on
      set inputs 0
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          incr inputs
        } elseif {[$other isOutputSignal]} {
          set output $other
        }
      }
      if {[string match scan_out_gate_* [$inst getName]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm A]} {
        set inputs 1
      }
      if {$inputs == 1 && $output ne "" && [$output getNet] ne "NULL" && ![[$inst getMaster] isBlock]} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

set chained {}
set chain_count 0
set bad_chains {}
dict for {domain indices} $scan_chains {
  foreach index $indices {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set mixed {}
    set end ""
    set last ""
    while {$net ne "NULL"} {
      set sinks [scan_sinks $net $cells]
      if {[llength $sinks] != 1} {
        set end "[llength $sinks] scan sinks after [expr {$last eq {} ? {the port} : [$last getName]}]"
        break
      }
      lassign [lindex $sinks 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $chained [$object getName]]} {
        set end "a loop at [$object getName]"
        break
      }
      dict set chained [$object getName] $index
      incr length
      if {[dict get $domains [$object getName]] ne $domain} {
        lappend mixed [$object getName]
      }
      set last $object
      set master_name [[$object getMaster] getName]
      set net [[$object findITerm [dict get $cells $master_name scan_out]] getNet]
    }
    set ok [expr {$end eq "scan_out\[$index\]" && $length > 0 && [llength $mixed] == 0}]
    set detail "$domain, $length flops, ends at $end"
    if {[llength $mixed] > 0} {
      append detail ", [llength $mixed] from another domain"
    }
    if {$last ne "" && [first_stage $last $cells $domains]} {
      set ok 0
      append detail ", last flop [$last getName] is a synchronizer's first stage"
    }
    check "scan chain $index" $ok $detail
    if {$ok} {
      incr chain_count
    }
  }
}
set expected 0
dict for {domain indices} $scan_chains {
  incr expected [llength $indices]
}
check "scan chain count" [expr {$chain_count == $expected && $expected == 8}] "$chain_count good of $expected planned"
set loose [expr {[dict size $domains] - [dict size $chained]}]
check "scan flops in chains" [expr {$loose == 0 && [dict size $domains] > 0}] \
  "[dict size $chained] of [dict size $domains] scan flops"

puts [expr {$failures == 0 ? "floorplan check passed" : "floorplan check failed: $failures"}]
exit [expr {$failures > 0}]
