# Metal-only ECO on release 1.2's routed and filled database: the edits on spare cells and existing gates

source [file join [file dirname [info script]] load.tcl]
set eco_dir [env_or ECO_DIR $results_dir/eco]
read_db [env_or ECO_START $results_dir/final.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A spare farther than this from the middle of the pins that it joins is out of reach, in um (Manhattan)
set spare_reach [env_or ECO_SPARE_REACH 150]

# Net signatures
# A net whose pins change loses its wires, so the router draws it again.
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PIN [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Start
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set before [net_signatures]

# Edit procedures
# The edits name layout objects by instance and pin, and new nets by number, as in the functional ECO. They are
# first read as a list and then mapped onto the layout. A cell that they add takes, in this order, a gate that
# their reconnections free of every load and whose loads all move to the new cell's output, a spare of the
# same kind, or a build of it from spares of the kinds below, nearest first.
set operations {}
set eco_net_count 0

proc eco_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_pin_net {name pin} {
  set iterm [[eco_instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: no net on $name/$pin"
  }
  return [$iterm getNet]
}

# A port that drives only its input buffer stands for the buffer's output, since sign-off wants that buffer to
# be the port's one load
proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "ECO: no net on port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm X] getNet]
    }
  }
  return $net
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_new_net {} {
  incr ::eco_net_count
  return new:$::eco_net_count
}

proc eco_add_cell {master_name name connections} {
  lappend ::operations [list cell $master_name $name $connections]
}

proc eco_reconnect {name pin net} {
  lappend ::operations [list reconnect $name $pin $net]
}

# Builds of cells that no spare kind matches, each a chain of cells tried in order. A stage names its kind,
# the new cell's pins on its own (a pin may go to several) and its output, and takes the previous stage's output
# on A or on the pins that it names last. A spare input that a stage leaves out stays on its tie net, at 0. A mux whose select and 0 input take
# the same signal is an AND gate.
set builds {
  sg13g2_and2_1 {
    {{sg13g2_mux2_1 {A {S A0} B A1} X}}
    {{sg13g2_nand2_1 {A A B B} Y} {sg13g2_inv_2 {} Y}}
    {{sg13g2_nand2_1 {A A B B} Y} {sg13g2_nand2_1 {} Y {A B}}}
  }
  sg13g2_and3_1 {{{sg13g2_nand3_1 {A A B B C C} Y} {sg13g2_inv_2 {} Y}}}
  sg13g2_or2_1 {{{sg13g2_nor2_1 {A A B B} Y} {sg13g2_inv_2 {} Y}}}
  sg13g2_or3_1 {{{sg13g2_nor3_1 {A A B B C C} Y} {sg13g2_inv_2 {} Y}}}
}

# The new cell's pins and nets as pins of a cell of another kind; the map "same" keeps the pins
proc map_pins {pins pin_map} {
  if {$pin_map eq "same"} {
    return $pins
  }
  set mapped {}
  foreach {pin net} $pins {
    if {[dict exists $pin_map $pin]} {
      foreach target [dict get $pin_map $pin] {
        lappend mapped $target $net
      }
    }
  }
  return $mapped
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc is_input {iterm} {
  set type [[$iterm getMTerm] getSigType]
  return [expr {[$iterm getIoType] eq "INPUT" && $type ne "POWER" && $type ne "GROUND"}]
}

# A spare is free while every input is on its own tie net
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[is_input $iterm]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Nets of the edits, new ones bound as they get a driver
proc bound_net {reference} {
  if {[string match new:* $reference]} {
    set number [string range $reference 4 end]
    if {![dict exists $::new_nets $number]} {
      error "ECO: new net $number is used before its driver is placed"
    }
    return [dict get $::new_nets $number]
  }
  return $reference
}

proc bind_new_net {reference} {
  set number [string range $reference 4 end]
  set net [odb::dbNet_create $::block eco_1_3_net_$number]
  dict set ::new_nets $number $net
  return $net
}

# The net at the head of a chain of buffers, for nets that carry the same signal
proc buffer_root {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# A net with wires above the routing layers of the ECO must keep its pins, since redrawing it would change
# those layers too
set eco_top_layer [env_or ECO_TOP_LAYER Metal3]
set eco_top_level [[[$db getTech] findLayer $eco_top_layer] getRoutingLevel]
set high_nets {}
proc is_high_net {net} {
  set name [$net getName]
  if {[dict exists $::high_nets $name]} {
    return [dict get $::high_nets $name]
  }
  set high 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
      if {[$layer getRoutingLevel] > $::eco_top_level} {
        set high 1
        break
      }
    }
  }
  dict set ::high_nets $name $high
  return $high
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] eq $net} {
    return
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Middle of the placed cells on a cell's nets; of a net with many pins only the driver counts
proc connection_centre {name nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    set iterms [$net getITerms]
    foreach iterm $iterms {
      if {[llength $iterms] > 12 && ![$iterm isOutputSignal]} {
        continue
      }
      lassign [inst_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "ECO: $name joins no placed cell"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A spare under another net's Metal2 wire or Via1 has pins that the router reaches only by moving that net, so
# it is taken only where no other spare of its kind is within reach.
set taken {}
set spare_buckets {}
set bucket_size [expr {50 * $dbu}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *_tie $name]} {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bucket_size}]} {$x <= [$box xMax] / $bucket_size} {incr x} {
      for {set y [expr {[$box yMin] / $bucket_size}]} {$y <= [$box yMax] / $bucket_size} {incr y} {
        dict lappend spare_buckets "$x $y" $inst
      }
    }
  }
}
set covered {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [string match spare_*_low [$net getName]]} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      if {![string match Via1* [[$shape getTechVia] getName]]} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
      continue
    }
    set key "[expr {[$shape xMin] / $bucket_size}] [expr {[$shape yMin] / $bucket_size}]"
    if {![dict exists $spare_buckets $key]} {
      continue
    }
    foreach inst [dict get $spare_buckets $key] {
      set box [$inst getBBox]
      if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin]
          && [$shape yMin] < [$box yMax]} {
        dict set covered [$inst getName] 1
      }
    }
  }
}
puts "ECO: [dict size $covered] spares lie under other nets' Metal2 or Via1"

