// Value that slot 6 loads into last_slot

module last_slot_load
  import visor_pkg::COUNT_BITS, visor_pkg::GROUP_BITS, visor_pkg::ID_BITS;
#(
  parameter int LAGS = visor_pkg::LAGS,
  parameter int SLOT = LAGS - 1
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

  logic            primed = 1'b0;
  logic            clear;
  logic            slot_clear;
  logic [LAGS-1:0] slot_start;
  logic [3:0]      start_last;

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
    .slot_start   (slot_start),
    .start_entry  (),
    .start_offset (),
    .start_last   (start_last),
    .entry_id     (),
    .entry_word   (),
    .report_valid (),
    .report_id    (),
    .report_metric(),
    .report_phase (),
    .report_swap  ()
  );

  // The slot loads int'(start_last) == SLOT at a start, and the mutant loads 1.
  always_comb begin
    if (!slot_clear && slot_start[SLOT]) begin
      assert (int'(start_last) == SLOT);
    end
  end

endmodule
