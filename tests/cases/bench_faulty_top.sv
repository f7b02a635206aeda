// Wrong stand-in for mirandela_pre that the testbench must reject
module mirandela_pre #(
  parameter int CONTAINERS = 32
) (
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

  // Link data one stage too late, credits right
  logic [575:0] data_stage [3];
  logic [15:0]  credit_stage [2];

  always_ff @(posedge clk_core) begin
    data_stage[0] <= noc_w_data;
    data_stage[1] <= data_stage[0];
    data_stage[2] <= data_stage[1];
    credit_stage[0] <= noc_e_credit;
    credit_stage[1] <= credit_stage[0];
  end

  assign noc_e_data = data_stage[2];
  assign noc_w_credit = credit_stage[1];

  // Ingress beats echoed to egress, ready even in reset
  assign s_axis_tready = 1'b1;
  assign m_axis_tvalid = s_axis_tvalid;
  assign m_axis_tdata = s_axis_tdata;
  assign m_axis_tkeep = s_axis_tkeep;
  assign m_axis_tlast = s_axis_tlast;
  assign m_axis_tuser = '0;
  assign scan_out = '0;

endmodule
