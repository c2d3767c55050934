/^  always_ff @(posedge fec_clk) begin$/{
N
s/^  always_ff @(posedge fec_clk) begin\(\n    fec_lock <= fec_lock_next;\)$/  always_ff @(posedge fec_clk or negedge lrst_n or negedge frst_n) if (!lrst_n || !frst_n) fec_lock <= '0; else begin\1/
}
