// Check slot

module visor_check_slot
  import visor_pkg::COUNT_BITS, visor_pkg::ID_BITS, visor_pkg::METRIC_BITS, visor_pkg::PHASE_BITS;
  import visor_lane_pkg::*;
(
  input  logic                   clk,
  input  logic                   check_clk,
  input  logic                   clear,
  input  logic                   clear_next,
  input  logic                   s_chk_valid,
  output logic                   s_chk_ready,
  input  logic [ID_BITS-1:0]     s_chk_id,
  input  logic [PHASE_BITS-1:0]  s_chk_phase,
  input  logic                   s_chk_en,
  input  logic                   s1_sample,
  input  logic [COUNT_BITS-1:0]  s1_count,
  input  logic                   feed_valid,
  input  logic [127:0]           feed_current,
  input  logic [127:32]          feed_previous,
  output logic                   armed,
  output logic                   busy,
  output logic                   report_valid,
  output logic [ID_BITS-1:0]     report_id,
  output logic [METRIC_BITS-1:0] report_metric,
  output logic [PHASE_BITS-1:0]  report_phase,
  output logic                   report_swap
);

  logic                        accept;
  logic                        incoming;
  logic                        incoming_en;
  logic [ID_BITS-1:0]          incoming_id;
  logic [PHASE_BITS-1:0]       incoming_phase;
  logic [ID_BITS-1:0]          check_id;
  logic [PHASE_BITS-1:0]       check_phase;
  logic [COUNT_BITS-1:0]       start_word;
  logic                        fresh;
  logic                        seen;
  logic                        active;
  logic [3:0]                  index;
  logic [3:0]                  next_index;
  logic [1:0]                  align;
  logic                        opening;
  logic                        ending;
  logic [255:0]                training;
  logic [COEFFICIENT_BITS-1:0] coefficients;
  logic                        enable;
  logic                        close_next;
  logic                        close;
  logic [7:0][HALF_BITS-1:0]   acc;
  logic                        metric_busy;
  logic [ID_BITS-1:0]          tag_id;
  logic [PHASE_BITS-1:0]       tag_phase;

  // take a command at once
  // A command applies from the first sample word after its accepting edge. The word that
  // stage 1 holds in the cycle after that edge still belongs to the old setting, so the
  // command waits one cycle in the incoming register.
  always_ff @(posedge clk) begin
    s_chk_ready <= ~clear_next;
  end

  assign accept = s_chk_valid & s_chk_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      incoming <= 1'b0;
    end else begin
      incoming <= accept;
    end
    incoming_en <= s_chk_en;
    incoming_id <= s_chk_id;
    incoming_phase <= s_chk_phase;
  end

  // apply the setting
  always_ff @(posedge clk) begin
    if (clear) begin
      armed <= 1'b0;
      fresh <= 1'b0;
      seen <= 1'b0;
    end else if (incoming) begin
      armed <= incoming_en;
      fresh <= 1'b1;
      seen <= 1'b0;
    end else begin
      fresh <= 1'b0;
      if (s1_sample) begin
        seen <= 1'b1;
      end
    end
    if (incoming) begin
      check_id <= incoming_id;
      check_phase <= incoming_phase;
      start_word <= COUNT_BITS'((12'(incoming_phase) + 12'd3) >> 2);
    end
  end

  // open a window
  // A window opens on the word that holds its fourth symbol. One that starts inside a word
  // also needs that earlier word to be eligible, which seen tells.
  assign next_index = s1_count[3:0] - start_word[3:0];
  assign opening = armed & (s1_count == start_word) & ((check_phase[1:0] == 2'd0) | seen);
  assign ending = active & (&index);

  // track the window word in the feed register
  // The first cycle of a new setting drops any window of the old one.
  always_ff @(posedge clk) begin
    if (clear) begin
      active <= 1'b0;
    end else if (fresh) begin
      active <= s1_sample & opening;
    end else if (s1_sample) begin
      active <= opening | (active & ~ending);
    end
    if (s1_sample) begin
      index <= next_index;
      align <= check_phase[1:0];
    end
  end

  // tag the ending window
  // Its report leaves after a new command may already have changed the setting.
  always_ff @(posedge clk) begin
    if (s1_sample & ~fresh & active & (&next_index)) begin
      tag_id <= check_id;
      tag_phase <= check_phase;
    end
  end

  // look up the training signs
  assign training = visor_train_pkg::TRAIN_WORD[check_id];

  always_ff @(posedge check_clk) begin
    coefficients <= decode_signs(training[16*next_index +: 16]);
  end

  assign enable = feed_valid & active;

  visor_correlator u_correlator (
    .clk          (check_clk),
    .feed_current (feed_current),
    .feed_previous(feed_previous),
    .align        (align),
    .coefficients (coefficients),
    .start_value  (NEGATIVE_SIGNS[check_id]),
    .enable       (enable),
    .first        (index == 4'd0),
    .acc          (acc)
  );

  always_ff @(posedge check_clk) begin
    if (clear) begin
      close_next <= 1'b0;
      close <= 1'b0;
    end else begin
      close_next <= enable & (&index);
      close <= close_next;
    end
  end

  visor_lane_metric #(
    .TAG_BITS(1)
  ) u_metric (
    .clk      (check_clk),
    .clear    (clear),
    .in_valid (close),
    .acc      (acc),
    .in_tag   (1'b0),
    .busy     (metric_busy),
    .out_valid(report_valid),
    .metric   (report_metric),
    .swap     (report_swap),
    .out_tag  ()
  );

  assign report_id = tag_id;
  assign report_phase = tag_phase;

  // keep the clock for work in flight
  assign busy = armed | active | close_next | close | metric_busy;

endmodule
