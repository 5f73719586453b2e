# Layout settings of shr, by stage

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs
set design_name shr
set results_dir [env_or RESULTS_DIR build/layout]
set netlist [env_or NETLIST build/shr/synth/shr.v]
# The grade's functional constraints with the layout's additions, joined by make
set sdc_file [env_or SDC_FILE build/shr/constraints/shr_layout.sdc]
set grade [env_or GRADE 117]
# Releases 2.0 and 2.1, the grades' layouts of rtl/, take the power settings below; releases 1.1 to 1.3 keep theirs.
# Release 3.0 is release 2.0 in the compact outline, with the floorplan settings of its own. Release 4.0, the
# 150 MHz derivative, takes release 2.1's settings with ten macros.
set release [env_or RELEASE 1.1]
set threads [env_or NUM_CORES 4]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir [env_or SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set tech_lef [env_or TECH_LEF $platform_dir/lef/sg13g2_tech.lef]
set cell_lef [env_or SC_LEF $platform_dir/lef/sg13g2_stdcell.lef]
set macro_masters [env_or MACRO_MASTERS {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}]
set macro_lefs {}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set macro_lefs [env_or MACRO_LEFS $macro_lefs]
set slow_libs [env_or SLOW_LIB_FILES $slow_libs]
set rc_script $platform_dir/setRC.tcl

# Floorplan
set core_utilization [dict get {1.1 0.52 2.0 0.52 2.1 0.52 3.0 0.70 4.0 0.52} $release]
set core_aspect 1.5
# Clock tree, repair and hold buffers on top of the scanned netlist
set cell_allowance 0.18
# Die {width height} in um, frozen at RTL freeze from the placed and routed cell area (specification,
# section Outline), and release 3.0's from release 2.0's routed area (section Compact outline); empty would
# make the outline follow the netlist again. Release 4.0's comes from the routed area of its frozen RTL
# (section 150 MHz outline).
set die_sizes {
  1.1 {2012.64 1341.90}
  2.0 {2012.64 1341.90}
  2.1 {2012.64 1341.90}
  3.0 {1729.44 1152.90}
  4.0 {2092.32 1394.82}
}
set die_size [dict get $die_sizes $release]
set core_margin {7.68 7.56}
set site_name CoreSite
set macro_halo 20.0
set macro_channel 40.0
# Release 3.0's core is 189 um lower, so its lane regions give up 80 um each, and its template column stands a
# halo off the east edge for the wires that pass it (floorplan, section Compact plan)
set lane_height [dict get {1.1 300.0 2.0 300.0 2.1 300.0 3.0 220.0 4.0 300.0} $release]
set east_channel [dict get {1.1 0.0 2.0 0.0 2.1 0.0 3.0 20.0 4.0 0.0} $release]
set pin_pitch 2.0
set middle_min_height 120.0
set lane_pairs {
  upper {u_fit_lane0 u_fit_lane1}
  lower {u_fit_lane2 u_fit_lane3}
}

# Wrapper instance, orientation and edge of each macro
set macro_plan {
  u_ct_bank0  {R0 north}
  u_template0 {R0 north}
  u_ct_bank1  {MX south}
  u_template2 {MX south}
  u_template1 {MX east}
  u_template3 {R0 east}
  u_ped_table {R0 west}
}
# Release 4.0 places each macro of a pair by its own name. The banks' halves face each other across a channel
# that holds their read capture, and the pedestal table's halves stand side by side (floorplan, section
# 150 MHz plan).
set macro_pairs [expr {$release eq "4.0"}]
if {$macro_pairs} {
  set macro_plan {
    u_ct_bank0.u_macro_high  {R0 north}
    u_ct_bank0.u_macro_low   {MX west}
    u_template0              {R0 north}
    u_ct_bank1.u_macro_high  {MX south}
    u_ct_bank1.u_macro_low   {R0 west}
    u_template2              {MX south}
    u_template1              {MX east}
    u_template3              {R0 east}
    u_ped_table.u_macro_low  {R0 west}
    u_ped_table.u_macro_high {R0 inner}
  }
}
# Channel between the halves of a bank, and the height that its capture registers need between the halos
set pair_channel 80.0
set pair_cells 30.0

# Ports by edge, as glob patterns
set pin_plan {
  west  {s_axis_*}
  east  {m_axis_*}
  north {pclk presetn apb_*}
  south {clk_core core_rst_n scan_*}
}
# Fixed pin positions, from release 1.0's abstract (scripts/pin_plan.py). Releases 3.0 and 4.0 keep their
# order, layers and shared places and space each edge's pins anew in the gap of their own edge.
set pin_positions flow/pins.tcl
set pin_respace [dict get {1.1 0 2.0 0 2.1 0 3.0 1 4.0 1} $release]
set pin_source_die [dict get $die_sizes 1.1]
set pin_track_x 0.48
set pin_track_y 0.42
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}

# Tracks on the cells' pin grid, not the platform's
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Routing
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set chip_layers {TopMetal2}

# Power grid
set supply_power VDD
set supply_ground VSS
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 18.9
set macro_strap_width 1.6
set macro_strap_pitch 16.0
set macro_strap_offset 3.7

# Scan
set scan_enable scan_en
set scan_chains {
  clk_core {0 1 2 3 4 5 6}
  pclk     {7}
}