# Spares whose pins an earlier route of this ECO could not reach
set avoided [env_or ECO_SPARES_AVOIDED {}]
foreach name $avoided {
  dict set taken $name 1
}
if {[llength $avoided]} {
  puts "ECO: spares left out after an earlier route found no access to their pins: $avoided"
}

proc nearest_spare {master_name centre} {
  lassign $centre target_x target_y
  set best NULL
  set best_rank {2 1e30}
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {![string match spare_* $inst_name] || [string match *_tie $inst_name]
        || [[$inst getMaster] getName] ne $master_name || [dict exists $::taken $inst_name] || ![spare_is_free $inst]} {
      continue
    }
    lassign [inst_centre $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance > $::spare_reach} {
      continue
    }
    set rank [list [dict exists $::covered $inst_name] $distance]
    if {[lindex $rank 0] < [lindex $best_rank 0]
        || [lindex $rank 0] == [lindex $best_rank 0] && $distance < [lindex $best_rank 1]} {
      set best $inst
      set best_rank $rank
    }
  }
  set best_distance [lindex $best_rank 1]
  if {$best eq "NULL" || $best_distance > $::spare_reach} {
    return {}
  }
  dict set ::taken [$best getName] 1
  return [list $best $best_distance]
}

proc use_spare {name spare distance pins} {
  foreach {pin net} $pins {
    connect_pin $spare $pin $net
  }
  lappend ::used_spares [list $name [$spare getName] [[$spare getMaster] getName] {*}[inst_centre $spare] $distance]
}

# Edits
source [env_or ECO_EDITS $eco_dir/edits.tcl]
set new_nets {}
set used_spares {}
set reused_gates {}

