// FEC clock crossing FIFO

module visor_fec_fifo
  import visor_pkg::*;
(
  input  logic               clk,
  input  logic               fclk,
  input  logic               fifo_rst_line_n,
  input  logic               fifo_clr_fclk_n,
  input  logic               fifo_read_en,
  input  logic               scan_en,
  input  logic               wr_valid,
  input  logic               wr_sof,
  input  logic [127:0]       wr_data,
  input  logic [ID_BITS-1:0] wr_id,
  output logic [127:0]       fec_data,
  output logic               fec_valid,
  output logic               fec_sof,
  output logic [ID_BITS-1:0] fec_id
);

  logic [6:0]   write_bin;
  logic [6:0]   write_bin_next;
  logic [6:0]   write_gray;
  logic [6:0]   write_gray_next;
  logic [6:0]   write_gray_fclk;
  logic [6:0]   read_bin;
  logic [6:0]   read_bin_next;
  logic [6:0]   read_gray;
  logic [6:0]   read_gray_line;
  logic         full;
  logic         empty;
  logic         write;
  logic         read;
  logic [63:0]  sof_flag;
  logic         read_valid;
  logic         read_sof;
  logic         read_valid_next;
  logic         read_sof_next;
  logic         fec_valid_next;
  logic         fec_sof_next;
  logic [ID_BITS-1:0] fec_id_next;
  logic [127:0] read_data;

  // drop the word when full
  assign write = wr_valid & ~full;
  assign write_bin_next = write_bin + {6'd0, write};
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);

  // Register the full flag from the next write pointer, so that the write
  // enable fans out straight from two flops. The read pointer seen here
  // is one cycle old, which only makes the flag conservative. The reset
  // clears on the clock, so the pointer that FCLK reads never moves while
  // the line clock is stopped in a line reset.
  always_ff @(posedge clk) begin
    if (!fifo_rst_line_n) begin
      write_bin <= '0;
      write_gray <= '0;
      full <= 1'b0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_gray_next;
      full <= (write_gray_next == {~read_gray_line[6:5], read_gray_line[4:0]});
    end
  end

  // store the frame-start flag beside each entry
  always_ff @(posedge clk) begin
    if (write) begin
      sof_flag[write_bin[5:0]] <= wr_sof;
    end
  end

  visor_regfile_64x64 u_regfile_low (
    .wclk   (clk),
    .wen    (write),
    .waddr  (write_bin[5:0]),
    .wdata  (wr_data[63:0]),
    .rclk   (fclk),
    .ren    (read),
    .raddr  (read_bin[5:0]),
    .test_en(scan_en),
    .rdata  (read_data[63:0])
  );

  visor_regfile_64x64 u_regfile_high (
    .wclk   (clk),
    .wen    (write),
    .waddr  (write_bin[5:0]),
    .wdata  (wr_data[127:64]),
    .rclk   (fclk),
    .ren    (read),
    .raddr  (read_bin[5:0]),
    .test_en(scan_en),
    .rdata  (read_data[127:64])
  );

  // Cross the pointers. The write pointer's synchronizer reads 0 while the
  // line side's reset is seen on FCLK, so the read side starts again from
  // the cleared pointer.
  visor_sync_clear #(
    .WIDTH(7)
  ) u_write_ptr_sync (
    .clk  (fclk),
    .clr_n(fifo_clr_fclk_n),
    .d    (write_gray),
    .q    (write_gray_fclk)
  );

  visor_sync #(
    .WIDTH(7)
  ) u_read_ptr_sync (
    .clk  (clk),
    .rst_n(fifo_rst_line_n),
    .d    (read_gray),
    .q    (read_gray_line)
  );

  // Read whenever a word is waiting, since the FEC takes every word. The
  // read pointer clears with the line side's reset seen on FCLK, and holds
  // while only the read enable is low, so the line side never sees it move
  // before its own reset.
  assign empty = (read_gray == write_gray_fclk);
  assign read = ~empty & fifo_read_en;
  assign read_bin_next = read_bin + 7'd1;

  always_ff @(posedge fclk) begin
    if (!fifo_clr_fclk_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // The flag array and the frame ID are line-side registers read here
  // without a synchronizer. Both are stable when read, because an entry is
  // written at least two FCLK edges before its pointer arrives, and the ID
  // changes one word ahead of a frame and then holds for the whole frame.
  assign read_valid_next = read;
  assign read_sof_next = read & sof_flag[read_bin[5:0]];

  always_ff @(posedge fclk) begin
    read_valid <= read_valid_next;
    read_sof <= read_sof_next;
  end

  // Register the outputs. They clear on FCLK while the read enable is low,
  // which follows both resets only through FCLK flops.
  assign fec_valid_next = fifo_read_en & read_valid;
  assign fec_sof_next = fifo_read_en & read_sof;
  assign fec_id_next = !fifo_read_en ? '0 : read_sof ? wr_id : fec_id;

  always_ff @(posedge fclk) begin
    fec_valid <= fec_valid_next;
    fec_sof <= fec_sof_next;
    fec_id <= fec_id_next;
  end

  always_ff @(posedge fclk) begin
    fec_data <= read_data;
  end

  // assertions

  // Each side's checks wait for that side's first reset, because its pointers
  // hold power-up values until then. Simulators also run pass actions on
  // vacuous successes, so each action tests the reset. The reset checks look
  // one edge later, since both sides clear on their clocks.
  bit write_reset_seen = 1'b0;
  bit read_reset_seen = 1'b0;

  write_reset_clears: assert property (@(posedge clk) !fifo_rst_line_n |=> write_bin == '0 && write_gray == '0 && !full)
    if (!$sampled(fifo_rst_line_n)) write_reset_seen = 1'b1;

  read_reset_clears: assert property (@(posedge fclk) !fifo_clr_fclk_n |=> read_bin == '0 && read_gray == '0)
    if (!$sampled(fifo_clr_fclk_n)) read_reset_seen = 1'b1;

  // The FEC bus is quiet in the cycle after a low read enable.
  read_stop_quiets_bus: assert property (@(posedge fclk) disable iff (!read_reset_seen)
    !fifo_read_en |=> !fec_valid && !fec_sof && fec_id == '0);

  // the word that a full FIFO would drop
  never_full: assert property (@(posedge clk) disable iff (!fifo_rst_line_n || !write_reset_seen) !(wr_valid && full));

  // Both checks start one cycle after the reset, so a start state from before it is never compared.
  write_gray_steps: assert property (@(posedge clk) disable iff (!fifo_rst_line_n || !write_reset_seen)
    $past(fifo_rst_line_n) |-> $onehot0(write_gray ^ $past(write_gray)));

  read_gray_steps: assert property (@(posedge fclk) disable iff (!fifo_clr_fclk_n || !read_reset_seen)
    $past(fifo_clr_fclk_n) |-> $onehot0(read_gray ^ $past(read_gray)));

endmodule