# Macro clocks
# Lead of each macro clock over the registers' mean at the slow corner, in ns, by grade and wrapper. The
# read access binds the banks and the pedestal table at 7.40 ns, while every write keeps over 2 ns.
set macro_clock_lead {
  117 {u_ct_bank0 0.8 u_ct_bank1 0.8 u_ped_table 0.7 u_template0 0.5 u_template1 0.5 u_template2 0.5 u_template3 0.5}
  135 {u_ct_bank0 0.8 u_ct_bank1 0.8 u_ped_table 0.7 u_template0 0.5 u_template1 0.5 u_template2 0.5 u_template3 0.5}
  150 {u_ct_bank0 0.5 u_ct_bank1 0.5 u_ped_table 0.5 u_template0 0.5 u_template1 0.5 u_template2 0.5 u_template3 0.5}
}
# Leads are held within macro_tolerance at the slow corner. Taps are chosen macro_tap_early ahead of the aim,
# since a tap's estimate came out up to 0.07 ns late once the branch was legalised.
set macro_tolerance 0.1
set macro_tap_early 0.05
# Release 3.0 trims the leads again on the global routes, to within half the tolerance, because the tree
# stage's estimate put u_template3's lead 0.067 ns under what sign-off's parasitics gave (run c2), while the
# global routes' estimate came within 0.05 ns of sign-off's for every macro
set macro_trim_on_routes [dict get {1.1 0 2.0 0 2.1 0 3.0 1 4.0 1} $release]
set macro_route_band 0.05

# Clock tree
# Buffers of the tree below its root. Release 2.0 builds it of the two smallest: a buf_8 or buf_16 toggles
# several times the internal energy of a buf_4, and the insertion delay at the slow corner stays about 0.35 ns
# under its 2.7 ns.
set tree_buffers [env_or TREE_BUFFERS [dict get {
  1.1 {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  2.0 {sg13g2_buf_2 sg13g2_buf_4}
  2.1 {sg13g2_buf_2 sg13g2_buf_4}
  3.0 {sg13g2_buf_2 sg13g2_buf_4}
  4.0 {sg13g2_buf_2 sg13g2_buf_4}
} $release]]
# Cell of the buffers that feed the unit gates, where the tree's own are smaller (empty keeps the tree's)
set unit_gate_feed [env_or UNIT_GATE_FEED [dict get {1.1 {} 2.0 {} 2.1 sg13g2_buf_8 3.0 {} 4.0 sg13g2_buf_8} $release]]
# Release 2.0 moves each fine gate to the middle of its registers ahead of the tree
set fine_gate_to_registers [env_or FINE_GATE_TO_REGISTERS [dict get {1.1 0 2.0 1 2.1 1 3.0 1 4.0 1} $release]]
# A fine gate drives its registers itself where they are this many or fewer (0 keeps the tree builder's buffer)
set fine_gate_direct_sinks [env_or FINE_GATE_DIRECT_SINKS [dict get {1.1 0 2.0 8 2.1 8 3.0 8 4.0 8} $release]]
# Slew aim at the slow corner of those registers' clock pins, the tree builder's own (CTS_ARGS), and the
# buffers that may drive them, smallest first
set fine_gate_slew [env_or FINE_GATE_SLEW [dict get {1.1 0.15 2.0 0.2 2.1 0.2 3.0 0.2 4.0 0.2} $release]]
set fine_gate_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Timing repair after the tree and on global routes
# Setup repair works only on ends under its margin. With 0.05 ns it found none on the run6 netlist, whose every
# path had 0.3 ns in hand by the flow's estimate, and took back each trial move. The margin keeps it at work
# on the paths that sign-off, after routing, finds within a few tenths of the period.
set setup_margin [env_or SETUP_SLACK_MARGIN [dict get {117 0.6 135 0.6 150 0.6} $grade]]
set hold_margin [env_or HOLD_SLACK_MARGIN 0.1]

# Spare cells, placed ahead of global routing (release 2.0)
set spares_in_layout [dict get {1.1 0 2.0 1 2.1 1 3.0 1 4.0 1} $release]

# Placement
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set place_density [env_or PLACE_DENSITY [dict get {1.1 0.60 2.0 0.90 2.1 0.90 3.0 0.90 4.0 0.90} $release]]
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Scan stitching
set scan_out_gate sg13g2_and2_1
set scan_port_buffer sg13g2_buf_2
set scan_band_height 40.0

# Scan enable
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_inverters {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set scan_enable_fanout 8
# Longest wire between two repeaters, in um, and their cell
set scan_enable_segment 450.0
set scan_enable_repeater sg13g2_inv_16
# Largest load of a level's cell, as a multiple of its own input capacitance, outside the crossing branch
set scan_enable_effort 6.0
# Clocks whose scan enable pins are timed under the crossing bound
set scan_enable_crossing_clocks {pclk}
# Effort of that branch's cells: 0 takes the largest at every level, which releases 1.1 and 2.0 keep. Release
# 2.1 sizes the branch like the others, because a largest inverter at the level above the pins loads the next
# level up with its input for little drive gained.
set scan_enable_crossing_effort [env_or SCAN_ENABLE_CROSSING_EFFORT [dict get {1.1 0 2.0 0 2.1 4 3.0 0 4.0 4} $release]]
# The platform's estimate for signal wires, in pF per um
set scan_enable_wire_capacitance 1.73e-4
set scan_enable_fixed 1

# Pictures
set picture_width 1600
set picture_hidden {Layers/Metal1 Layers/Metal5 Layers/TopMetal1 Misc/Instances/Pins}
