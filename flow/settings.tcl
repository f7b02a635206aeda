# Layout settings for mirandela_pre, by stage

# Kit
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set vt_suffixes {L R SL}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}
set flop_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Cells kept out of every repair. SLVT is left to the clock controllers and the clock tree.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Floorplan
set target_utilization 0.48
set die_aspect 1.6
set core_margin 2.16
set macro_halo 2.0
set tap_distance 20

# South band that carries the NoC link
set link_band_height 30.0
set link_stage_width 20.0
set test_pin_span 40.0

# Macro channels
set ingress_channel_width 20.0
set way_channel_width 15.0
set bank_channel_width 15.0
set egress_channel_width 15.0

# Power grid
set rail_width 0.018
set core_strap_width 0.12
set core_strap_pitch 10.8
set m6_strap_width 0.288
set m6_strap_pitch 10.8
set m7_strap_width 0.544
set m7_strap_pitch 21.6
set mesh_strap_width 1.6
set mesh_strap_pitch 21.6
set macro_strap_width 0.12
set macro_strap_pitch 2.0
set cut_pitch_m6_m7 0.08
set cut_pitch_m8_m9 0.114

# Scan
set scan_chain_count 16
set scan_balance_limit 0.10
set scan_band_height 5.4

# Placement
set placement_density 0.60
