# Design, libraries and parasitics of shr for the checks, named by the environment

proc check_fail {message} {
  puts "FAIL  $::check: $message"
  exit 1
}

proc required_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    check_fail "$name is not set"
  }
  return $::env($name)
}

proc readable_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    check_fail "no readable file $path"
  }
  return $path
}

# DESIGN_FILE is a database (.odb), a DEF with the LEFs of TECH_LEF, SC_LEF and MACRO_LEFS, or a Verilog
# netlist. LIB_FILES names the Liberty files, the slow corner's by default.
proc load_design {} {
  if {[info exists ::env(LIB_FILES)] && $::env(LIB_FILES) ne ""} {
    set libraries $::env(LIB_FILES)
  } else {
    set libraries [required_env SLOW_LIB_FILES]
  }
  foreach library $libraries {
    read_liberty [readable_file $library]
  }

  set design [readable_file [required_env DESIGN_FILE]]
  switch -glob -- $design {
    *.odb {
      read_db $design
    }
    *.def {
      read_lef [readable_file [required_env TECH_LEF]]
      read_lef [readable_file [required_env SC_LEF]]
      foreach lef [required_env MACRO_LEFS] {
        read_lef [readable_file $lef]
      }
      read_def $design
    }
    *.v {
      read_verilog $design
      link_design shr
    }
    default {
      check_fail "DESIGN_FILE $design is no .odb, .def or .v"
    }
  }
  if {[llength [get_cells *]] == 0} {
    check_fail "$design holds no cells"
  }
  return $design
}

# Propagated clocks from the functional constraints, and wires from SPEF_FILE or from placement
proc load_timing {} {
  set ::clock_tree_built 1
  read_sdc [readable_file [required_env SDC_FILE]]
  if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef [readable_file $::env(SPEF_FILE)]
    return "parasitics from $::env(SPEF_FILE)"
  }
  source [readable_file [required_env PLATFORM_DIR]/setRC.tcl]
  estimate_parasitics -placement
  return "parasitics estimated from placement"
}
