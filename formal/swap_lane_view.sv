// Step tracker, schedule and report link for the swap-bit proof

module swap_lane_view
  import visor_pkg::COUNT_BITS, visor_pkg::GROUP_BITS, visor_pkg::ID_BITS, visor_pkg::METRIC_BITS, visor_pkg::PHASE_BITS;
  import visor_lane_pkg::HALF_BITS;
#(
  parameter bit MUTANT = 0,
  parameter bit COMPARE_SEARCH_SWAP = 0,
  parameter int LAGS = visor_pkg::LAGS
) (
  input  logic                                clk,
  input  logic                                clear_next,
  input  logic                                s_cmd_valid,
  output logic                                s_cmd_ready,
  output logic                                search_on,
  output logic [LAGS-1:0]                     slot_start,
  output logic                                start_entry,
  output logic [1:0]                          start_offset,
  output logic [3:0]                          start_last,
  output logic [1:0][ID_BITS-1:0]             entry_id,
  output logic [1:0][3:0]                     entry_word,
  input  logic [ID_BITS-1:0]                  s_cmd_id,
  input  logic [GROUP_BITS-1:0]               s_cmd_group,
  input  logic                                s1_sample,
  input  logic [COUNT_BITS-1:0]               s1_count,
  input  logic [LAGS-1:0]                     close,
  input  logic [LAGS-1:0][7:0][HALF_BITS-1:0] acc,
  input  logic [LAGS-1:0][4:0]                close_window,
  input  logic [LAGS-1:0]                     close_last,
  input  logic                                check_valid,
  input  logic [ID_BITS-1:0]                  check_id,
  input  logic [METRIC_BITS-1:0]              check_metric,
  input  logic [PHASE_BITS-1:0]               check_phase,
  input  logic                                check_swap,
  output logic                                m_pk_valid,
  input  logic                                m_pk_ready,
  output logic                                m_pk_kind,
  output logic [ID_BITS-1:0]                  m_pk_id,
  output logic [METRIC_BITS-1:0]              m_pk_metric,
  output logic [PHASE_BITS-1:0]               m_pk_phase,
  output logic                                m_pk_check_swap
);

  logic                   primed = 1'b0;
  logic                   clear;
  logic                   best_done;
  logic [METRIC_BITS-1:0] best_metric;
  logic                   best_swap;
  logic [3:0]             best_slot;
  logic [4:0]             best_window;
  logic                   search_valid;
  logic [ID_BITS-1:0]     search_id;
  logic [METRIC_BITS-1:0] search_metric;
  logic [PHASE_BITS-1:0]  search_phase;
  logic                   search_swap;
  logic                   m_pk_swap;

  // clear at the first clock edge, then as the lane registers it
  always_ff @(posedge clk) begin
    primed <= 1'b1;
    clear <= clear_next;
  end

  // The lane gates the step tracker's clock with search_on. No register of the tracker reads
  // best_swap, so here it runs on the line clock.
  if (MUTANT) begin : g_mutant
    visor_lane_step_best_mutant #(
      .LAGS(LAGS)
    ) u_step_best (
      .clk         (clk),
      .clear       (clear | ~primed),
      .close       (close),
      .acc         (acc),
      .close_window(close_window),
      .close_last  (close_last),
      .done        (best_done),
      .best_metric (best_metric),
      .best_swap   (best_swap),
      .best_slot   (best_slot),
      .best_window (best_window)
    );
  end else begin : g_gold
    visor_lane_step_best #(
      .LAGS(LAGS)
    ) u_step_best (
      .clk         (clk),
      .clear       (clear | ~primed),
      .close       (close),
      .acc         (acc),
      .close_window(close_window),
      .close_last  (close_last),
      .done        (best_done),
      .best_metric (best_metric),
      .best_swap   (best_swap),
      .best_slot   (best_slot),
      .best_window (best_window)
    );
  end

  visor_lane_schedule #(
    .LAGS(LAGS)
  ) u_schedule (
    .clk          (clk),
    .clear        (clear | ~primed),
    .clear_next   (clear_next),
    .s_cmd_valid  (s_cmd_valid),
    .s_cmd_ready  (s_cmd_ready),
    .s_cmd_id     (s_cmd_id),
    .s_cmd_group  (s_cmd_group),
    .s1_sample    (s1_sample),
    .s1_count     (s1_count),
    .best_done    (best_done),
    .best_metric  (best_metric),
    .best_swap    (best_swap),
    .best_slot    (best_slot),
    .best_window  (best_window),
    .search_on    (search_on),
    .slot_start   (slot_start),
    .start_entry  (start_entry),
    .start_offset (start_offset),
    .start_last   (start_last),
    .entry_id     (entry_id),
    .entry_word   (entry_word),
    .report_valid (search_valid),
    .report_id    (search_id),
    .report_metric(search_metric),
    .report_phase (search_phase),
    .report_swap  (search_swap)
  );

  visor_lane_report u_report (
    .clk          (clk),
    .clear        (clear | ~primed),
    .clear_next   (clear_next),
    .search_valid (search_valid),
    .search_id    (search_id),
    .search_metric(search_metric),
    .search_phase (search_phase),
    .search_swap  (search_swap),
    .check_valid  (check_valid),
    .check_id     (check_id),
    .check_metric (check_metric),
    .check_phase  (check_phase),
    .check_swap   (check_swap),
    .m_pk_valid   (m_pk_valid),
    .m_pk_ready   (m_pk_ready),
    .m_pk_kind    (m_pk_kind),
    .m_pk_id      (m_pk_id),
    .m_pk_metric  (m_pk_metric),
    .m_pk_phase   (m_pk_phase),
    .m_pk_swap    (m_pk_swap)
  );

  // compare the swap bit of check reports only
  assign m_pk_check_swap = (m_pk_kind | COMPARE_SEARCH_SWAP) & m_pk_swap;

