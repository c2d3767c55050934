// One register behind a buffered input and a buffered clock

module timing_model_derate (clk, din, dout);
  input clk, din;
  output dout;
  wire clk_1, clk_2, din_1, din_2, din_3, q_n;

  BUFx2_ASAP7_75t_R u_clk_1 (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_R u_clk_2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R u_din_1 (.A(din), .Y(din_1));
  BUFx2_ASAP7_75t_R u_din_2 (.A(din_1), .Y(din_2));
  BUFx2_ASAP7_75t_R u_din_3 (.A(din_2), .Y(din_3));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk_2), .D(din_3), .QN(q_n));
  BUFx2_ASAP7_75t_R u_out (.A(q_n), .Y(dout));
endmodule
