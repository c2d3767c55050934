// Sequencer views for the swap-bit proof

module swap_sequencer_view #(
  parameter bit FREE_SEARCH_SWAP = 0,
  parameter bit FREE_CHECK_SWAP = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             mode,
  input  logic [15:0]      thresh,
  input  logic [3:0]       miss_limit,
  input  logic [3:0]       lane_en,
  input  logic [15:0]      id_mask,
  input  logic             config_updated,
  input  logic [3:0]       pk_valid,
  output logic [3:0]       pk_ready,
  input  logic [3:0]       pk_kind,
  input  logic [3:0][3:0]  pk_id,
  input  logic [3:0][15:0] pk_metric,
  input  logic [3:0][10:0] pk_phase,
  input  logic [3:0]       pk_swap,
  input  logic [3:0]       search_swap,
  output logic [3:0]       cmd_valid,
  input  logic [3:0]       cmd_ready,
  output logic [3:0][3:0]  cmd_id,
  output logic [3:0][3:0]  cmd_group,
  output logic [3:0]       chk_valid,
  input  logic [3:0]       chk_ready,
  output logic [3:0][3:0]  chk_id,
  output logic [3:0][10:0] chk_phase,
  output logic [3:0]       chk_en,
  output logic [3:0]       set_valid,
  output logic [3:0]       set_active,
  output logic [3:0]       set_swap,
  output logic [3:0][10:0] set_phase,
  output logic [3:0][3:0]  set_id,
  output logic [3:0]       locked
);

  logic       primed = 1'b0;
  logic [3:0] swap_in;

  // reset at the first clock edge
  always_ff @(posedge clk) begin
    primed <= 1'b1;
  end

  // A search report (kind 0) carries a free swap bit in the second view.
  assign swap_in = !FREE_SEARCH_SWAP ? pk_swap
                 : FREE_CHECK_SWAP ? search_swap
                 : (pk_kind & pk_swap) | (~pk_kind & search_swap);

  visor_sequencer u_sequencer (
    .clk           (clk),
    .rst           (rst | ~primed),
    .flush         (flush),
    .mode          (mode),
    .thresh        (thresh),
    .miss_limit    (miss_limit),
    .lane_en       (lane_en),
    .id_mask       (id_mask),
    .config_updated(config_updated),
    .pk_valid      (pk_valid),
    .pk_ready      (pk_ready),
    .pk_kind       (pk_kind),
    .pk_id         (pk_id),
    .pk_metric     (pk_metric),
    .pk_phase      (pk_phase),
    .pk_swap       (swap_in),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_id        (cmd_id),
    .cmd_group     (cmd_group),
    .chk_valid     (chk_valid),
    .chk_ready     (chk_ready),
    .chk_id        (chk_id),
    .chk_phase     (chk_phase),
    .chk_en        (chk_en),
    .set_valid     (set_valid),
    .set_active    (set_active),
    .set_swap      (set_swap),
    .set_phase     (set_phase),
    .set_id        (set_id),
    .locked        (locked)
  );

endmodule

module swap_sequencer_gold #(
  parameter bit FREE_CHECK_SWAP = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             mode,
  input  logic [15:0]      thresh,
  input  logic [3:0]       miss_limit,
  input  logic [3:0]       lane_en,
  input  logic [15:0]      id_mask,
  input  logic             config_updated,
  input  logic [3:0]       pk_valid,
  output logic [3:0]       pk_ready,
  input  logic [3:0]       pk_kind,
  input  logic [3:0][3:0]  pk_id,
  input  logic [3:0][15:0] pk_metric,
  input  logic [3:0][10:0] pk_phase,
  input  logic [3:0]       pk_swap,
  input  logic [3:0]       search_swap,
  output logic [3:0]       cmd_valid,
  input  logic [3:0]       cmd_ready,
  output logic [3:0][3:0]  cmd_id,
  output logic [3:0][3:0]  cmd_group,
  output logic [3:0]       chk_valid,
  input  logic [3:0]       chk_ready,
  output logic [3:0][3:0]  chk_id,
  output logic [3:0][10:0] chk_phase,
  output logic [3:0]       chk_en,
  output logic [3:0]       set_valid,
  output logic [3:0]       set_active,
  output logic [3:0]       set_swap,
  output logic [3:0][10:0] set_phase,
  output logic [3:0][3:0]  set_id,
  output logic [3:0]       locked
);

  swap_sequencer_view #(.FREE_SEARCH_SWAP(0)) u_view (.*);

endmodule

module swap_sequencer_free #(
  parameter bit FREE_CHECK_SWAP = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             mode,
  input  logic [15:0]      thresh,
  input  logic [3:0]       miss_limit,
  input  logic [3:0]       lane_en,
  input  logic [15:0]      id_mask,
  input  logic             config_updated,
  input  logic [3:0]       pk_valid,
  output logic [3:0]       pk_ready,
  input  logic [3:0]       pk_kind,
  input  logic [3:0][3:0]  pk_id,
  input  logic [3:0][15:0] pk_metric,
  input  logic [3:0][10:0] pk_phase,
  input  logic [3:0]       pk_swap,
  input  logic [3:0]       search_swap,
  output logic [3:0]       cmd_valid,
  input  logic [3:0]       cmd_ready,
  output logic [3:0][3:0]  cmd_id,
  output logic [3:0][3:0]  cmd_group,
  output logic [3:0]       chk_valid,
  input  logic [3:0]       chk_ready,
  output logic [3:0][3:0]  chk_id,
  output logic [3:0][10:0] chk_phase,
  output logic [3:0]       chk_en,
  output logic [3:0]       set_valid,
  output logic [3:0]       set_active,
  output logic [3:0]       set_swap,
  output logic [3:0][10:0] set_phase,
  output logic [3:0][3:0]  set_id,
  output logic [3:0]       locked
);

  swap_sequencer_view #(.FREE_SEARCH_SWAP(1), .FREE_CHECK_SWAP(FREE_CHECK_SWAP)) u_view (.*);

endmodule
