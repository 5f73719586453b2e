# Picture of a layout from its DEF, for openroad with QT_QPA_PLATFORM=offscreen

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# The supply straps and rails would hide the cells
set options {}
foreach control $picture_hidden {
  lappend options -display_option [list $control false]
}

# Cells named by the glob in HIGHLIGHT (spare_* for the spare cells) are drawn highlighted, over no signal
# wires. Selection works only in a GUI session, so the picture is then drawn in one that is never shown.
set highlight [env_or HIGHLIGHT {}]
if {$highlight ne ""} {
  foreach control {Layers/Metal2 Layers/Metal3 Layers/Metal4} {
    lappend options -display_option [list $control false]
  }
}
# A metal-only ECO names its used spares and its touched nets in files (HIGHLIGHT_USED, HIGHLIGHT_NETS), drawn
# in colours of their own; a used spare is the word of its line that starts with spare_. With ZOOM set, the picture shows only the area around those nets, ZOOM um wide
# on each side.
set selections {}
if {$highlight ne ""} {
  lappend selections [list select -type Inst -name $highlight -highlight 0]
}
foreach {variable type group} {HIGHLIGHT_USED Inst 1 HIGHLIGHT_NETS Net 2} {
  set file [env_or $variable {}]
  if {$file eq ""} {
    continue
  }
  set stream [open $file]
  foreach line [split [string trim [read $stream]] \n] {
    if {[string match #* [string trim $line]]} {
      continue
    }
    set name [expr {$type eq "Inst" ? [lsearch -inline -glob $line spare_*] : [lindex $line 0]}]
    if {$name ne ""} {
      lappend selections [list select -type $type -name $name -highlight $group]
    }
  }
  close $stream
}

set area {}
set zoom [env_or ZOOM {}]
if {$zoom ne "" && [env_or HIGHLIGHT_NETS {}] ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  set stream [open $::env(HIGHLIGHT_NETS)]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet [lindex [string trim $name] 0]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
      lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }
  }
  close $stream
  if {![llength $xs]} {
    puts "Error: no net of $::env(HIGHLIGHT_NETS) is in the layout"
    exit 1
  }
  set area [list -area [list [expr {[tcl::mathfunc::min {*}$xs] - $zoom}] [expr {[tcl::mathfunc::min {*}$ys] - $zoom}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $zoom}] [expr {[tcl::mathfunc::max {*}$ys] + $zoom}]]]
}

set save [list save_image -width $picture_width {*}$area {*}$options $::env(IMAGE)]
if {![llength $selections]} {
  {*}$save
} else {
  gui::show [join [list {*}$selections gui::clear_selections $save] \n] false
}
