// Search sequencer and peak selection

module visor_sequencer
  import visor_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             mode,

  // configuration
  input  logic [15:0]      thresh,
  input  logic [3:0]       miss_limit,
  input  logic [3:0]       lane_en,
  input  logic [15:0]      id_mask,
  input  logic             config_updated,

  // lane reports
  input  logic [3:0]       pk_valid,
  output logic [3:0]       pk_ready,
  input  logic [3:0]       pk_kind,
  input  logic [3:0][3:0]  pk_id,
  input  logic [3:0][15:0] pk_metric,
  input  logic [3:0][10:0] pk_phase,
  input  logic [3:0]       pk_swap,

  // lane search commands
  output logic [3:0]       cmd_valid,
  input  logic [3:0]       cmd_ready,
  output logic [3:0][3:0]  cmd_id,
  output logic [3:0][3:0]  cmd_group,

  // lane check commands
  output logic [3:0]       chk_valid,
  input  logic [3:0]       chk_ready,
  output logic [3:0][3:0]  chk_id,
  output logic [3:0][10:0] chk_phase,
  output logic [3:0]       chk_en,

  // deframer settings
  output logic [3:0]       set_valid,
  output logic [3:0]       set_active,
  output logic [3:0]       set_swap,
  output logic [3:0][10:0] set_phase,
  output logic [3:0][3:0]  set_id,

  output logic [3:0]       locked
);

  localparam int REPORT_BITS = 33;

  logic                         restart;
  logic [3:0]                   head_valid;
  logic [3:0][REPORT_BITS-1:0]  head_data;
  logic [3:0]                   pop;

  // select stage
  logic [1:0]  select_lane;
  logic        select_kind;
  logic [3:0]  select_id;
  logic [10:0] select_phase;
  logic        select_swap;
  logic [15:0] select_metric;

  // decision stage registers
  logic        decide_valid;
  logic [1:0]  decide_lane;
  logic        decide_kind;
  logic [3:0]  decide_id;
  logic [10:0] decide_phase;
  logic        decide_swap;
  logic [15:0] decide_metric;
  logic        decide_pass;
  logic        decide_in_mask;
  logic [3:0]  decide_same_id;
  logic [3:0]  decide_beats;
  logic        decide_same_id_previous;
  logic        decide_beats_previous;
  logic        previous_take;
  logic [1:0]  previous_lane;

  // decision
  logic [3:0]  same_id;
  logic [3:0]  beats;
  logic [3:0]  blocks;
  logic [3:0]  ousts;
  logic        accept;
  logic [3:0]  take;
  logic [3:0]  displace;
  logic [3:0]  check;

  // lane state
  logic [3:0]       searching;
  logic [3:0]       confirming;
  logic [3:0][3:0]  armed_id;
  logic [3:0][15:0] armed_metric;

  assign restart = rst | flush;
  assign pk_ready = {4{~restart}};

  // hold each lane's reports
  for (genvar k = 0; k < 4; k++) begin : g_queue
    visor_report_queue #(
      .WIDTH(REPORT_BITS)
    ) u_queue (
      .clk       (clk),
      .clear     (restart),
      .push      (pk_valid[k] & pk_ready[k]),
      .push_data ({pk_kind[k], pk_id[k], pk_phase[k], pk_swap[k], pk_metric[k]}),
      .pop       (pop[k]),
      .head_valid(head_valid[k]),
      .head_data (head_data[k])
    );
  end

  // take one report a cycle in lane order
  always_comb begin
    select_lane = 2'd3;
    for (int k = 2; k >= 0; k--) begin
      if (head_valid[k]) begin
        select_lane = 2'(k);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pop[k] = head_valid[k] & (select_lane == 2'(k)) & ~restart;
    end
  end

  assign {select_kind, select_id, select_phase, select_swap, select_metric} = head_data[select_lane];

  // compare against the claims as they stand and against the report ahead
  always_ff @(posedge clk) begin
    if (restart) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= |head_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_lane <= select_lane;
    decide_kind <= select_kind;
    decide_id <= select_id;
    decide_phase <= select_phase;
    decide_swap <= select_swap;
    decide_metric <= select_metric;
    decide_pass <= select_metric >= thresh;
    decide_in_mask <= id_mask[select_id];
    for (int j = 0; j < 4; j++) begin
      decide_same_id[j] <= select_id == armed_id[j];
      decide_beats[j] <= (select_metric > armed_metric[j])
                       | ((select_metric == armed_metric[j]) & (select_lane < 2'(j)));
    end
    decide_same_id_previous <= select_id == decide_id;
    decide_beats_previous <= (select_metric > decide_metric)
                           | ((select_metric == decide_metric) & (select_lane < decide_lane));
  end

  // A candidate taken in the previous cycle is not yet in the compare
  // above, so use the compare against that report for its lane.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (previous_take && previous_lane == 2'(j)) begin
        same_id[j] = decide_same_id_previous;
        beats[j] = decide_beats_previous;
      end else begin
        same_id[j] = decide_same_id[j];
        beats[j] = decide_beats[j];
      end
    end
  end

  // claim table
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      blocks[j] = (decide_lane != 2'(j)) & same_id[j] & (locked[j] | (confirming[j] & ~beats[j]));
      ousts[j] = (decide_lane != 2'(j)) & same_id[j] & confirming[j] & beats[j];
    end
  end

  assign accept = decide_valid & ~restart & ~decide_kind & decide_pass & decide_in_mask
                & searching[decide_lane] & lane_en[decide_lane] & ~|blocks;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      take[k] = accept & (decide_lane == 2'(k));
      displace[k] = accept & ousts[k];
      check[k] = decide_valid & ~restart & decide_kind & (decide_lane == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      previous_take <= 1'b0;
    end else begin
      previous_take <= accept;
    end
  end

  always_ff @(posedge clk) begin
    previous_lane <= decide_lane;
  end

  // per-lane state and commands
  for (genvar k = 0; k < 4; k++) begin : g_lane
    visor_lane_sequencer u_lane_sequencer (
      .clk           (clk),
      .rst           (rst),
      .restart       (restart),
      .mode          (mode),
      .lane_enable   (lane_en[k]),
      .id_mask       (id_mask),
      .config_updated(config_updated),
      .miss_limit    (miss_limit),
      .take          (take[k]),
      .displace      (displace[k]),
      .check         (check[k]),
      .report_pass   (decide_pass),
      .report_id     (decide_id),
      .report_phase  (decide_phase),
      .report_swap   (decide_swap),
      .report_metric (decide_metric),
      .searching     (searching[k]),
      .confirming    (confirming[k]),
      .locked        (locked[k]),
      .armed_id      (armed_id[k]),
      .armed_metric  (armed_metric[k]),
      .cmd_valid     (cmd_valid[k]),
      .cmd_ready     (cmd_ready[k]),
      .cmd_id        (cmd_id[k]),
      .cmd_group     (cmd_group[k]),
      .chk_valid     (chk_valid[k]),
      .chk_ready     (chk_ready[k]),
      .chk_id        (chk_id[k]),
      .chk_phase     (chk_phase[k]),
      .chk_en        (chk_en[k]),
      .set_valid     (set_valid[k]),
      .set_active    (set_active[k]),
      .set_swap      (set_swap[k]),
      .set_phase     (set_phase[k]),
      .set_id        (set_id[k])
    );
  end

endmodule
