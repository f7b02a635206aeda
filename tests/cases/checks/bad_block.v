// Faulty stand-in for mirandela_pre with the test ports only, for the own checks' bad cases
module mirandela_pre (clk_core, clk_sw, clk_shift, rst_core_n, rst_sw_n, test_mode, test_capture_core,
    test_capture_sw, scan_en, scan_in, scan_out);
  input clk_core;
  input clk_sw;
  input clk_shift;
  input rst_core_n;
  input rst_sw_n;
  input test_mode;
  input test_capture_core;
  input test_capture_sw;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire low;
  wire high;
  wire shift_request;
  wire test_mode_n;
  wire core_select;
  wire core_select_n;
  wire core_gated;
  wire core_root;
  wire core_clock;
  wire sw_select;
  wire sw_select_n;
  wire sw_enable;
  wire sw_gated;
  wire sw_root;
  wire sw_late;
  wire chain0_q0;
  wire chain0_q1;
  wire chain0_q2;
  wire chain1_q0;
  wire chain1_q0_n;
  wire sw_spare_q;
  wire detour_0;
  wire detour_1;
  wire detour_2;
  wire detour_3;
  wire detour_4;
  wire detour_5;
  wire detour_6;
  wire detour_7;
  wire detour_8;
  wire detour_9;
  wire detour_10;
  wire detour_11;
  wire detour_12;
  wire detour_13;
  wire detour_14;
  wire detour_15;
  wire detour_16;
  wire detour_17;
  wire detour_18;
  wire detour_19;
  wire detour_20;
  wire detour_21;
  wire detour_22;
  wire detour_23;
  wire detour_24;
  wire detour_25;
  wire detour_26;
  wire detour_27;
  wire detour_28;
  wire detour_29;
  wire sw_delay_0;
  wire sw_delay_1;
  wire sw_delay_2;
  wire sw_delay_3;
  wire sw_delay_4;
  wire sw_delay_5;
  wire sw_delay_6;
  wire sw_delay_7;
  wire sw_delay_8;
  wire chain0_q3;
  wire gated_clock_0;
  wire late_delay_0;
  wire late_delay_1;
  wire late_delay_2;
  wire late_enable;
  wire gated_clock_1;
  wire late_q;
  wire and_clock;
  wire and_q;
  wire macro_write_clock;
  wire macro_read_clock;
  wire bypass_q;

  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  TIEHIx1_ASAP7_75t_L tie_high (.H(high));
  AND2x2_ASAP7_75t_SL shift_and (.A(test_mode), .B(scan_en), .Y(shift_request));

  // Core controller: the gate is tied open, so capture passes every clk_core pulse
  DLLx1_ASAP7_75t_SL \u_occ_core/u_select_latch/u_cell  (.CLK(clk_shift), .D(shift_request), .Q(core_select));
  INVx1_ASAP7_75t_SL \u_occ_core/u_mux/u_select_inv  (.A(core_select), .Y(core_select_n));
  ICGx2_ASAP7_75t_SL \u_occ_core/u_gate/u_cell  (.CLK(clk_core), .ENA(high), .SE(low), .GCLK(core_gated));
  AO22x1_ASAP7_75t_SL \u_occ_core/u_mux/u_cell  (.A1(clk_shift), .A2(core_select), .B1(core_gated), .B2(core_select_n), .Y(core_root));

  // Test mode sends the core clock through 30 buffers, so capture and shift are late
  INVx1_ASAP7_75t_SL \u_occ_core/u_detour_inv  (.A(test_mode), .Y(test_mode_n));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_0  (.A(core_root), .Y(detour_0));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_1  (.A(detour_0), .Y(detour_1));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_2  (.A(detour_1), .Y(detour_2));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_3  (.A(detour_2), .Y(detour_3));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_4  (.A(detour_3), .Y(detour_4));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_5  (.A(detour_4), .Y(detour_5));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_6  (.A(detour_5), .Y(detour_6));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_7  (.A(detour_6), .Y(detour_7));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_8  (.A(detour_7), .Y(detour_8));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_9  (.A(detour_8), .Y(detour_9));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_10  (.A(detour_9), .Y(detour_10));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_11  (.A(detour_10), .Y(detour_11));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_12  (.A(detour_11), .Y(detour_12));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_13  (.A(detour_12), .Y(detour_13));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_14  (.A(detour_13), .Y(detour_14));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_15  (.A(detour_14), .Y(detour_15));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_16  (.A(detour_15), .Y(detour_16));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_17  (.A(detour_16), .Y(detour_17));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_18  (.A(detour_17), .Y(detour_18));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_19  (.A(detour_18), .Y(detour_19));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_20  (.A(detour_19), .Y(detour_20));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_21  (.A(detour_20), .Y(detour_21));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_22  (.A(detour_21), .Y(detour_22));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_23  (.A(detour_22), .Y(detour_23));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_24  (.A(detour_23), .Y(detour_24));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_25  (.A(detour_24), .Y(detour_25));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_26  (.A(detour_25), .Y(detour_26));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_27  (.A(detour_26), .Y(detour_27));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_28  (.A(detour_27), .Y(detour_28));
  BUFx2_ASAP7_75t_R \u_occ_core/u_detour_29  (.A(detour_28), .Y(detour_29));
  AO22x1_ASAP7_75t_SL \u_occ_core/u_detour_mux  (.A1(detour_29), .A2(test_mode), .B1(core_root), .B2(test_mode_n), .Y(core_clock));

  // Switch controller: the gate closes in test mode and never opens
  DLLx1_ASAP7_75t_SL \u_occ_sw/u_select_latch/u_cell  (.CLK(clk_shift), .D(shift_request), .Q(sw_select));
  INVx1_ASAP7_75t_SL \u_occ_sw/u_mux/u_select_inv  (.A(sw_select), .Y(sw_select_n));
  INVx1_ASAP7_75t_SL \u_occ_sw/u_gate_inv  (.A(test_mode), .Y(sw_enable));
  ICGx2_ASAP7_75t_SL \u_occ_sw/u_gate/u_cell  (.CLK(clk_sw), .ENA(sw_enable), .SE(low), .GCLK(sw_gated));
  AO22x1_ASAP7_75t_SL \u_occ_sw/u_mux/u_cell  (.A1(clk_shift), .A2(sw_select), .B1(sw_gated), .B2(sw_select_n), .Y(sw_root));

  // One switch register sits ten buffers behind the other
  BUFx2_ASAP7_75t_SL sw_buffer_0 (.A(sw_root), .Y(sw_delay_0));
  BUFx2_ASAP7_75t_SL sw_buffer_1 (.A(sw_delay_0), .Y(sw_delay_1));
  BUFx2_ASAP7_75t_SL sw_buffer_2 (.A(sw_delay_1), .Y(sw_delay_2));
  BUFx2_ASAP7_75t_SL sw_buffer_3 (.A(sw_delay_2), .Y(sw_delay_3));
  BUFx2_ASAP7_75t_SL sw_buffer_4 (.A(sw_delay_3), .Y(sw_delay_4));
  BUFx2_ASAP7_75t_SL sw_buffer_5 (.A(sw_delay_4), .Y(sw_delay_5));
  BUFx2_ASAP7_75t_SL sw_buffer_6 (.A(sw_delay_5), .Y(sw_delay_6));
  BUFx2_ASAP7_75t_SL sw_buffer_7 (.A(sw_delay_6), .Y(sw_delay_7));
  BUFx2_ASAP7_75t_SL sw_buffer_8 (.A(sw_delay_7), .Y(sw_delay_8));
  BUFx2_ASAP7_75t_SL sw_buffer_9 (.A(sw_delay_8), .Y(sw_late));

  // Chain 0 as described
  SDFHx1_ASAP7_75t_L chain0_cell0 (.CLK(core_clock), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_L chain0_cell1 (.CLK(core_clock), .D(low), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_L chain0_cell2 (.CLK(core_clock), .D(low), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  SDFHx1_ASAP7_75t_L chain0_cell3 (.CLK(core_clock), .D(low), .SE(scan_en), .SI(chain0_q2), .QN(chain0_q3));

  // Clock gates as synthesis makes them. The first one is right, and chain 0 ends on its register.
  ICGx1_ASAP7_75t_L \u_unit/clockgate$_0  (.CLK(core_clock), .ENA(chain0_q1), .SE(scan_en), .GCLK(gated_clock_0));
  SDFHx1_ASAP7_75t_L \u_unit/gated_q  (.CLK(gated_clock_0), .D(low), .SE(scan_en), .SI(chain0_q3), .QN(scan_out[0]));

  // The second one sits three buffers behind the root with its test enable tied low, so its
  // register is clocked more than 100 ps late. Its enable comes from a flop on the raw port clock
  // and moves long before the gate's clock edge.
  DFFHQNx1_ASAP7_75t_L \u_occ_core/enable_q  (.CLK(clk_core), .D(low), .QN(late_enable));
  BUFx2_ASAP7_75t_SL late_buffer_0 (.A(core_clock), .Y(late_delay_0));
  BUFx2_ASAP7_75t_SL late_buffer_1 (.A(late_delay_0), .Y(late_delay_1));
  BUFx2_ASAP7_75t_SL late_buffer_2 (.A(late_delay_1), .Y(late_delay_2));
  ICGx1_ASAP7_75t_L \u_unit/clockgate$_1  (.CLK(late_delay_2), .ENA(late_enable), .SE(low), .GCLK(gated_clock_1));
  SDFHx1_ASAP7_75t_L \u_unit/late_q  (.CLK(gated_clock_1), .D(low), .SE(scan_en), .SI(low), .QN(late_q));

  // A register clocked through a plain AND gate, which the clock report's walk does not pass
  AND2x2_ASAP7_75t_SL and_gate (.A(core_clock), .B(high), .Y(and_clock));
  SDFHx1_ASAP7_75t_L and_clocked (.CLK(and_clock), .D(low), .SE(scan_en), .SI(low), .QN(and_q));

  // A register file whose write clock hangs behind the first clock gate, where a macro must
  // keep an ungated clock. Its read clock is right.
  BUFx2_ASAP7_75t_SL macro_write_buffer (.A(gated_clock_0), .Y(macro_write_clock));
  BUFx2_ASAP7_75t_SL macro_read_buffer (.A(core_clock), .Y(macro_read_clock));
  fakeregfile_64x64 \u_unit/regfile  (.wclk(macro_write_clock), .wen_in(low), .rclk(macro_read_clock), .ren_in(low));

  // A register on the raw clk_core port, beside its controller
  SDFHx1_ASAP7_75t_L \u_unit/bypass_q  (.CLK(clk_core), .D(low), .SE(scan_en), .SI(low), .QN(bypass_q));

  // Chain 1 starts on the switch clock and has an inverter that its description leaves out
  SDFHx1_ASAP7_75t_L chain1_sw (.CLK(sw_root), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  INVx1_ASAP7_75t_SL chain1_inv (.A(chain1_q0), .Y(chain1_q0_n));
  SDFHx1_ASAP7_75t_L chain1_core (.CLK(core_clock), .D(low), .SE(scan_en), .SI(chain1_q0_n), .QN(scan_out[1]));

  // A scan cell on no chain
  SDFHx1_ASAP7_75t_L sw_spare (.CLK(sw_late), .D(low), .SE(scan_en), .SI(low), .QN(sw_spare_q));

  // Unused scan outputs
  TIELOx1_ASAP7_75t_L tie_scan_out_2 (.L(scan_out[2]));
  TIELOx1_ASAP7_75t_L tie_scan_out_3 (.L(scan_out[3]));
  TIELOx1_ASAP7_75t_L tie_scan_out_4 (.L(scan_out[4]));
  TIELOx1_ASAP7_75t_L tie_scan_out_5 (.L(scan_out[5]));
  TIELOx1_ASAP7_75t_L tie_scan_out_6 (.L(scan_out[6]));
  TIELOx1_ASAP7_75t_L tie_scan_out_7 (.L(scan_out[7]));
  TIELOx1_ASAP7_75t_L tie_scan_out_8 (.L(scan_out[8]));
  TIELOx1_ASAP7_75t_L tie_scan_out_9 (.L(scan_out[9]));
  TIELOx1_ASAP7_75t_L tie_scan_out_10 (.L(scan_out[10]));
  TIELOx1_ASAP7_75t_L tie_scan_out_11 (.L(scan_out[11]));
  TIELOx1_ASAP7_75t_L tie_scan_out_12 (.L(scan_out[12]));
  TIELOx1_ASAP7_75t_L tie_scan_out_13 (.L(scan_out[13]));
  TIELOx1_ASAP7_75t_L tie_scan_out_14 (.L(scan_out[14]));
  TIELOx1_ASAP7_75t_L tie_scan_out_15 (.L(scan_out[15]));

endmodule
