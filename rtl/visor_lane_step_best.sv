// Best window of a search step

module visor_lane_step_best
  import visor_pkg::METRIC_BITS;
  import visor_lane_pkg::HALF_BITS;
#(
  parameter int LAGS = visor_pkg::LAGS
) (
  input  logic                                clk,
  input  logic                                clear,
  input  logic [LAGS-1:0]                     close,
  input  logic [LAGS-1:0][7:0][HALF_BITS-1:0] acc,
  input  logic [LAGS-1:0][4:0]                close_window,
  input  logic [LAGS-1:0]                     close_last,
  output logic                                done,
  output logic [METRIC_BITS-1:0]              best_metric,
  output logic                                best_swap,
  output logic [3:0]                          best_slot,
  output logic [4:0]                          best_window
);

  // tag of first, last, slot and window
  localparam int TAG_BITS = 11;

  // rank by valid, then metric, then lower slot
  typedef struct packed {
    logic                   valid;
    logic [METRIC_BITS-1:0] metric;
    logic [3:0]             slot_order;
  } rank_t;

  typedef struct packed {
    rank_t      rank;
    logic       swap;
    logic       first;
    logic       last;
    logic [4:0] window;
  } candidate_t;

  logic [3:0]                     class_valid;
  logic [3:0][7:0][HALF_BITS-1:0] class_acc;
  logic [3:0][TAG_BITS-1:0]       class_tag;
  logic [3:0][TAG_BITS-1:0]       metric_tag;
  candidate_t [3:0]              candidate;
  candidate_t [1:0]              pair;
  candidate_t                    final_candidate;
  rank_t                         best_rank;

  // share metric units by class
  // Slots s, s + 4 and s + 8 share one unit. Their windows end at least one word apart,
  // so a class closes at most one window in a cycle.
  always_comb begin
    class_valid = '0;
    class_acc = '0;
    class_tag = '0;
    for (int s = 0; s < LAGS; s++) begin
      class_valid[s % 4] = class_valid[s % 4] | close[s];
      class_acc[s % 4] = class_acc[s % 4] | ({(8*HALF_BITS){close[s]}} & acc[s]);
      class_tag[s % 4] = class_tag[s % 4] | ({TAG_BITS{close[s]}} & {(s == 0) && (close_window[s] == 5'd0), close_last[s], 4'(s), close_window[s]});
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_metric
    visor_lane_metric #(
      .TAG_BITS(TAG_BITS)
    ) u_metric (
      .clk      (clk),
      .clear    (clear),
      .in_valid (class_valid[c]),
      .acc      (class_acc[c]),
      .in_tag   (class_tag[c]),
      .busy     (),
      .out_valid(candidate[c].rank.valid),
      .metric   (candidate[c].rank.metric),
      .swap     (candidate[c].swap),
      .out_tag  (metric_tag[c])
    );

    assign candidate[c].first = metric_tag[c][10];
    assign candidate[c].last = metric_tag[c][9];
    assign candidate[c].rank.slot_order = ~metric_tag[c][8:5];
    assign candidate[c].window = metric_tag[c][4:0];
  end

  // reduce the classes
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair[p] <= (candidate[2*p+1].rank > candidate[2*p].rank) ? candidate[2*p+1] : candidate[2*p];
      pair[p].first <= candidate[2*p].first | candidate[2*p+1].first;
      pair[p].last <= candidate[2*p].last | candidate[2*p+1].last;
      if (clear) begin
        pair[p].rank.valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    final_candidate <= (pair[1].rank > pair[0].rank) ? pair[1] : pair[0];
    final_candidate.first <= pair[0].first | pair[1].first;
    final_candidate.last <= pair[0].last | pair[1].last;
    if (clear) begin
      final_candidate.rank.valid <= 1'b0;
    end
  end

  // track the best window of the step
  // Slot 0's first window opens the step and the last slot's last window ends it.
  always_ff @(posedge clk) begin
    if (final_candidate.rank.valid & (final_candidate.first | (final_candidate.rank > best_rank))) begin
      best_rank <= final_candidate.rank;
      best_swap <= final_candidate.swap;
      best_window <= final_candidate.window;
    end
    if (clear) begin
      done <= 1'b0;
    end else begin
      done <= final_candidate.rank.valid & final_candidate.last;
    end
  end

  assign best_metric = best_rank.metric;
  assign best_slot = ~best_rank.slot_order;

  // The close check waits for the first clear, because the slots' close flags hold power-up
  // values until then. Simulators also run pass actions on vacuous successes, so the action
  // tests clear.
  bit clear_seen = 1'b0;

  clear_drops_closes: assert property (@(posedge clk) clear |=> close == '0 && !done)
    if ($sampled(clear)) clear_seen = 1'b1;

  // one close per class and cycle
  for (genvar c = 0; c < 4; c++) begin : g_check_class
    logic [LAGS-1:0] class_close;

    always_comb begin
      class_close = '0;
      for (int s = c; s < LAGS; s += 4) begin
        class_close[s] = close[s];
      end
    end

    assert property (@(posedge clk) disable iff (clear !== 1'b0 || !clear_seen) (class_close & (class_close - 1'b1)) == '0);
  end

endmodule
