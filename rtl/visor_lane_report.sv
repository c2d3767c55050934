// Lane report link

module visor_lane_report
  import visor_pkg::*;
(
  input  logic                   clk,
  input  logic                   clear,
  input  logic                   clear_next,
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
  input  logic                   m_pk_ready,
  output logic                   m_pk_kind,
  output logic [ID_BITS-1:0]     m_pk_id,
  output logic [METRIC_BITS-1:0] m_pk_metric,
  output logic [PHASE_BITS-1:0]  m_pk_phase,
  output logic                   m_pk_swap
);

  // kind, id, metric, phase, swap
  localparam int REPORT_BITS = 1 + ID_BITS + METRIC_BITS + PHASE_BITS + 1;

  logic                   free;
  logic [REPORT_BITS-1:0] search_new;
  logic [REPORT_BITS-1:0] check_new;
  logic [REPORT_BITS-1:0] search_held;
  logic [REPORT_BITS-1:0] check_held;
  logic                   search_full;
  logic                   check_full;
  logic                   send_check_held;
  logic                   send_check_new;
  logic                   send_search_held;
  logic                   send_search_new;
  logic                   store_check;
  logic                   store_search;

  assign search_new = {1'b0, search_id, search_metric, search_phase, search_swap};
  assign check_new = {1'b1, check_id, check_metric, check_phase, check_swap};

  // pick the next report
  // Check reports go first, and within a kind the held report is older than a new one.
  assign free = ~m_pk_valid | m_pk_ready;
  assign send_check_held = free & check_full;
  assign send_check_new = free & ~check_full & check_valid;
  assign send_search_held = free & ~check_full & ~check_valid & search_full;
  assign send_search_new = free & ~check_full & ~check_valid & ~search_full & search_valid;

  // hold one report of each kind
  // A report that finds the buffer of its kind still full is dropped.
  assign store_check = check_valid & ~send_check_new & (~check_full | send_check_held);
  assign store_search = search_valid & ~send_search_new & (~search_full | send_search_held);

  always_ff @(posedge clk) begin
    if (clear) begin
      check_full <= 1'b0;
      search_full <= 1'b0;
    end else begin
      check_full <= store_check | (check_full & ~send_check_held);
      search_full <= store_search | (search_full & ~send_search_held);
    end
    if (store_check) begin
      check_held <= check_new;
    end
    if (store_search) begin
      search_held <= search_new;
    end
  end

  // drive the link from a register
  // Valid falls from clear_next in the cycle in which clear rises, so the port needs no gate.
  always_ff @(posedge clk) begin
    if (clear | clear_next) begin
      m_pk_valid <= 1'b0;
    end else if (free) begin
      m_pk_valid <= send_check_held | send_check_new | send_search_held | send_search_new;
    end
    if (send_check_held) begin
      {m_pk_kind, m_pk_id, m_pk_metric, m_pk_phase, m_pk_swap} <= check_held;
    end else if (send_check_new) begin
      {m_pk_kind, m_pk_id, m_pk_metric, m_pk_phase, m_pk_swap} <= check_new;
    end else if (send_search_held) begin
      {m_pk_kind, m_pk_id, m_pk_metric, m_pk_phase, m_pk_swap} <= search_held;
    end else if (send_search_new) begin
      {m_pk_kind, m_pk_id, m_pk_metric, m_pk_phase, m_pk_swap} <= search_new;
    end
    if (clear) begin
      m_pk_kind <= 1'b0;
    end
  end

endmodule
