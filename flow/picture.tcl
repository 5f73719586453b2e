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
save_image -width $picture_width {*}$options $::env(IMAGE)