# Pins that the edits move, and the gates that this frees of every load
set moved {}
foreach operation $operations {
  if {[lindex $operation 0] eq "reconnect"} {
    lassign $operation - name pin reference
    dict set moved "$name $pin" $reference
  }
}
set freed {}
foreach operation $operations {
  if {[lindex $operation 0] ne "reconnect"} {
    continue
  }
  set old [[[eco_instance [lindex $operation 1]] findITerm [lindex $operation 2]] getNet]
  if {$old eq "NULL" || [llength [$old getBTerms]]} {
    continue
  }
  set driver {}
  set targets {}
  set kept 0
  foreach iterm [$old getITerms] {
    set key "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[dict exists $moved $key]} {
      lappend targets [dict get $moved $key]
    } elseif {[is_input $iterm]} {
      set kept 1
    }
  }
  set master [expr {$driver eq {} ? {} : [[$driver getMaster] getName]}]
  if {$driver ne {} && !$kept && [llength [lsort -unique $targets]] == 1 && ![string match sg13g2_*df* $master]} {
    dict set freed [$driver getName] [list $master [lindex $targets 0] $old]
  }
}

foreach operation $operations {
  if {[lindex $operation 0] ne "cell"} {
    continue
  }
  lassign $operation - master_name name connections
  set output_pin {}
  set pins {}
  foreach {pin reference} $connections {
    if {[[[$db findMaster $master_name] findMTerm $pin] getIoType] eq "OUTPUT"} {
      set output_pin $pin
      set output $reference
    } else {
      lappend pins $pin [bound_net $reference]
    }
  }

  # A freed gate whose loads all move to this cell's output, of the same kind or of a one-cell build of it
  set forms [list [list $master_name same $output_pin]]
  if {[dict exists $builds $master_name]} {
    foreach option [dict get $builds $master_name] {
      if {[llength $option] == 1} {
        lappend forms [lindex $option 0]
      }
    }
  }
  # A pin that must change nets may not leave or join a net with wires above the ECO's layers.
  set reuse {}
  foreach form $forms {
    lassign $form form_master pin_map
    dict for {gate item} $freed {
      lassign $item master target old
      if {$master ne $form_master || $target ne $output} {
        continue
      }
      set allowed 1
      foreach {pin net} [map_pins $pins $pin_map] {
        set current [[[eco_instance $gate] findITerm $pin] getNet]
        if {$current ne "NULL" && [buffer_root $current] eq [buffer_root $net]} {
          continue
        }
        if {$current ne "NULL" && [is_high_net $current] || [is_high_net $net]} {
          set allowed 0
        }
      }
      if {$allowed} {
        set reuse $gate
        break
      }
    }
    if {$reuse ne {}} {
      break
    }
  }
  if {$reuse ne {}} {
    set inst [eco_instance $reuse]
    foreach {pin net} [map_pins $pins $pin_map] {
      set current [[$inst findITerm $pin] getNet]
      if {$current eq "NULL" || [buffer_root $current] ne [buffer_root $net]} {
        connect_pin $inst $pin $net
      }
    }
    dict set new_nets [string range $output 4 end] [lindex [dict get $freed $reuse] 2]
    dict unset freed $reuse
    lappend reused_gates [list $name $reuse $master_name]
    continue
  }

  set centre [connection_centre $name [dict values $pins]]
  set found [nearest_spare $master_name $centre]
  if {[llength $found]} {
    use_spare $name {*}$found [list {*}$pins $output_pin [bind_new_net $output]]
    continue
  }
  if {![dict exists $builds $master_name]} {
    puts "Error: ECO: no free $master_name spare within $spare_reach um of [format {(%.1f, %.1f)} {*}$centre] for $name,\
      and no build of it from the spare kinds"
    exit 1
  }
  set built 0
  foreach option [dict get $builds $master_name] {
    set chosen {}
    foreach stage $option {
      set found [nearest_spare [lindex $stage 0] $centre]
      if {![llength $found]} {
        break
      }
      lappend chosen $found
    }
    if {[llength $chosen] < [llength $option]} {
      foreach found $chosen {
        dict unset taken [[lindex $found 0] getName]
      }
      continue
    }
    set previous {}
    set number 0
    foreach stage $option found $chosen {
      lassign $stage - pin_map stage_output chain_pins
      set stage_pins [map_pins $pins $pin_map]
      if {$previous ne {}} {
        foreach pin [expr {[llength $chain_pins] ? $chain_pins : "A"}] {
          lappend stage_pins $pin $previous
        }
      }
      incr number
      if {$number == [llength $option]} {
        set stage_net [bind_new_net $output]
      } else {
        set stage_net [odb::dbNet_create $block eco_1_3_net_[string range $output 4 end]_$number]
      }
      use_spare $name {*}$found [list {*}$stage_pins $stage_output $stage_net]
      set previous $stage_net
    }
    set built 1
    break
  }
  if {!$built} {
    puts "Error: ECO: no free spares to build $master_name within $spare_reach um of\
      [format {(%.1f, %.1f)} {*}$centre] for $name"
    exit 1
  }
}

