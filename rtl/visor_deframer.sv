// Payload deframer

module visor_deframer
  import visor_pkg::*;
(
  input  logic                  clk,
  input  logic                  line_rst,
  input  logic                  flush,
  input  logic                  fifo_rst_line_n,
  input  logic                  scan_en,
  input  logic                  set_valid,
  input  logic                  set_active,
  input  logic                  set_swap,
  input  logic [PHASE_BITS-1:0] set_phase,
  input  logic [ID_BITS-1:0]    set_id,
  input  logic                  read_valid,
  input  logic [COUNT_BITS-1:0] read_cnt,
  input  logic [127:0]          read_even,
  input  logic [127:0]          read_odd,
  output logic                  out_valid,
  output logic                  out_sof,
  output logic [127:0]          out_data,
  output logic [ID_BITS-1:0]    out_id,
  output logic                  take_reads
);

  localparam logic [COUNT_BITS-1:0] LAST_INDEX = COUNT_BITS'(FRAME_WORDS - 1);
  localparam logic [COUNT_BITS-1:0] LAST_PAYLOAD = COUNT_BITS'(PAYLOAD_WORDS);

  logic                  gclk;
  logic                  gate_en;

  logic                  pending_valid;
  logic                  pending_active;
  logic                  pending_swap;
  logic [1:0]            pending_shift;
  logic [COUNT_BITS-1:0] pending_start;
  logic [ID_BITS-1:0]    pending_id;
  logic [COUNT_BITS-1:0] set_start;
  logic                  apply;

  logic                  frame_active;
  logic                  frame_open;
  logic                  frame_swap;
  logic [1:0]            frame_shift;

  logic                  word_valid;
  logic [COUNT_BITS-1:0] word_index;
  logic [127:0]          word_data;
  logic [127:0]          prev_data;
  logic [127:0]          aligned;
  logic [127:0]          swapped;
  logic                  payload;

  // run only while settings are held or a word is still leaving
  assign gate_en = line_rst | set_valid | pending_valid | frame_active | out_valid;

  visor_clock_gate u_clock_gate (
    .clk    (clk),
    .en     (gate_en),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // Ask for lookahead reads while settings wait for their start word or a
  // frame is open. New settings count from the cycle they arrive, because
  // they can apply at the next word.
  assign take_reads = set_valid | pending_valid | frame_active;

  // locate the word holding symbol (p + 64) mod 2048
  assign set_start = {set_phase[10:6] + 5'd1, set_phase[5:2]};

  // hold new settings until the reader reaches their payload start
  always_ff @(posedge gclk) begin
    if (line_rst || flush) begin
      pending_valid <= 1'b0;
    end else if (set_valid) begin
      pending_valid <= 1'b1;
    end else if (apply) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (set_valid) begin
      pending_active <= set_active;
      pending_swap <= set_swap;
      pending_shift <= set_phase[1:0];
      pending_start <= set_start;
      pending_id <= set_id;
    end
  end

  assign apply = read_valid & pending_valid & (read_cnt == pending_start);

  // switch settings as the payload start word enters
  always_ff @(posedge gclk) begin
    if (line_rst || flush) begin
      frame_active <= 1'b0;
    end else if (apply) begin
      frame_active <= pending_active;
    end
  end

  always_ff @(posedge gclk) begin
    if (apply) begin
      frame_swap <= pending_swap;
      frame_shift <= pending_shift;
      out_id <= pending_id;
    end
  end

  // After a FIFO write-side reset, output waits for the next payload
  // start so that the FEC only sees whole frames. The reset is a line
  // register, so an FCLK reset reaches this flop only through line flops.
  always_ff @(posedge gclk) begin
    if (!fifo_rst_line_n) begin
      frame_open <= 1'b0;
    end else if (apply) begin
      frame_open <= 1'b1;
    end else if (read_valid && word_index == LAST_INDEX) begin
      frame_open <= 1'b1;
    end
  end

  // count words from the payload start
  always_ff @(posedge gclk) begin
    if (apply) begin
      word_index <= '0;
    end else if (read_valid) begin
      word_index <= word_index + 1'b1;
    end
  end

  // register the macro that was read
  always_ff @(posedge gclk) begin
    word_valid <= read_valid;
    if (read_cnt[0]) begin
      word_data <= read_odd;
    end else begin
      word_data <= read_even;
    end
  end

  always_ff @(posedge gclk) begin
    if (word_valid) begin
      prev_data <= word_data;
    end
  end

  // realign by the phase within the word
  always_comb begin
    case (frame_shift)
      2'd0: aligned = prev_data;
      2'd1: aligned = {word_data[31:0], prev_data[127:32]};
      2'd2: aligned = {word_data[63:0], prev_data[127:64]};
      default: aligned = {word_data[95:0], prev_data[127:96]};
    endcase
  end

  // exchange X and Y of every symbol
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (frame_swap) begin
        swapped[32*s +: 32] = {aligned[32*s +: 16], aligned[32*s+16 +: 16]};
      end else begin
        swapped[32*s +: 32] = aligned[32*s +: 32];
      end
    end
  end

  // Word j of the frame closes payload word j - 1, so words 1 to 496
  // are emitted and word 0 only fills the previous-word register.
  assign payload = word_valid & frame_active & frame_open & (word_index != '0) & (word_index <= LAST_PAYLOAD);

  always_ff @(posedge gclk) begin
    if (line_rst || flush) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
    end else begin
      out_valid <= payload;
      out_sof <= payload & (word_index == COUNT_BITS'(1));
    end
  end

  always_ff @(posedge gclk) begin
    out_data <= swapped;
  end

  // assertions

  // The checks below wait for the first line reset, because the frame state
  // holds power-up values until then. Simulators also run pass actions on
  // vacuous successes, so the action tests the reset.
  bit reset_seen = 1'b0;

  reset_clears_frame: assert property (@(posedge clk) line_rst |=> !out_valid && !out_sof && !pending_valid && !frame_active)
    if ($sampled(line_rst)) reset_seen = 1'b1;

  sof_has_valid: assert property (@(posedge clk) disable iff (line_rst || !reset_seen) out_sof |-> out_valid);

  // Word 0 follows every settings change and is never emitted, so the
  // realign and swap selects have two cycles to settle.
  select_settles: assert property (@(posedge clk) disable iff (line_rst || !reset_seen)
    !$stable(frame_shift) || !$stable(frame_swap) |-> !payload);

  quiet_after_fifo_reset: assert property (@(posedge clk) disable iff (line_rst || !reset_seen)
    $past(!fifo_rst_line_n) && !fifo_rst_line_n |=> !out_valid);

  // Active settings arrive before the read of their start word, so the
  // set_valid term of take_reads never decides whether that word is read.
  // The read request proof of the mutant without the term assumes this.
  settings_before_start: assert property (@(posedge clk) disable iff (line_rst || !reset_seen)
    set_valid && set_active |=> !apply);

endmodule
