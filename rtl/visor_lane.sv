// Lane partition

module visor_lane
  import visor_pkg::COUNT_BITS, visor_pkg::GROUP_BITS, visor_pkg::ID_BITS, visor_pkg::METRIC_BITS, visor_pkg::PHASE_BITS;
  import visor_lane_pkg::COEFFICIENT_BITS, visor_lane_pkg::HALF_BITS;
#(
  parameter int LAGS = visor_pkg::LAGS
) (
  input  logic                   lclka,
  input  logic                   lclkb,
  input  logic                   sclk,
  input  logic                   lrst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,
  input  logic                   s_clk_sel,
  output logic [1:0]             m_clk_state,
  input  logic                   s_rst,
  input  logic                   s_flush,
  input  logic [127:0]           s_smp_data,
  input  logic                   s_smp_valid,
  input  logic                   s_smp_ctrl,
  output logic [127:0]           m_smp_data,
  output logic                   m_smp_valid,
  output logic                   m_smp_ctrl,
  output logic [COUNT_BITS-1:0]  m_smp_cnt,
  input  logic                   s_cmd_valid,
  output logic                   s_cmd_ready,
  input  logic [ID_BITS-1:0]     s_cmd_id,
  input  logic [GROUP_BITS-1:0]  s_cmd_group,
  input  logic                   s_chk_valid,
  output logic                   s_chk_ready,
  input  logic [ID_BITS-1:0]     s_chk_id,
  input  logic [PHASE_BITS-1:0]  s_chk_phase,
  input  logic                   s_chk_en,
  output logic                   m_pk_valid,
  input  logic                   m_pk_ready,
  output logic                   m_pk_kind,
  output logic [ID_BITS-1:0]     m_pk_id,
  output logic [METRIC_BITS-1:0] m_pk_metric,
  output logic [PHASE_BITS-1:0]  m_pk_phase,
  output logic                   m_pk_swap
);

  // training taps, one more than the latest slot start
  localparam int TAPS = (LAGS + 5) / 4 + 1;

  logic                                       clk;
  logic                                       a_on;
  logic                                       b_on;
  logic                                       flush;
  logic                                       clear_next;
  logic                                       clear;
  logic                                       s1_sample;
  logic [COUNT_BITS-1:0]                      s1_count;
  logic                                       feed_valid;
  logic [127:0]                               feed_current;
  logic [127:32]                              feed_previous;
  logic                                       search_on;
  logic                                       check_armed;
  logic                                       check_busy;
  logic                                       search_enable;
  logic                                       word_enable;
  logic                                       feed_enable;
  logic                                       check_enable;
  logic                                       search_clk;
  logic                                       word_clk;
  logic                                       feed_clk;
  logic                                       check_clk;
  logic [LAGS-1:0]                            slot_start;
  logic                                       start_entry;
  logic [1:0]                                 start_offset;
  logic [3:0]                                 start_last;
  logic [1:0][ID_BITS-1:0]                    entry_id;
  logic [1:0][3:0]                            entry_word;
  logic [1:0][TAPS-1:0][COEFFICIENT_BITS-1:0] taps;
  logic [1:0][3:0][6:0]                       start_values;
  logic [LAGS-1:0]                            close;
  logic [LAGS-1:0][7:0][HALF_BITS-1:0]        acc;
  logic [LAGS-1:0][4:0]                       close_window;
  logic [LAGS-1:0]                            close_last;
  logic                                       best_done;
  logic [METRIC_BITS-1:0]                     best_metric;
  logic                                       best_swap;
  logic [3:0]                                 best_slot;
  logic [4:0]                                 best_window;
  logic                                       search_valid;
  logic [ID_BITS-1:0]                         search_id;
  logic [METRIC_BITS-1:0]                     search_metric;
  logic [PHASE_BITS-1:0]                      search_phase;
  logic                                       search_swap;
  logic                                       check_valid;
  logic [ID_BITS-1:0]                         check_id;
  logic [METRIC_BITS-1:0]                     check_metric;
  logic [PHASE_BITS-1:0]                      check_phase;
  logic                                       check_swap;

  // line clock
  visor_clock_mux u_clock_mux (
    .clk_a    (lclka),
    .clk_b    (lclkb),
    .clk_scan (sclk),
    .rst_n    (lrst_n),
    .sel      (s_clk_sel),
    .test_mode(test_mode),
    .clk_out  (clk),
    .a_on     (a_on),
    .b_on     (b_on)
  );

  assign m_clk_state = {b_on, a_on};

  // scan chains, stitched later
  assign scan_out = '0;

  // merge reset and flush
  // The flush synchronizer has no reset of its own. s_rst must outlast its two stages
  // after power-up, so that clear is known when s_rst falls.
  visor_sync u_flush_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (s_flush),
    .q    (flush)
  );

  assign clear_next = s_rst | flush;

  always_ff @(posedge clk) begin
    clear <= clear_next;
  end

  // clock gates
  assign search_enable = search_on | clear;
  assign word_enable = (s1_sample & search_on) | clear;
  assign feed_enable = (s1_sample & (search_on | check_armed)) | clear;
  assign check_enable = check_busy | clear;

  visor_clock_gate u_gate_search (
    .clk    (clk),
    .en     (search_enable),
    .test_en(scan_en),
    .gclk   (search_clk)
  );

  visor_clock_gate u_gate_word (
    .clk    (clk),
    .en     (word_enable),
    .test_en(scan_en),
    .gclk   (word_clk)
  );

  visor_clock_gate u_gate_feed (
    .clk    (clk),
    .en     (feed_enable),
    .test_en(scan_en),
    .gclk   (feed_clk)
  );

  visor_clock_gate u_gate_check (
    .clk    (clk),
    .en     (check_enable),
    .test_en(scan_en),
    .gclk   (check_clk)
  );

  // input, forward and feed registers
  visor_lane_input u_input (
    .clk          (clk),
    .feed_clk     (feed_clk),
    .clear        (clear),
    .clear_next   (clear_next),
    .s_smp_data   (s_smp_data),
    .s_smp_valid  (s_smp_valid),
    .s_smp_ctrl   (s_smp_ctrl),
    .m_smp_data   (m_smp_data),
    .m_smp_valid  (m_smp_valid),
    .m_smp_ctrl   (m_smp_ctrl),
    .m_smp_cnt    (m_smp_cnt),
    .s1_sample    (s1_sample),
    .s1_count     (s1_count),
    .feed_valid   (feed_valid),
    .feed_current (feed_current),
    .feed_previous(feed_previous)
  );

  // search commands and steps
  visor_lane_schedule #(
    .LAGS(LAGS)
  ) u_schedule (
    .clk          (clk),
    .clear        (clear),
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

  visor_lane_coefficients #(
    .TAPS(TAPS)
  ) u_coefficients (
    .clk         (word_clk),
    .count_low   (s1_count[3:0]),
    .entry_id    (entry_id),
    .entry_word  (entry_word),
    .taps        (taps),
    .start_values(start_values)
  );

  // lag slots
  for (genvar s = 0; s < LAGS; s++) begin : g_slot
    visor_lag_slot #(
      .SLOT(s),
      .TAPS(TAPS)
    ) u_slot (
      .clk          (search_clk),
      .word_clk     (word_clk),
      .clear        (clear),
      .feed_valid   (feed_valid),
      .feed_current (feed_current),
      .feed_previous(feed_previous),
      .taps         (taps),
      .start_values (start_values),
      .start        (slot_start[s]),
      .start_entry  (start_entry),
      .start_offset (start_offset),
      .start_last   (start_last),
      .close        (close[s]),
      .acc          (acc[s]),
      .close_window (close_window[s]),
      .close_last   (close_last[s])
    );
  end

  visor_lane_step_best #(
    .LAGS(LAGS)
  ) u_step_best (
    .clk         (search_clk),
    .clear       (clear),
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

  // check slot
  visor_check_slot u_check (
    .clk          (clk),
    .check_clk    (check_clk),
    .clear        (clear),
    .clear_next   (clear_next),
    .s_chk_valid  (s_chk_valid),
    .s_chk_ready  (s_chk_ready),
    .s_chk_id     (s_chk_id),
    .s_chk_phase  (s_chk_phase),
    .s_chk_en     (s_chk_en),
    .s1_sample    (s1_sample),
    .s1_count     (s1_count),
    .feed_valid   (feed_valid),
    .feed_current (feed_current),
    .feed_previous(feed_previous),
    .armed        (check_armed),
    .busy         (check_busy),
    .report_valid (check_valid),
    .report_id    (check_id),
    .report_metric(check_metric),
    .report_phase (check_phase),
    .report_swap  (check_swap)
  );

  // reports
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

endmodule
