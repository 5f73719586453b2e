# Synthesis of shr at the slow corner: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The macros and the RTL's configuration defines of the design, which make takes from its description
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
if {[info exists ::env(MACROS)] && $::env(MACROS) ne ""} {
    set macros $::env(MACROS)
}
set define_options {}
if {[info exists ::env(DEFINES)]} {
    foreach define $::env(DEFINES) {
        lappend define_options -define $define
    }
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set_thread_count $threads

# Libraries, the standard cells first since they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $sram/lef/$macro.lef
}

# The kit's plain latch gate has no test pin, and the hold cell is no logic
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold}

# Rules that keep the netlist provable against the RTL
# Registers stay by name and keep the RTL's polarity, so that the gate-level and equivalence checks pair
# them. Without this, constant and equal registers are joined, which the RTL check can't follow.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n presetn}

# Hierarchy kept in place for the count by unit and for the layout's regions
set_keep_hierarchy -all -in_place

# Fine clock gates on load enables, with the test pin of the kit's gate
# CLOCK_GATE_MAX_BITS, where make gives it (release 2.0), lets one gate drive that many register bits
if {[info exists ::env(CLOCK_GATE_MAX_BITS)] && $::env(CLOCK_GATE_MAX_BITS) ne ""} {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits $::env(CLOCK_GATE_MAX_BITS)
} else {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4
}

# One tie cell per constant output, so that scan stitching can replace each alone
set_tie_cells -per_port

read_rtl -top shr -unit_per_file {*}$define_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates behind the scan reset bypass
# Every clear in the core passes the reset port through the scan_mode bypass. An enable behind a clear that
# is not timed to its clock keeps its multiplexer (SEQ-011 counts it as untimed), which left 95% of the flops
# ungated. Here alone, both resets and scan_mode are timed as static inputs of their domains, so the gates
# go in. The function is the same, and sign-off reads the constraints as written.
unset_path_exceptions -from [get_ports {core_rst_n presetn}]
unset_path_exceptions -hold -from [get_ports {core_rst_n presetn}]
unset_case_analysis [get_ports scan_mode]
set_input_delay 0.0 -clock clk_core [get_ports {core_rst_n scan_mode}]
set_input_delay 0.0 -clock pclk [get_ports presetn]

# The clock gates that the RTL places stay, even one whose enable turns out constant
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]

# Margin for layout
# A late derate 5% over the layout's leaves room for wires and repair that the estimate misses.
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $out/stages

write_netlist -flat -paths $out/mapped.v
write_register_record -flat $out/registers.tsv
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt

# Cells, flops and gated flops by unit
set gated {}
set record [open $out/registers.tsv]
foreach line [split [read $record] \n] {
    set fields [split $line \t]
    if {[lindex $fields 1] eq "kept" && [string match "behind the clock gate*" [lindex $fields 5]]} {
        dict set gated [lindex $fields 2] 1
    }
}
close $record
set units {}
foreach cell [get_cells *] {
    set name [string map {/ .} [get_full_name $cell]]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    set master [get_property $cell ref_name]
    if {$unit ni $units} {
        lappend units $unit
        foreach key {cells flops gated gates} { set count($unit,$key) 0 }
    }
    incr count($unit,cells)
    if {[string match sg13g2_*df* $master]} {
        incr count($unit,flops)
        if {[dict exists $gated $name]} { incr count($unit,gated) }
    }
    if {[string match sg13g2_slgcp* $master]} { incr count($unit,gates) }
}
set report [open $out/units.txt w]
puts $report [format "%-22s %8s %8s %8s %8s" unit cells flops gated gates]
foreach key {cells flops gated gates} { set total($key) 0 }
foreach unit [lsort $units] {
    puts $report [format "%-22s %8d %8d %8d %8d" $unit $count($unit,cells) $count($unit,flops) $count($unit,gated) $count($unit,gates)]
    foreach key {cells flops gated gates} { incr total($key) $count($unit,$key) }
}
puts $report [format "%-22s %8d %8d %8d %8d" total $total(cells) $total(flops) $total(gated) $total(gates)]
puts $report [format "gated flops %.1f%%" [expr {100.0 * $total(gated) / max(1, $total(flops))}]]
close $report
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types -violators > $out/electrical.txt
