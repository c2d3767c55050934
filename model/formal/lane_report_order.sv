// Lane report link order

module lane_report_order
  import visor_pkg::*;
(
  input logic                   clk,
  input logic                   search_valid,
  input logic [ID_BITS-1:0]     search_id,
  input logic [METRIC_BITS-1:0] search_metric,
  input logic [PHASE_BITS-1:0]  search_phase,
  input logic                   search_swap,
  input logic                   check_valid,
  input logic [ID_BITS-1:0]     check_id,
  input logic [METRIC_BITS-1:0] check_metric,
  input logic [PHASE_BITS-1:0]  check_phase,
  input logic                   check_swap,
  input logic                   m_pk_ready
);

  localparam int PAYLOAD_BITS = ID_BITS + METRIC_BITS + PHASE_BITS + 1;

  logic                    started = 1'b0;
  logic                    clear;
  logic                    clear_next;
  logic                    m_pk_valid;
  logic                    m_pk_kind;
  logic [ID_BITS-1:0]      m_pk_id;
  logic [METRIC_BITS-1:0]  m_pk_metric;
  logic [PHASE_BITS-1:0]   m_pk_phase;
  logic                    m_pk_swap;
  logic                    last_search;
  logic                    last_check;
  logic                    taken;
  logic [PAYLOAD_BITS-1:0] link_payload;

  // one clear cycle at the start, then a run without clear
  assign clear = ~started;
  assign clear_next = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_search <= search_valid;
    last_check <= check_valid;
  end

  visor_lane_report dut (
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

  // limit the sources to what the lane makes
  // Step reports are a step apart and check windows 16 words apart, so neither kind
  // reports in two cycles in a row. No source reports in the clear.
  always_comb begin
    if (started) begin
      assume (!(search_valid && last_search));
      assume (!(check_valid && last_check));
    end else begin
      assume (!search_valid && !check_valid);
    end
`ifndef STALLS
    assume (m_pk_ready);
`endif
  end

  assign taken = m_pk_valid & m_pk_ready;
  assign link_payload = {m_pk_id, m_pk_metric, m_pk_phase, m_pk_swap};

  // keep each kind's reports in the order made
  logic [3:0][PAYLOAD_BITS-1:0] search_queue;
  logic [3:0][PAYLOAD_BITS-1:0] check_queue;
  logic [2:0]                   search_count;
  logic [2:0]                   check_count;
  logic [1:0]                   search_age;
  logic [1:0]                   check_age;
  logic                         search_pop;
  logic                         check_pop;

  assign search_pop = taken & ~m_pk_kind;
  assign check_pop = taken & m_pk_kind;

  always_ff @(posedge clk) begin
    if (!started) begin
      search_count <= '0;
      check_count <= '0;
      search_age <= '0;
      check_age <= '0;
    end else begin
      search_count <= search_count + 3'(search_valid) - 3'(search_pop);
      check_count <= check_count + 3'(check_valid) - 3'(check_pop);
      if (search_pop) begin
        for (int i = 0; i < 3; i++) begin
          search_queue[i] <= search_queue[i+1];
        end
        if (search_valid) begin
          search_queue[search_count - 3'd1] <= {search_id, search_metric, search_phase, search_swap};
        end
      end else if (search_valid) begin
        search_queue[search_count] <= {search_id, search_metric, search_phase, search_swap};
      end
      if (check_pop) begin
        for (int i = 0; i < 3; i++) begin
          check_queue[i] <= check_queue[i+1];
        end
        if (check_valid) begin
          check_queue[check_count - 3'd1] <= {check_id, check_metric, check_phase, check_swap};
        end
      end else if (check_valid) begin
        check_queue[check_count] <= {check_id, check_metric, check_phase, check_swap};
      end
      search_age <= (search_count == 0 || search_pop) ? 2'd0 : search_age + 2'd1;
      check_age <= (check_count == 0 || check_pop) ? 2'd0 : check_age + 2'd1;
    end
  end

  // Every report taken must be the oldest of its kind not yet taken, no report may wait
  // more than two cycles on the link or in a buffer, and at most two of a kind are held.
  always_comb begin
    if (started) begin
      assert (!search_pop || (search_count != 0 && link_payload == search_queue[0]));
      assert (!check_pop || (check_count != 0 && link_payload == check_queue[0]));
      assert (search_count <= 3'd2 && check_count <= 3'd2);
      assert (search_age <= 2'd2 && check_age <= 2'd2);
    end
  end

endmodule
