# Layout settings for mirandela_pre, by stage

# Kit
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set vt_suffixes {L R SL}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}
set macro_clock_pins {clk wclk rclk}
set corner_tags {slow SS typical TT fast FF}
set library_dates {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set flop_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Cells kept out of every repair. SLVT is left to the clock controllers and the clock tree.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# Routing
set signal_layers M2-M7
set clock_layers M5-M7
set top_signal_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Floorplan
set target_utilization 0.48
set die_aspect 1.6

# Outline frozen at RTL freeze, from 48% utilization of the frozen netlist
# (run 005). The floorplan keeps it and reports the utilization it gives.
set frozen_die {227.232 142.020}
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
# Pitches are per net. M5 and M6 at 5.4 um keep the rails beside the banks and the
# M6 runs out of the register files short, and the mesh at 5.4 um halves the M7 runs.
# Global route still leaves M5 and M6 under 40% used.
set rail_width 0.018
set core_strap_width 0.12
set core_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set mesh_strap_width 1.6
set mesh_strap_pitch 5.4
set macro_strap_width 0.12
set macro_strap_pitch 2.0
set cut_pitch_m6_m7 0.08
set cut_pitch_m8_m9 0.114

# Scan
set scan_chain_count 16
set scan_balance_limit 0.10
set scan_band_height 5.4

# Spare cells
# Groups on a grid over the standard-cell area, finer in the bank channel over the
# configuration unit and wider in the link band. The grid is built to a reach of 14 um
# so that the judged 16 um holds after the cells of a group are set on their rows.
set spare_pitch 14.0
set spare_config_pitch 10.0
set spare_band_pitch 28.0
set spare_reach 16.0
set spare_grid_reach 14.0
set spare_cells {
  inv0 INVx1_ASAP7_75t_L inv1 INVx1_ASAP7_75t_L nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_flop SDFHx1_ASAP7_75t_L

# Placement
set placement_density 0.60

# Clock tree
# SLVT buffers only, all of them barred elsewhere. Times are in ps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx8_ASAP7_75t_SL
set clock_port_buffer BUFx4_ASAP7_75t_SL
set clock_max_skew 50
set clock_max_slew 50
# Sizes of the clock gates that synthesis makes from register enables, smallest first
set clock_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

# Timing repair after the tree
set setup_margin 10
set hold_margin 10

# Routing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set routing_adjustment 0.25
set route_iterations 64

# ECO on the routed database
set eco_hold_margin 5
