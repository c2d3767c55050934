s/^  always_ff @(posedge line_clk or negedge line_sync_n) begin$/  always_ff @(posedge line_clk or negedge line_sync_n or negedge frst_n) if (!frst_n) fifo_rst_line_n <= 1'b0; else begin/