endmodule

module swap_lane_gold
  import visor_pkg::COUNT_BITS, visor_pkg::GROUP_BITS, visor_pkg::ID_BITS, visor_pkg::METRIC_BITS, visor_pkg::PHASE_BITS;
  import visor_lane_pkg::HALF_BITS;
#(
  parameter bit COMPARE_SEARCH_SWAP = 0,
  parameter int LAGS = visor_pkg::LAGS
) (
  input  logic                                clk,
  input  logic                                clear_next,
  input  logic                                s_cmd_valid,
  output logic                                s_cmd_ready,
  output logic                                search_on,
  output logic [LAGS-1:0]                     slot_start,
  output logic                                start_entry,
  output logic [1:0]                          start_offset,
  output logic [3:0]                          start_last,
  output logic [1:0][ID_BITS-1:0]             entry_id,
  output logic [1:0][3:0]                     entry_word,
  input  logic [ID_BITS-1:0]                  s_cmd_id,
  input  logic [GROUP_BITS-1:0]               s_cmd_group,
  input  logic                                s1_sample,
  input  logic [COUNT_BITS-1:0]               s1_count,
  input  logic [LAGS-1:0]                     close,
  input  logic [LAGS-1:0][7:0][HALF_BITS-1:0] acc,
  input  logic [LAGS-1:0][4:0]                close_window,
  input  logic [LAGS-1:0]                     close_last,
  input  logic                                check_valid,
  input  logic [ID_BITS-1:0]                  check_id,
  input  logic [METRIC_BITS-1:0]              check_metric,
  input  logic [PHASE_BITS-1:0]               check_phase,
  input  logic                                check_swap,
  output logic                                m_pk_valid,
  input  logic                                m_pk_ready,
  output logic                                m_pk_kind,
  output logic [ID_BITS-1:0]                  m_pk_id,
  output logic [METRIC_BITS-1:0]              m_pk_metric,
  output logic [PHASE_BITS-1:0]               m_pk_phase,
  output logic                                m_pk_check_swap
);

  swap_lane_view #(.MUTANT(0), .COMPARE_SEARCH_SWAP(COMPARE_SEARCH_SWAP)) u_view (.*);

endmodule

module swap_lane_mutant
  import visor_pkg::COUNT_BITS, visor_pkg::GROUP_BITS, visor_pkg::ID_BITS, visor_pkg::METRIC_BITS, visor_pkg::PHASE_BITS;
  import visor_lane_pkg::HALF_BITS;
#(
  parameter bit COMPARE_SEARCH_SWAP = 0,
  parameter int LAGS = visor_pkg::LAGS
) (
  input  logic                                clk,
  input  logic                                clear_next,
  input  logic                                s_cmd_valid,
  output logic                                s_cmd_ready,
  output logic                                search_on,
  output logic [LAGS-1:0]                     slot_start,
  output logic                                start_entry,
  output logic [1:0]                          start_offset,
  output logic [3:0]                          start_last,
  output logic [1:0][ID_BITS-1:0]             entry_id,
  output logic [1:0][3:0]                     entry_word,
  input  logic [ID_BITS-1:0]                  s_cmd_id,
  input  logic [GROUP_BITS-1:0]               s_cmd_group,
  input  logic                                s1_sample,
  input  logic [COUNT_BITS-1:0]               s1_count,
  input  logic [LAGS-1:0]                     close,
  input  logic [LAGS-1:0][7:0][HALF_BITS-1:0] acc,
  input  logic [LAGS-1:0][4:0]                close_window,
  input  logic [LAGS-1:0]                     close_last,
  input  logic                                check_valid,
  input  logic [ID_BITS-1:0]                  check_id,
  input  logic [METRIC_BITS-1:0]              check_metric,
  input  logic [PHASE_BITS-1:0]               check_phase,
  input  logic                                check_swap,
  output logic                                m_pk_valid,
  input  logic                                m_pk_ready,
  output logic                                m_pk_kind,
  output logic [ID_BITS-1:0]                  m_pk_id,
  output logic [METRIC_BITS-1:0]              m_pk_metric,
  output logic [PHASE_BITS-1:0]               m_pk_phase,
  output logic                                m_pk_check_swap
);

  swap_lane_view #(.MUTANT(1), .COMPARE_SEARCH_SWAP(COMPARE_SEARCH_SWAP)) u_view (.*);

endmodule
