// Command entries of the lane schedule

module schedule_entries
  import visor_pkg::COUNT_BITS, visor_pkg::GROUP_BITS, visor_pkg::ID_BITS;
#(
  parameter int LAGS = visor_pkg::LAGS,
  parameter bit BAD = 0
) (
  input  logic                  clk,
  input  logic                  clear_next,
  input  logic                  s_cmd_valid,
  input  logic [ID_BITS-1:0]    s_cmd_id,
  input  logic [GROUP_BITS-1:0] s_cmd_group,
  input  logic                  s1_sample,
  input  logic [COUNT_BITS-1:0] s1_count,
  input  logic                  best_done
);

  logic primed = 1'b0;
  logic clear;
  logic slot_clear;

  // clear at the first clock edge, then as the lane registers it
  always_ff @(posedge clk) begin
    primed <= 1'b1;
    clear <= clear_next;
  end

  assign slot_clear = clear | ~primed;

  visor_lane_schedule #(
    .LAGS(LAGS)
  ) u_schedule (
    .clk          (clk),
    .clear        (slot_clear),
    .clear_next   (clear_next),
    .s_cmd_valid  (s_cmd_valid),
    .s_cmd_ready  (),
    .s_cmd_id     (s_cmd_id),
    .s_cmd_group  (s_cmd_group),
    .s1_sample    (s1_sample),
    .s1_count     (s1_count),
    .best_done    (best_done),
    .best_metric  ('0),
    .best_swap    (1'b0),
    .best_slot    ('0),
    .best_window  ('0),
    .search_on    (),
    .slot_start   (),
    .start_entry  (),
    .start_offset (),
    .start_last   (),
    .entry_id     (),
    .entry_word   (),
    .report_valid (),
    .report_id    (),
    .report_metric(),
    .report_phase (),
    .report_swap  ()
  );

  // The step tracker reports each started step once, after its start.
  logic [1:0] outstanding;

  always_ff @(posedge clk) begin
    if (slot_clear) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(u_schedule.start) - 2'(best_done);
    end
  end

  always_comb begin
    if (!slot_clear) begin
      assume (!best_done || outstanding != '0);
    end
  end

  // Each report answers the oldest command held: a command lands in a free entry, the pending
  // entry is held only behind the current one, a started entry is a held one, and a report
  // retires a started step. The bad case checks that an accepted command finds its entry taken.
  always_comb begin
    if (!slot_clear) begin
      if (BAD) begin
        assert (!u_schedule.accept || u_schedule.entry_valid[u_schedule.target]);
      end else begin
        assert (!u_schedule.accept || !u_schedule.entry_valid[u_schedule.target]);
        assert (!u_schedule.entry_valid[~u_schedule.head] || u_schedule.entry_valid[u_schedule.head]);
        assert ((u_schedule.entry_started & ~u_schedule.entry_valid) == '0);
        assert (!best_done || u_schedule.entry_started[u_schedule.head]);
      end
    end
  end

endmodule
