s/^  always_ff @(posedge fec_clk) begin$/  always_ff @(posedge fec_clk or negedge fifo_arst_fclk_n) begin/
