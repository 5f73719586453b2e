# Utilization: standard cells and macros over the core area, fill left out

set check utilization
source [file join [file dirname [info script]] design_load.tcl]

set target [expr {[info exists ::env(UTILIZATION_TARGET_PCT)] ? $::env(UTILIZATION_TARGET_PCT) : 52.0}]
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE_PCT)] ? $::env(UTILIZATION_TOLERANCE_PCT) : 2.0}]
set design [load_design]

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getRows]] == 0} {
  check_fail "$design has no rows, so no core area"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$unplaced > 0} {
  check_fail "$unplaced instances of $design are not placed"
}
if {$cells == 0 || $macros == 0} {
  check_fail "$cells standard cells and $macros macros in $design"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "  %d standard cells %.0f um2, %d macros %.0f um2, core %.2f x %.2f um (%.0f um2)" \
  $cells $cell_area $macros $macro_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "FIGURE utilization_pct %.1f" $utilization]
if {abs($utilization - $target) > $tolerance} {
  check_fail [format "%.1f%% in %s, %.0f%% +- %.1f wanted" $utilization $design $target $tolerance]
}
puts [format "PASS  $check: %.1f%% in %s, %.0f%% +- %.1f wanted" $utilization $design $target $tolerance]
