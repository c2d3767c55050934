// Subcarrier datapath

module visor_channel
  import visor_pkg::*;
(
  input  logic                  clk,
  input  logic                  fclk,
  input  logic                  line_rst,
  input  logic                  flush,
  input  logic                  fifo_rst_line_n,
  input  logic                  fifo_clr_fclk_n,
  input  logic                  fifo_read_en,
  input  logic                  scan_en,
  input  logic [127:0]          lane_data,
  input  logic                  lane_valid,
  input  logic                  lane_ctrl,
  input  logic [COUNT_BITS-1:0] lane_cnt,
  output logic [127:0]          cap_data,
  output logic                  cap_valid,
  output logic                  cap_ctrl,
  input  logic                  set_valid,
  input  logic                  set_active,
  input  logic                  set_swap,
  input  logic [PHASE_BITS-1:0] set_phase,
  input  logic [ID_BITS-1:0]    set_id,
  output logic [127:0]          fec_data,
  output logic                  fec_valid,
  output logic                  fec_sof,
  output logic [ID_BITS-1:0]    fec_id
);

  localparam logic [COUNT_BITS-1:0] READ_BEHIND = COUNT_BITS'(READ_DISTANCE);

  logic                  cap_sample;
  logic [COUNT_BITS-1:0] cap_cnt;
  logic [COUNT_BITS-1:0] cap_read_cnt;

  logic                  write_go;
  logic                  write_odd;
  logic                  take_reads;
  logic                  even_ce;
  logic                  odd_ce;
  logic                  even_we;
  logic                  odd_we;
  logic [7:0]            even_addr;
  logic [7:0]            odd_addr;
  logic [127:0]          even_rdata;
  logic [127:0]          odd_rdata;

  logic                  read_valid;
  logic [COUNT_BITS-1:0] read_cnt;

  logic                  frame_valid;
  logic                  frame_sof;
  logic [127:0]          frame_data;
  logic [ID_BITS-1:0]    frame_id;

  // capture the lane word
  always_ff @(posedge clk) begin
    if (line_rst || flush) begin
      cap_valid <= 1'b0;
      cap_ctrl <= 1'b0;
      cap_sample <= 1'b0;
    end else begin
      cap_valid <= lane_valid;
      cap_ctrl <= lane_ctrl;
      cap_sample <= lane_valid & ~lane_ctrl;
    end
  end

  always_ff @(posedge clk) begin
    cap_data <= lane_data;
    cap_cnt <= lane_cnt;
    cap_read_cnt <= lane_cnt - READ_BEHIND;
  end

  // Write the captured word and read the other macro in the same cycle.
  // Reset and flush block the write at once, so no word is written in
  // their first cycle and the macro enables are never unknown in reset.
  assign write_go = cap_sample & ~flush & ~line_rst;
  assign write_odd = cap_cnt[0];
  assign even_we = write_go & ~write_odd;
  assign odd_we = write_go & write_odd;
  assign even_addr = write_odd ? cap_read_cnt[8:1] : cap_cnt[8:1];
  assign odd_addr = write_odd ? cap_cnt[8:1] : cap_read_cnt[8:1];

  // Read the other macro only while the deframer takes the words, since an
  // idle deframer ignores them.
  assign even_ce = even_we | (write_go & write_odd & take_reads);
  assign odd_ce = odd_we | (write_go & ~write_odd & take_reads);

  visor_sram_256x128 u_sram_even (
    .clk    (clk),
    .ce     (even_ce),
    .we     (even_we),
    .addr   (even_addr),
    .wdata  (cap_data),
    .test_en(scan_en),
    .rdata  (even_rdata)
  );

  visor_sram_256x128 u_sram_odd (
    .clk    (clk),
    .ce     (odd_ce),
    .we     (odd_we),
    .addr   (odd_addr),
    .wdata  (cap_data),
    .test_en(scan_en),
    .rdata  (odd_rdata)
  );

  // tag the read data with its sample count
  always_ff @(posedge clk) begin
    read_valid <= write_go;
    read_cnt <= cap_read_cnt;
  end

  visor_deframer u_deframer (
    .clk             (clk),
    .line_rst        (line_rst),
    .flush           (flush),
    .fifo_rst_line_n (fifo_rst_line_n),
    .scan_en         (scan_en),
    .set_valid       (set_valid),
    .set_active      (set_active),
    .set_swap        (set_swap),
    .set_phase       (set_phase),
    .set_id          (set_id),
    .read_valid      (read_valid),
    .read_cnt        (read_cnt),
    .read_even       (even_rdata),
    .read_odd        (odd_rdata),
    .out_valid       (frame_valid),
    .out_sof         (frame_sof),
    .out_data        (frame_data),
    .out_id          (frame_id),
    .take_reads      (take_reads)
  );

  visor_fec_fifo u_fifo (
    .clk             (clk),
    .fclk            (fclk),
    .fifo_rst_line_n (fifo_rst_line_n),
    .fifo_clr_fclk_n (fifo_clr_fclk_n),
    .fifo_read_en    (fifo_read_en),
    .scan_en         (scan_en),
    .wr_valid        (frame_valid),
    .wr_sof          (frame_sof),
    .wr_data         (frame_data),
    .wr_id           (frame_id),
    .fec_data        (fec_data),
    .fec_valid       (fec_valid),
    .fec_sof         (fec_sof),
    .fec_id          (fec_id)
  );

  // assertions

  // The checks below wait for the first line reset, because the capture
  // flags hold power-up values until then. Simulators also run pass actions
  // on vacuous successes, so the action tests the reset.
  bit reset_seen = 1'b0;

  reset_clears_capture: assert property (@(posedge clk) line_rst |=> !cap_valid && !cap_ctrl && !cap_sample)
    if ($sampled(line_rst)) reset_seen = 1'b1;

  write_is_sample: assert property (@(posedge clk) disable iff (line_rst || !reset_seen)
    (even_we || odd_we) |-> $past(lane_valid && !lane_ctrl));

  write_is_lane_word: assert property (@(posedge clk) disable iff (line_rst || !reset_seen)
    (even_we || odd_we) |-> (cap_cnt == $past(lane_cnt)) && (cap_data == $past(lane_data)));

  sample_is_written: assert property (@(posedge clk) disable iff (line_rst || !reset_seen)
    $past(lane_valid && !lane_ctrl && !flush && !line_rst) && !flush |-> (even_we || odd_we));

  read_other_macro: assert property (@(posedge clk) disable iff (line_rst || !reset_seen)
    write_go |-> (cap_read_cnt[0] != cap_cnt[0]) && !(even_we && odd_we));

  read_distance: assert property (@(posedge clk) disable iff (line_rst || !reset_seen)
    write_go |-> (COUNT_BITS'(cap_read_cnt + READ_BEHIND) == cap_cnt));

endmodule
