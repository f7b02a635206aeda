module mirandela_pre (clk_core, clk_sw, clk_shift, data_in, data_out);
  input clk_core;
  input clk_sw;
  input clk_shift;
  input data_in;
  output data_out;
  wire clk_core_buffered;
  wire data_inverted;
  wire data_q;

  BUFx4_ASAP7_75t_SL clk_core_register_buf (.A(clk_core), .Y(clk_core_buffered));
  INVx1_ASAP7_75t_R \u_unit/_0001_  (.A(data_in), .Y(data_inverted));
  DFFHQNx1_ASAP7_75t_L \u_unit/data_q$_DFF_P_  (.CLK(clk_core_buffered), .D(data_inverted), .QN(data_q));
  BUFx2_ASAP7_75t_R output1 (.A(data_q), .Y(data_out));
endmodule
