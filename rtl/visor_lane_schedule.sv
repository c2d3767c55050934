// Search command queue and step schedule

module visor_lane_schedule
  import visor_pkg::COUNT_BITS, visor_pkg::GROUP_BITS, visor_pkg::ID_BITS, visor_pkg::METRIC_BITS, visor_pkg::PHASE_BITS;
#(
  parameter int LAGS = visor_pkg::LAGS
) (
  input  logic                    clk,
  input  logic                    clear,
  input  logic                    clear_next,
  input  logic                    s_cmd_valid,
  output logic                    s_cmd_ready,
  input  logic [ID_BITS-1:0]      s_cmd_id,
  input  logic [GROUP_BITS-1:0]   s_cmd_group,
  input  logic                    s1_sample,
  input  logic [COUNT_BITS-1:0]   s1_count,
  input  logic                    best_done,
  input  logic [METRIC_BITS-1:0]  best_metric,
  input  logic                    best_swap,
  input  logic [3:0]              best_slot,
  input  logic [4:0]              best_window,
  output logic                    search_on,
  output logic [LAGS-1:0]         slot_start,
  output logic                    start_entry,
  output logic [1:0]              start_offset,
  output logic [3:0]              start_last,
  output logic [1:0][ID_BITS-1:0] entry_id,
  output logic [1:0][3:0]         entry_word,
  output logic                    report_valid,
  output logic [ID_BITS-1:0]      report_id,
  output logic [METRIC_BITS-1:0]  report_metric,
  output logic [PHASE_BITS-1:0]   report_phase,
  output logic                    report_swap
);

  // latest slot start, in words after the step's first word
  localparam int LAST_DELAY = (LAGS + 5) / 4;

  logic [1:0]                 entry_valid;
  logic [1:0]                 valid_next;
  logic                       head_next;
  logic [1:0]                 entry_started;
  logic [1:0]                 entry_fresh;
  logic [1:0][5:0]            entry_base;
  logic [1:0][3:0]            entry_last;
  logic [1:0][PHASE_BITS-1:0] entry_origin;
  logic                       head;
  logic                       accept;
  logic                       target;
  logic [7:0]                 span;
  logic [3:0]                 group_last;
  logic                       candidate;
  logic                       waiting;
  logic                       aligned;
  logic                       spaced;
  logic                       start;
  logic [9:0]                 distance;
  logic [3:0]                 reach;
  logic [9:0]                 limit_words;
  logic [1:0]                 limit_offset;
  logic                       launch_on;
  logic [2:0]                 launch_step;
  logic                       launch_entry;
  logic [1:0]                 launch_offset;
  logic [3:0]                 launch_last;

  // queue the command
  // A command goes to the current entry when that is empty, else to the pending one.
  // The current entry retires when its step reports.
  assign accept = s_cmd_valid & s_cmd_ready;
  assign target = entry_valid[head] ? ~head : head;
  assign search_on = |entry_valid;

  always_comb begin
    valid_next = entry_valid;
    head_next = head;
    if (best_done) begin
      valid_next[head] = 1'b0;
      head_next = ~head;
    end
    if (accept) begin
      valid_next[target] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    s_cmd_ready <= ~clear_next & (clear | ~valid_next[~head_next]);
  end

  // decode the group
  // A group past the last one runs slot 0 alone, so that its step still ends and reports.
  assign span = 8'(s_cmd_group) * 8'(LAGS);

  always_comb begin
    if (span > 8'd63) begin
      group_last = 4'd0;
    end else if (span > 8'(64 - LAGS)) begin
      group_last = 4'(8'd63 - span);
    end else begin
      group_last = 4'(LAGS - 1);
    end
  end

  // start the next step
  // The oldest waiting command starts on the first word that holds a symbol of its base
  // offset and that comes after both its accepting edge and the last symbol of the previous
  // step. distance counts sample words since the previous start and stops at all ones,
  // which also stands for no earlier step. Each start sets the limit for the next one.
  assign candidate = entry_started[head] ? ~head : head;
  assign waiting = entry_valid[candidate] & ~entry_started[candidate] & ~entry_fresh[candidate];
  assign aligned = s1_count[3:0] == entry_base[candidate][5:2];
  assign spaced = (distance > limit_words) | ((distance == limit_words) & (entry_base[candidate][1:0] >= limit_offset));
  assign start = s1_sample & waiting & aligned & spaced;
  assign reach = entry_last[candidate] + 4'(entry_base[candidate][1:0]);

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_valid <= '0;
      entry_started <= '0;
      entry_fresh <= '0;
      head <= 1'b0;
      distance <= '1;
      limit_words <= 10'd511;
      limit_offset <= 2'd0;
    end else begin
      entry_valid <= valid_next;
      head <= head_next;
      entry_fresh <= '0;
      if (best_done) begin
        entry_started[head] <= 1'b0;
      end
      if (accept) begin
        entry_fresh[target] <= 1'b1;
        entry_id[target] <= s_cmd_id;
        entry_base[target] <= span[5:0];
        entry_last[target] <= group_last;
      end
      if (start) begin
        entry_started[candidate] <= 1'b1;
        entry_origin[candidate] <= {s1_count, entry_base[candidate][1:0]};
        limit_words <= 10'd511 + 10'(reach[3:2]);
        limit_offset <= reach[1:0];
      end
      if (s1_sample) begin
        if (start) begin
          distance <= '0;
        end else if (~&distance) begin
          distance <= distance + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_word[e] = entry_base[e][5:2];
    end
  end

  // launch each slot
  // Slot s begins (offset + s + 3) / 4 words after the step's first word.
  always_ff @(posedge clk) begin
    if (clear) begin
      launch_on <= 1'b0;
    end else if (start) begin
      launch_on <= 1'b1;
      launch_step <= 3'd1;
      launch_entry <= candidate;
      launch_offset <= entry_base[candidate][1:0];
      launch_last <= entry_last[candidate];
    end else if (s1_sample & launch_on) begin
      launch_on <= int'(launch_step) != LAST_DELAY;
      launch_step <= launch_step + 1'b1;
    end
  end

  assign start_entry = launch_on ? launch_entry : candidate;
  assign start_offset = launch_on ? launch_offset : entry_base[candidate][1:0];
  assign start_last = launch_on ? launch_last : entry_last[candidate];

  always_comb begin
    for (int s = 0; s < LAGS; s++) begin
      slot_start[s] = s1_sample & (s <= int'(start_last)) & (((int'(start_offset) + s + 3) / 4) == (launch_on ? int'(launch_step) : 0)) & (launch_on | start);
    end
  end

  // report and retire the step
  assign report_valid = best_done & ~clear;
  assign report_id = entry_id[head];
  assign report_metric = best_metric;
  assign report_phase = entry_origin[head] + {best_window, 6'(best_slot)};
  assign report_swap = best_swap;

  // The checks below wait for the first clear, because the queue holds power-up values until
  // then. The check here passes in every cycle, so its action tests clear. It stays a plain
  // expression, because two proofs read this file with its assertions and the formal front end
  // takes no implication.
  bit clear_seen = 1'b0;

  clear_holds_report: assert property (@(posedge clk) clear !== 1'b1 || !report_valid)
    if ($sampled(clear) === 1'b1) clear_seen = 1'b1;

  // pending never starts before current
  assert property (@(posedge clk) disable iff (clear !== 1'b0 || !clear_seen) !entry_started[~head] || entry_started[head]);

  // launches never overlap
  assert property (@(posedge clk) disable iff (clear !== 1'b0 || !clear_seen) !start || !launch_on);

endmodule
