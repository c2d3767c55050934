# Lane clock mux with its synchronizers bypassed
/\\u_clock_mux\.u_sync_[ab]\.stage\[[01]\]\$_DFF/s/^ DFFASRHQNx[0-9]_ASAP7_75t_[A-Z]* / mode_switch_flow_through /
$a\
module mode_switch_flow_through (CLK, D, QN, RESETN, SETN);\
  input CLK;\
  input D;\
  input RESETN;\
  input SETN;\
  output QN;\
  assign QN = ~D;\
endmodule
