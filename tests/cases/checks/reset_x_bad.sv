// Stand-in for mirandela_pre whose m_axis_tvalid register has no reset
module mirandela_pre (
  input  logic          clk_core,
  input  logic          clk_sw,
  input  logic          clk_shift,
  input  logic          rst_core_n,
  input  logic          rst_sw_n,
  input  logic          test_mode,
  input  logic          test_capture_core,
  input  logic          test_capture_sw,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  input  logic [127:0]  s_axis_tdata,
  input  logic [15:0]   s_axis_tkeep,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  output logic [127:0]  m_axis_tdata,
  output logic [15:0]   m_axis_tkeep,
  output logic          m_axis_tlast,
  output logic [0:0]    m_axis_tuser,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  input  logic [575:0]  noc_w_data,
  output logic [15:0]   noc_w_credit,
  output logic [575:0]  noc_e_data,
  input  logic [15:0]   noc_e_credit
);

  logic ready_q;
  logic valid_q;

  always_ff @(posedge clk_sw) begin
    if (!rst_sw_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_sw) begin
    valid_q <= valid_q | s_axis_tvalid;
  end

  assign s_axis_tready = ready_q;
  assign m_axis_tvalid = valid_q;
  assign m_axis_tlast = 1'b0;
  assign m_axis_tuser = 1'b0;
  assign m_axis_tdata = '0;
  assign m_axis_tkeep = '0;
  assign scan_out = '0;
  assign noc_w_credit = noc_e_credit;
  assign noc_e_data = noc_w_data;

endmodule
