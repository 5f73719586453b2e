# Parasitics of one corner for the hand-off views, from the layout's DEF

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def [env_or VIEWS_DEF $results_dir/final.def]

# Extraction
# The kit's rules hold one nominal model. Each corner scales the capacitance as sign-off does, 12% up at the
# slow corner and 12% down at the fast one, and keeps the resistance.
set corner [env_or VIEW_CORNER slow_1p08V_125C]
set scale [dict get {slow 1.12 fast 0.88} [lindex [split $corner _] 0]]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor $scale -gndc_factor $scale

set views_dir [env_or VIEWS_DIR $results_dir/views]
file mkdir $views_dir
set spef_file $views_dir/${design_name}_$corner.spef
write_spef $spef_file

# The date line is blanked, so that a rebuild gives the same bytes
set file [open $spef_file]
set text [read $file]
close $file
regsub {\n\*DATE "[^"\n]*"} $text "\n*DATE \"\"" text
set file [open $spef_file w]
puts -nonewline $file $text
close $file
puts "views: parasitics of $corner, capacitance scaled by $scale, in $spef_file"
