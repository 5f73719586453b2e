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
set save [list save_image -width $picture_width {*}$options $::env(IMAGE)]
if {$highlight eq ""} {
  {*}$save
} else {
  set commands [list [list select -type Inst -name $highlight -highlight 0] gui::clear_selections $save]
  gui::show [join $commands \n] false
}