foreach operation $operations {
  if {[lindex $operation 0] eq "reconnect"} {
    lassign $operation - name pin reference
    connect_pin [eco_instance $name] $pin [bound_net $reference]
  }
}
foreach item $reused_gates {
  puts "ECO: [lindex $item 0] ([lindex $item 2]) is the existing gate [lindex $item 1], rewired"
}
puts "ECO: [llength $used_spares] spare cells taken into use, [llength $reused_gates] existing gates rewired"

# Loadless gates and tie cells
# A gate that the edits left without loads stays in place with its inputs driven, and its output is cut, so no
# wire remains on a net without loads. A spare's tie cell whose inputs all moved has no inputs to keep it in the
# netlist, so it keeps its tie net, now without loads or wires.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm getIoType] eq "INPUT" && $type ne "POWER" && $type ne "GROUND"} {
      return 1
    }
  }
  return 0
}
set loadless {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_*_tie [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [llength [dict get $before $name]] < 2} {
      continue
    }
    $iterm disconnect
    lappend loadless [list [$inst getName] [$master getName] [[$iterm getMTerm] getName] $name]
  }
}
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr empty
  }
}
foreach item $loadless {
  puts "ECO: output cut, [lindex $item 0] ([lindex $item 1]) pin [lindex $item 2] from net [lindex $item 3]"
}
puts "ECO: [llength $loadless] outputs left without loads are cut, $empty empty nets removed"

# Cells
# No cell may be added, removed, moved, turned or resized.
set cell_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "Error: ECO: $name was added"
    incr cell_changes
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]} {
    puts "Error: ECO: $name changed from [dict get $start_cells $name]"
    incr cell_changes
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  puts "Error: ECO: [dict size $start_cells] cells at the start and [llength [$block getInsts]] now"
  incr cell_changes
}
if {$cell_changes} {
  exit 1
}

# Touched nets
set touched {}
set after [net_signatures]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  lappend touched $name
  if {[is_high_net [$block findNet $name]]} {
    puts "ECO: net $name has wires above $eco_top_layer and is drawn again, so those layers change"
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report [open $eco_dir/touched_nets.rpt w]
foreach name [lsort $touched] {
  puts $report $name
}
foreach name [lsort [dict keys $before]] {
  if {![dict exists $after $name]} {
    puts $report "$name (removed)"
  }
}
close $report
puts "ECO: [llength $touched] nets touched"

# Spares
set report [open $eco_dir/spares_used.rpt w]
puts $report [format "# %-22s %-40s %-16s %10s %10s %8s" "New cell" Spare Kind "x (um)" "y (um)" "Reach"]
foreach item $used_spares {
  puts $report [format "%-24s %-40s %-16s %10.2f %10.2f %8.1f" {*}$item]
}
close $report
set left {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_([a-z0-9]+)_\d+$} $name -> group kind] || [string match *_tie $name]} {
    continue
  }
  dict incr left "$group $kind" 0
  if {[spare_is_free $inst]} {
    dict incr left "$group $kind"
  }
}
set groups {}
set kinds {}
dict for {key count} $left {
  lassign $key group kind
  if {$group ni $groups} {
    lappend groups $group
  }
  if {$kind ni $kinds} {
    lappend kinds $kind
  }
}
set report [open $eco_dir/spares_left.rpt w]
set line [format "%-20s" "Spares left"]
foreach kind $kinds {
  append line [format " %5s" $kind]
}
puts $report "$line  total"
set total 0
foreach group $groups {
  set line [format "%-20s" $group]
  set group_total 0
  foreach kind $kinds {
    set count [dict get $left "$group $kind"]
    append line [format " %5d" $count]
    incr group_total $count
  }
  puts $report [format "%s  %5d" $line $group_total]
  incr total $group_total
}
puts $report "[llength $groups] groups, $total spares left of [expr {$total + [llength $used_spares]}]"
close $report

# The edited layout, whose touched nets have no wires
write_def $eco_dir/edited.def
