# Port groups of two views_compare tables side by side, for tclsh
#   tclsh flow/views_table.tcl REFERENCE.tsv OTHER.tsv times|slacks LIMIT_NS
# Fails where a port's figure differs by more than LIMIT_NS, or is found on one side only.

lassign $argv reference_file other_file kind limit
set columns [dict get {
  times {setup max hold max latest max earliest min}
  slacks {setup_slack min hold_slack min}
} $kind]

proc read_table {path} {
  if {![file isfile $path]} {
    puts "FAIL  views_table: no table $path"
    exit 1
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set header [split [lindex $lines 0] \t]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    foreach name $header value $fields {
      dict set rows [lindex $fields 0] $name $value
    }
  }
  return $rows
}

proc port_group {port} {
  foreach prefix {s_axis_ m_axis_ apb_ scan_} {
    if {[string match $prefix* $port]} {
      return $prefix
    }
  }
  if {$port in {core_rst_n presetn}} {
    return resets
  }
  return $port
}

set reference [read_table $reference_file]
set other [read_table $other_file]
set failed 0
foreach port [dict keys $reference] {
  if {![dict exists $other $port]} {
    puts "missing: $port is in $reference_file only"
    set failed 1
  }
}

# Worst of each group on both sides, and the largest difference of one port
set groups {}
dict for {port fields} $other {
  if {![dict exists $reference $port]} {
    puts "missing: $port is in $other_file only"
    set failed 1
    continue
  }
  foreach {column pick} $columns {
    set first [dict get $reference $port $column]
    set second [dict get $other $port $column]
    if {$first eq "-" && $second eq "-"} {
      continue
    }
    set key [list [port_group $port] [dict get $fields direction] $column]
    if {$first eq "-" || $second eq "-"} {
      puts "missing: $column of $port is '$first' against '$second'"
      set failed 1
      continue
    }
    set difference [expr {$second - $first}]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $first $second $difference $port]
      continue
    }
    lassign [dict get $groups $key] worst_first worst_second largest at
    set worst_first [expr "$pick\($worst_first, $first\)"]
    set worst_second [expr "$pick\($worst_second, $second\)"]
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set at $port
    }
    dict set groups $key [list $worst_first $worst_second $largest $at]
  }
}

if {![dict size $groups]} {
  puts "FAIL  views_table: no figure of $reference_file to compare"
  exit 1
}
puts [format "%-8s %-7s %-11s %9s %9s %9s  %s" group ports figure reference other "diff ps" "at port"]
foreach key [lsort [dict keys $groups]] {
  lassign $key group direction column
  lassign [dict get $groups $key] first second largest at
  set mark [expr {abs($largest) > $limit + 1e-9 ? "  over" : ""}]
  if {$mark ne ""} {
    set failed 1
  }
  puts [format "%-8s %-7s %-11s %9.3f %9.3f %+9.1f  %s%s" $group $direction $column $first $second \
    [expr {$largest * 1000}] $at $mark]
}
if {$failed} {
  puts "FAIL  views_table: $other_file differs from $reference_file by more than $limit ns"
  exit 1
}
puts "PASS  views_table: $other_file is within $limit ns of $reference_file"
