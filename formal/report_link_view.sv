// Lane report link in the top's reset and flush, for the check-metric proof

module report_link_view
  import visor_pkg::ID_BITS, visor_pkg::METRIC_BITS, visor_pkg::PHASE_BITS;
#(
  parameter bit MUTANT = 0,
  parameter bit STALLS = 0
) (
  input  logic                   clk,
  input  logic                   lrst,
  input  logic                   mode_sel,
  input  logic [9:0]             clock_state,
  input  logic                   stall,
  input  logic                   search_valid,
  input  logic [ID_BITS-1:0]     search_id,
  input  logic [METRIC_BITS-1:0] search_metric,
  input  logic [PHASE_BITS-1:0]  search_phase,
  input  logic                   search_swap,
  input  logic                   check_valid,
  input  logic [ID_BITS-1:0]     check_id,
  input  logic [METRIC_BITS-1:0] check_metric,
  input  logic [PHASE_BITS-1:0]  check_phase,
  input  logic                   check_swap,
  output logic                   m_pk_valid,
  output logic                   taken,
  output logic                   taken_kind,
  output logic [ID_BITS-1:0]     taken_id,
  output logic [METRIC_BITS-1:0] taken_metric,
  output logic [PHASE_BITS-1:0]  taken_phase,
  output logic                   taken_swap
);

  logic                   line_sync_n;
  logic                   lane_reset;
  logic                   line_rst;
  logic                   clk_sel;
  logic                   flush;
  logic                   m_pk_ready;
  logic                   lane_flush;
  logic                   clear_next;
  logic                   clear;
  logic                   m_pk_kind;
  logic [ID_BITS-1:0]     m_pk_id;
  logic [METRIC_BITS-1:0] m_pk_metric;
  logic [PHASE_BITS-1:0]  m_pk_phase;
  logic                   m_pk_swap;

  // top: line reset and mode switch, as visor_fsi builds them
  // The block stops the line clock while lrst_n is low. Here the clock runs, so a reset
  // lasts at least one edge, and that edge sees the values of the first edge after a release.
  visor_reset_sync u_line_reset_sync (
    .clk      (clk),
    .rst_in_n (~lrst),
    .rst_out_n(line_sync_n)
  );

  always_ff @(posedge clk or posedge lrst) begin
    if (lrst) begin
      lane_reset <= 1'b1;
      line_rst <= 1'b1;
    end else begin
      lane_reset <= ~line_sync_n;
      line_rst <= lane_reset;
    end
  end

  visor_mode_ctrl u_mode_ctrl (
    .clk        (clk),
    .rst_n      (line_sync_n),
    .rst        (line_rst),
    .mode_sel   (mode_sel),
    .clock_state(clock_state),
    .clk_sel    (clk_sel),
    .flush      (flush)
  );

  // top: the sequencer takes every report outside reset and flush
  // The bad case lets the top stall the link at any time, as the lane's own bench does.
  assign m_pk_ready = ~(line_rst | flush) & ~(STALLS & stall);

  // lane: clear from reset and the synchronized flush, as visor_lane builds it
  visor_sync u_flush_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (flush),
    .q    (lane_flush)
  );

  assign clear_next = lane_reset | lane_flush;

  always_ff @(posedge clk) begin
    clear <= clear_next;
  end

  if (MUTANT) begin : g_mutant
    visor_lane_report_mutant u_report (
      .clk          (clk),
      .clear        (clear),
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
  end else begin : g_gold
    visor_lane_report u_report (
      .clk          (clk),
      .clear        (clear),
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
  end

  // what the top takes
  assign taken = m_pk_valid & m_pk_ready;
  assign taken_kind = taken & m_pk_kind;
  assign taken_id = {ID_BITS{taken}} & m_pk_id;
  assign taken_metric = {METRIC_BITS{taken}} & m_pk_metric;
  assign taken_phase = {PHASE_BITS{taken}} & m_pk_phase;
  assign taken_swap = taken & m_pk_swap;

endmodule

module report_link_gold
  import visor_pkg::ID_BITS, visor_pkg::METRIC_BITS, visor_pkg::PHASE_BITS;
#(
  parameter bit STALLS = 0
) (
  input  logic                   clk,
  input  logic                   lrst,
  input  logic                   mode_sel,
  input  logic [9:0]             clock_state,
  input  logic                   stall,
  input  logic                   search_valid,
  input  logic [ID_BITS-1:0]     search_id,
  input  logic [METRIC_BITS-1:0] search_metric,
  input  logic [PHASE_BITS-1:0]  search_phase,
  input  logic                   search_swap,
  input  logic                   check_valid,
  input  logic [ID_BITS-1:0]     check_id,
  input  logic [METRIC_BITS-1:0] check_metric,
  input  logic [PHASE_BITS-1:0]  check_phase,
  input  logic                   check_swap,
  output logic                   m_pk_valid,
  output logic                   taken,
  output logic                   taken_kind,
  output logic [ID_BITS-1:0]     taken_id,
  output logic [METRIC_BITS-1:0] taken_metric,
  output logic [PHASE_BITS-1:0]  taken_phase,
  output logic                   taken_swap
);

  report_link_view #(.MUTANT(0), .STALLS(STALLS)) u_view (.*);

endmodule

module report_link_mutant
  import visor_pkg::ID_BITS, visor_pkg::METRIC_BITS, visor_pkg::PHASE_BITS;
#(
  parameter bit STALLS = 0
) (
  input  logic                   clk,
  input  logic                   lrst,
  input  logic                   mode_sel,
  input  logic [9:0]             clock_state,
  input  logic                   stall,
  input  logic                   search_valid,
  input  logic [ID_BITS-1:0]     search_id,
  input  logic [METRIC_BITS-1:0] search_metric,
  input  logic [PHASE_BITS-1:0]  search_phase,
  input  logic                   search_swap,
  input  logic                   check_valid,
  input  logic [ID_BITS-1:0]     check_id,
  input  logic [METRIC_BITS-1:0] check_metric,
  input  logic [PHASE_BITS-1:0]  check_phase,
  input  logic                   check_swap,
  output logic                   m_pk_valid,
  output logic                   taken,
  output logic                   taken_kind,
  output logic [ID_BITS-1:0]     taken_id,
  output logic [METRIC_BITS-1:0] taken_metric,
  output logic [PHASE_BITS-1:0]  taken_phase,
  output logic                   taken_swap
);

  report_link_view #(.MUTANT(1), .STALLS(STALLS)) u_view (.*);

endmodule
