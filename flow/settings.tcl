# Layout settings

# Design and kit
set design_top organza_icr
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib_slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set corner_slow slow_1p08V_125C
set macro_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set site_name CoreSite
set thread_count 4

# Take each macro's views from the platform where it has them, as sign-off does
proc macro_view {master suffix} {
  global platform_dir sram_dir
  set folder [expr {$suffix eq ".lef" ? "lef" : "lib"}]
  foreach dir [list $platform_dir $sram_dir] {
    set path $dir/$folder/$master$suffix
    if {[file exists $path]} {
      return $path
    }
  }
  error "no view $master$suffix in $platform_dir or $sram_dir"
}

# Floorplan: outline
set target_utilization 0.56
set die_aspect 1.5
# The fixed outline of the frozen RTL: sized by the floorplan stage from the
# target utilization and aspect on the synthesized netlist of the freeze
# (750,046 um2 of cells and 1,427,108 um2 of macros, 56.06% of the core).
# The floorplan uses it as it stands and reports the utilization it gives.
set fixed_die {2469.12 1644.30}
# The margins keep the core origin on the cells' grid: 0.48 um sites, 3.78 um
# rows and 0.42 um horizontal tracks
set core_margin_x 20.16
set core_margin_y 22.68
set track_pitch_x 0.48
set track_pitch_y 0.42

# Floorplan: macro groups, matched by master and by the wrapper's instance path.
# A macro joins the first group that matches it, and each group must match
# exactly its count. Members are numbered in dictionary order of their names,
# and a group of one keeps the group's name.
set macro_groups {
  F {RM_IHPSG13_1P_256x64_c2_bm_bist u_frame_store.* 6}
  X {RM_IHPSG13_1P_256x64_c2_bm_bist u_extrinsic.* 1}
  W0 {RM_IHPSG13_1P_64x64_c2_bm_bist u_lane0.* 1}
  W1 {RM_IHPSG13_1P_64x64_c2_bm_bist u_lane1.* 1}
  A {RM_IHPSG13_2P_256x32_c2_bm_bist u_app.* 4}
  C {RM_IHPSG13_2P_256x32_c2_bm_bist u_decoder.* 3}
}

# Floorplan: columns, north to south. Every macro has its pins on its south
# edge in R0, so MX turns them north. "channel" is a pin channel between two
# macros, "back" two pinless edges.
set west_strip 60.0
set east_strip 80.0
set west_column {
  W0 R0 channel F0 MX back F1 R0 channel F2 MX back F3 R0 channel F4 MX back
  F5 R0 channel X MX channel W1 MX
}
set east_column {
  A0 R0 channel A1 MX back A2 R0 channel A3 MX back C0 R0 channel C1 MX
  channel C2 MX
}
set macro_halo 10.0
set channel_min 60.0
set mouth_depth 50.0

# Floorplan: channel weights, by the macros above and below (1 if not listed).
# Each channel gets its minimum plus its weight's share of the column's spare
# height; set them from the congestion map.
set channel_weights {F1/F2 2 F3/F4 2 A2/A3 2}

# Floorplan: pins
# Pin places of the final layout, release 1.1's (flow/pin_table.py); the
# side lists below place the pins of the first floorplan
set pin_places_file flow/pin_places.csv
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set west_pins {s_axis_* sample_clk sample_rst_n}
set east_pins {m_axis_*}
set south_centre_pins {core_clk core_rst_n}
set south_pins {test_mode scan_en scan_in* scan_out* test_clk*}
set south_centre_span 40.0

# Scan: each flop and its scan twin
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en

# Spare cells: one cluster near each point of a square grid over the rows,
# within half a pitch of it. A cluster's rows are listed bottom up as cell
# and count; its flop joins the scan group that most of the nearest flops
# belong to.
set spare_pitch 200.0
set spare_rows {
  {sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1}
  {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_a21oi_1 1 sg13g2_tiehi 1 sg13g2_tielo 1}
}
set spare_group_vote 16

# Power grid
set supply_nets {VDD VSS}
set rail_width 0.44
set top_strap_width 3.0
set top_strap_pitch 60.48
set tap_strap_width 20.0
set tap_strap_spacing 20.0
set taps_per_edge 5
set tap_inset 10.0
set metal5_strap_width 2.0
set metal5_strap_pitch 60.48
set macro_strap_width 2.0
set macro_strap_pitch 15.12
set stack_cut_columns 4

# Routing
set signal_layers {Metal2 Metal5}
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}

# Placement
set place_density 0.68

# Placement: the read registers of each macro, by bus name and bits. They are
# kept in the channel in front of the macro's pins, within this depth of the
# halo, so that they stay beside the pins that drive them.
set read_register_depth 15.0
set read_registers {
  W0 {u_lane0.window_read 0 63}
  F0 {u_frame_store.gen_macro[0].read_value 0 63}
  F1 {u_frame_store.gen_macro[1].read_value 0 63}
  F2 {u_frame_store.gen_macro[2].read_value 0 63}
  F3 {u_frame_store.gen_macro[3].read_value 0 63}
  F4 {u_frame_store.gen_macro[4].read_value 0 63}
  F5 {u_frame_store.gen_macro[5].read_value 0 63}
  X {u_extrinsic.read_register 0 63}
  W1 {u_lane1.window_read 0 63}
  A0 {u_app.read_data 0 31}
  A1 {u_app.read_data 32 63}
  A2 {u_app.read_data 64 95}
  A3 {u_app.read_data 96 127}
  C0 {u_decoder.message_old 0 31}
  C1 {u_decoder.message_old 32 63}
  C2 {u_decoder.message_old 64 95}
}

# Timing repair at placement
set setup_repair_margin 0.0

# Setup slack that useful skew leaves on the routed database, at the late
# register and on its paths onward
set skew_margin 0.05

# Timing at placement
set constraints_func [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "flow/constraints/func.sdc"}]
set ocv_late 1.05
set ocv_early 0.95
set setup_uncertainty 0.21
set report_path_count 10

# Extraction: each corner's capacitance, 12% over and under the rules', as
# sign-off takes it
set corner_capacitance {slow 1.12 fast 0.88}
