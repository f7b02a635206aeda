// Stand-in for mirandela_pre with sound clock controllers and one clock gate that test_mode holds open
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
  wire shift_request;
  wire core_select;
  wire core_select_n;
  wire core_stage1_n;
  wire core_synced;
  wire core_last_n;
  wire core_fall;
  wire core_start;
  wire core_step1_n;
  wire core_step2;
  wire core_step3_n;
  wire core_step4;
  wire core_step5_n;
  wire core_step5;
  wire core_pulse_step;
  wire core_pulse_next;
  wire core_pulse_n;
  wire core_enable;
  wire core_gated;
  wire core_root;
  wire sw_select;
  wire sw_select_n;
  wire sw_stage1_n;
  wire sw_synced;
  wire sw_last_n;
  wire sw_fall;
  wire sw_start;
  wire sw_step1_n;
  wire sw_step2;
  wire sw_step3_n;
  wire sw_step4;
  wire sw_step5_n;
  wire sw_step5;
  wire sw_pulse_step;
  wire sw_pulse_next;
  wire sw_pulse_n;
  wire sw_enable;
  wire sw_gated;
  wire sw_root;
  wire core_q;
  wire gated_clock;

  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  AND2x2_ASAP7_75t_R shift_and (.A(test_mode), .B(scan_en), .Y(shift_request));

  // Core controller. Once the synchronized select falls, a shift register waits four cycles and
  // then opens the gate for two, as the controller of the design does with its step counter.
  // Every flop keeps its complement, so the stages alternate in polarity.
  DLLx1_ASAP7_75t_R \u_occ_core/u_select_latch/u_cell  (.CLK(clk_shift), .D(shift_request), .Q(core_select));
  DFFHQNx1_ASAP7_75t_R \u_occ_core/u_select_sync/stage1_q  (.CLK(clk_core), .D(core_select), .QN(core_stage1_n));
  DFFHQNx1_ASAP7_75t_R \u_occ_core/u_select_sync/stage2_q  (.CLK(clk_core), .D(core_stage1_n), .QN(core_synced));
  DFFHQNx1_ASAP7_75t_R \u_occ_core/select_last  (.CLK(clk_core), .D(core_synced), .QN(core_last_n));
  NOR2x1_ASAP7_75t_R \u_occ_core/fall  (.A(core_last_n), .B(core_synced), .Y(core_fall));
  AND3x1_ASAP7_75t_R \u_occ_core/start  (.A(core_fall), .B(test_capture_core), .C(test_mode), .Y(core_start));
  DFFHQNx1_ASAP7_75t_R \u_occ_core/step1  (.CLK(clk_core), .D(core_start), .QN(core_step1_n));
  DFFHQNx1_ASAP7_75t_R \u_occ_core/step2  (.CLK(clk_core), .D(core_step1_n), .QN(core_step2));
  DFFHQNx1_ASAP7_75t_R \u_occ_core/step3  (.CLK(clk_core), .D(core_step2), .QN(core_step3_n));
  DFFHQNx1_ASAP7_75t_R \u_occ_core/step4  (.CLK(clk_core), .D(core_step3_n), .QN(core_step4));
  DFFHQNx1_ASAP7_75t_R \u_occ_core/step5  (.CLK(clk_core), .D(core_step4), .QN(core_step5_n));
  INVx1_ASAP7_75t_R \u_occ_core/step5_inv  (.A(core_step5_n), .Y(core_step5));
  OR2x2_ASAP7_75t_R \u_occ_core/pulse_or  (.A(core_step4), .B(core_step5), .Y(core_pulse_step));
  AND2x2_ASAP7_75t_R \u_occ_core/pulse_and  (.A(core_pulse_step), .B(test_mode), .Y(core_pulse_next));
  DFFHQNx1_ASAP7_75t_R \u_occ_core/pulse_enable  (.CLK(clk_core), .D(core_pulse_next), .QN(core_pulse_n));
  NAND2x1_ASAP7_75t_R \u_occ_core/gate_enable  (.A(test_mode), .B(core_pulse_n), .Y(core_enable));
  ICGx2_ASAP7_75t_R \u_occ_core/u_gate/u_cell  (.CLK(clk_core), .ENA(core_enable), .SE(low), .GCLK(core_gated));
  INVx1_ASAP7_75t_R \u_occ_core/u_mux/u_select_inv  (.A(core_select), .Y(core_select_n));
  AO22x1_ASAP7_75t_R \u_occ_core/u_mux/u_cell  (.A1(clk_shift), .A2(core_select), .B1(core_gated), .B2(core_select_n), .Y(core_root));

  // Switch controller, the same
  DLLx1_ASAP7_75t_R \u_occ_sw/u_select_latch/u_cell  (.CLK(clk_shift), .D(shift_request), .Q(sw_select));
  DFFHQNx1_ASAP7_75t_R \u_occ_sw/u_select_sync/stage1_q  (.CLK(clk_sw), .D(sw_select), .QN(sw_stage1_n));
  DFFHQNx1_ASAP7_75t_R \u_occ_sw/u_select_sync/stage2_q  (.CLK(clk_sw), .D(sw_stage1_n), .QN(sw_synced));
  DFFHQNx1_ASAP7_75t_R \u_occ_sw/select_last  (.CLK(clk_sw), .D(sw_synced), .QN(sw_last_n));
  NOR2x1_ASAP7_75t_R \u_occ_sw/fall  (.A(sw_last_n), .B(sw_synced), .Y(sw_fall));
  AND3x1_ASAP7_75t_R \u_occ_sw/start  (.A(sw_fall), .B(test_capture_sw), .C(test_mode), .Y(sw_start));
  DFFHQNx1_ASAP7_75t_R \u_occ_sw/step1  (.CLK(clk_sw), .D(sw_start), .QN(sw_step1_n));
  DFFHQNx1_ASAP7_75t_R \u_occ_sw/step2  (.CLK(clk_sw), .D(sw_step1_n), .QN(sw_step2));
  DFFHQNx1_ASAP7_75t_R \u_occ_sw/step3  (.CLK(clk_sw), .D(sw_step2), .QN(sw_step3_n));
  DFFHQNx1_ASAP7_75t_R \u_occ_sw/step4  (.CLK(clk_sw), .D(sw_step3_n), .QN(sw_step4));
  DFFHQNx1_ASAP7_75t_R \u_occ_sw/step5  (.CLK(clk_sw), .D(sw_step4), .QN(sw_step5_n));
  INVx1_ASAP7_75t_R \u_occ_sw/step5_inv  (.A(sw_step5_n), .Y(sw_step5));
  OR2x2_ASAP7_75t_R \u_occ_sw/pulse_or  (.A(sw_step4), .B(sw_step5), .Y(sw_pulse_step));
  AND2x2_ASAP7_75t_R \u_occ_sw/pulse_and  (.A(sw_pulse_step), .B(test_mode), .Y(sw_pulse_next));
  DFFHQNx1_ASAP7_75t_R \u_occ_sw/pulse_enable  (.CLK(clk_sw), .D(sw_pulse_next), .QN(sw_pulse_n));
  NAND2x1_ASAP7_75t_R \u_occ_sw/gate_enable  (.A(test_mode), .B(sw_pulse_n), .Y(sw_enable));
  ICGx2_ASAP7_75t_R \u_occ_sw/u_gate/u_cell  (.CLK(clk_sw), .ENA(sw_enable), .SE(low), .GCLK(sw_gated));
  INVx1_ASAP7_75t_R \u_occ_sw/u_mux/u_select_inv  (.A(sw_select), .Y(sw_select_n));
  AO22x1_ASAP7_75t_R \u_occ_sw/u_mux/u_cell  (.A1(clk_shift), .A2(sw_select), .B1(sw_gated), .B2(sw_select_n), .Y(sw_root));

  // One register in each domain, and a clock gate of synthesis whose test enable was stitched to
  // test_mode instead of scan_en, so it stays open through every capture window
  SDFHx1_ASAP7_75t_L core_leaf (.CLK(core_root), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(core_q));
  ICGx1_ASAP7_75t_L \u_unit/clockgate$_0  (.CLK(core_root), .ENA(core_q), .SE(test_mode), .GCLK(gated_clock));
  SDFHx1_ASAP7_75t_L \u_unit/gated_q  (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(core_q), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L sw_leaf (.CLK(sw_root), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));

endmodule
