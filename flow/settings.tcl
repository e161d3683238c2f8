# design
set design lrc_updater
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set layout_dir build/g1125/layout
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set backend_dir build/g1125/backend
if {[info exists ::env(BACKEND_DIR)]} {
  set backend_dir $::env(BACKEND_DIR)
}
set netlist build/g1125/synth/lrc_updater.v
if {[info exists ::env(LAYOUT_NETLIST)]} {
  set netlist $::env(LAYOUT_NETLIST)
}
set sdc_file constraints/lrc_updater.sdc
if {[info exists ::env(LAYOUT_SDC)]} {
  set sdc_file $::env(LAYOUT_SDC)
}
set thread_count 6

# libraries
set vt_tags {L SL R}
set vt_names {LVT SLVT RVT}
set macro_masters {fakeregfile_128x64 fakeram_256x128 fakeram7_64x28}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
set slow_libs {}
foreach vt $vt_names {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
  }
}
set rc_file $platform_dir/setRC.tcl
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# floorplan
set site asap7sc7p5t
set core_margin 1.08
set core_width 155.466
set core_height 98.28
set macro_grid_x 0.054
set macro_grid_y 2.16
set macro_halo 1.0
set channel_width 8.0
# the two macros of a pair keep the M1 to M3 spacing between their obstructions
set pair_spacing 0.018
set lane_band_fraction 0.70
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# macro instances by name
set accumulator_pattern {u_accumulator/*}
set profile_pattern {*/u_profile_store/*}
set dirty_pattern {*/u_dirty_state/*}

# lane band contents by instance name
set lane_band_patterns {gen_lane* gen_engine* u_local/*}
set lane_band_target 46.0
set lane_band_tolerance 2.0

# pins
set south_pin_layer M5
set west_pin_layer M4
set pin_depth 0.24
set pin_width 0.024
# a lane's pins stand at least this many tracks apart
set lane_pin_tracks 3

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# power grid
set rail_width 0.018
set m5_strap {0.12 0.072 2.7 0.3}
set m6_strap {0.288 0.096 2.7 0.513}
set mesh_width 1.85
set mesh_pitch 5.714
set m7_width 0.288
set macro_m5_strap {0.216 0.072 1.35 0.3}
set macro_m6_strap {0.544 0.4 1.888 0.4}
set macro_m7_strap {0.544 0.4 1.888 0.4}
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch {0.114 0.114}
set bump_pitch 40.0
set vdd_bump_origin {10.0 12.0}
set bump_size 2.0
set grid_resistance {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
set macro_power {fakeregfile_128x64 0.0087 fakeram_256x128 0.0072 fakeram7_64x28 0.0037}
set ir_limit_pct 2.0

# placement
set place_density 0.62
set setup_margin 0.0

# spares at revision 1's pitch and share, placed before the clock tree, which starts from
# their database
set spare_pitch 20.0
set spare_control_share 0.5
set placed_db 4_3_spares

# setup slack that the layout keeps at SS for a later ECO, in ps by grade; the repairs after
# the tree aim a little above it, since the flow's extraction reads close to sign-off's
set setup_kept [expr {[info exists ::env(GRADE)] && $::env(GRADE) eq "g1250" ? 18 : 25}]

# the faster grade's repairs pull output buffers inland unless they are kept at their pins
set output_buffers_at_pins [expr {[info exists ::env(GRADE)] && $::env(GRADE) eq "g1250"}]
set reset_gated_outputs {dsc_ready ing_tready egr_tvalid cfg_ack}
set reset_output_buffer BUFx6f_ASAP7_75t_SL

# clock tree: the faster grade keeps its core clock leaf buffers in rows of 16 um or more
set clock_buffers_in_full_rows [expr {[info exists ::env(GRADE)] && $::env(GRADE) eq "g1250"}]
set short_row_um 16.0

# scan
set scan_master SDFHx1
set scan_chain_count 16
set scan_cfg_chain 15
set core_clock_port core_clk
set cfg_clock_port cfg_clk
set reset_sync_patterns {*reset_sync/stage_one* *reset_sync/stage_two*}
set sync_first_patterns {*_sync/meta*}

# the compact derivative of g1125 overrides the floorplan, grid, placement and spare settings
if {[info exists ::env(LAYOUT_VARIANT)] && $::env(LAYOUT_VARIANT) eq "compact"} {
  source flow/settings_compact.tcl
}
