# Deliberate test fault: every cell and net of the failing hold paths held, so that the repair can mend nothing

foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set_dont_touch [get_nets -of_objects $pin]
    if {![get_property $pin is_port]} {
      set_dont_touch [get_cells -of_objects $pin]
    }
  }
}
