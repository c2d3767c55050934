// Deframer without the set_valid read term, for the read request proof

module read_request_view
  import visor_pkg::*;
#(
  parameter bit LATE_SETTINGS = 0
) (
  input  logic                  clk,
  input  logic                  line_rst_next,
  input  logic                  flush_next,
  input  logic                  fifo_rst_line_n_next,
  input  logic                  scan_en_next,
  input  logic                  sample_next,
  input  logic [COUNT_BITS-1:0] read_count_next,
  input  logic                  set_valid_next,
  input  logic                  set_active_next,
  input  logic                  set_swap_next,
  input  logic [PHASE_BITS-1:0] set_phase_next,
  input  logic [ID_BITS-1:0]    set_id_next
);

  logic                  line_rst = 1'b1;
  logic                  flush;
  logic                  fifo_rst_line_n;
  logic                  scan_en;
  logic                  sample;
  logic [COUNT_BITS-1:0] read_count;
  logic                  set_valid;
  logic                  set_active;
  logic                  set_swap;
  logic [PHASE_BITS-1:0] set_phase;
  logic [ID_BITS-1:0]    set_id;

  logic                  write_go;
  logic                  read_valid;
  logic [COUNT_BITS-1:0] read_cnt;
  logic [COUNT_BITS-1:0] start_word;
  logic                  take_reads;
  logic                  unread;
  logic                  out_valid;
  logic                  out_sof;
  logic [127:0]          out_data;
  logic [ID_BITS-1:0]    out_id;
  logic [1:0]            reset_edges = 2'd0;

  // Start from any register values with the line reset high for the first two edges, which the
  // block's own reset always exceeds. The check begins after them.
  always_ff @(posedge clk) begin
    if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_comb begin
    if (reset_edges == 2'd0) begin
      reset_held: assume (line_rst_next);
    end
  end

  // drive every input from a register on the line clock, as the block does
  always_ff @(posedge clk) begin
    line_rst <= line_rst_next;
    flush <= flush_next;
    fifo_rst_line_n <= fifo_rst_line_n_next;
    scan_en <= scan_en_next;
    sample <= sample_next;
    read_count <= read_count_next;
    set_valid <= set_valid_next;
    set_active <= set_active_next;
    set_swap <= set_swap_next;
    set_phase <= set_phase_next;
    set_id <= set_id_next;
  end

  // write a sample word and read the other macro, as the channel does
  assign write_go = sample & ~flush & ~line_rst;

  always_ff @(posedge clk) begin
    read_valid <= write_go;
    read_cnt <= read_count;
  end

  // Mark each word that the mutant does not read in its first and last bit, and show every other word
  // as zeros. An output word takes bits 127 to 32*s of the previous word and, for a shift s above 0,
  // bits 32*s-1 to 0 of the current one, then moves bits without combining them, so it holds a mark
  // exactly when it took a bit of a word that the mutant did not read.
  always_ff @(posedge clk) begin
    unread <= ~(write_go & take_reads);
  end

  visor_deframer_mutant u_mutant (
    .clk             (clk),
    .line_rst        (line_rst),
    .flush           (flush),
    .fifo_rst_line_n(fifo_rst_line_n),
    .scan_en         (scan_en),
    .set_valid       (set_valid),
    .set_active      (set_active),
    .set_swap        (set_swap),
    .set_phase       (set_phase),
    .set_id          (set_id),
    .read_valid      (read_valid),
    .read_cnt        (read_cnt),
    .read_even       ({unread, 126'd0, unread}),
    .read_odd        ({unread, 126'd0, unread}),
    .out_valid       (out_valid),
    .out_sof         (out_sof),
    .out_data        (out_data),
    .out_id          (out_id),
    .take_reads      (take_reads)
  );

  // start word of the settings' phase, as the specification gives it
  assign start_word = COUNT_BITS'(((int'(set_phase) + 64) % 2048) / 4);

  // A set_valid pulse with set_active high is never in the cycle whose read is its own start word.
  // The top's sequencer raises it at least 49 cycles before that read (specification, Lookahead
  // reader), and the deframer's assertion settings_before_start checks it in every bench run. With
  // LATE_SETTINGS the proof must find the start word that the mutant misses.
  always_comb begin
    if (!LATE_SETTINGS) begin
      settings_before_start: assume (!(set_valid && set_active && write_go && read_count == start_word));
    end
  end

  // Every word that the FIFO takes was read under the mutant's request.
  always_comb begin
    read_by_mutant: assert (reset_edges != 2'd2 || !out_valid || out_data == '0);
  end

endmodule
