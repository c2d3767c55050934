// Search and lock state of one lane

module visor_lane_sequencer
  import visor_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        mode,
  input  logic        lane_enable,
  input  logic [15:0] id_mask,
  input  logic        config_updated,
  input  logic [3:0]  miss_limit,

  // decided report
  input  logic        take,
  input  logic        displace,
  input  logic        check,
  input  logic        report_pass,
  input  logic [3:0]  report_id,
  input  logic [10:0] report_phase,
  input  logic        report_swap,
  input  logic [15:0] report_metric,

  // claim on an ID
  output logic        confirming,
  output logic        locked,
  output logic        searching,
  output logic [3:0]  armed_id,
  output logic [15:0] armed_metric,

  // search commands
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [3:0]  cmd_id,
  output logic [3:0]  cmd_group,

  // check commands
  output logic        chk_valid,
  input  logic        chk_ready,
  output logic [3:0]  chk_id,
  output logic [10:0] chk_phase,
  output logic        chk_en,

  // deframer settings
  output logic        set_valid,
  output logic        set_active,
  output logic        set_swap,
  output logic [10:0] set_phase,
  output logic [3:0]  set_id
);

  typedef enum logic [1:0] {
    OFF,
    SEARCH,
    CONFIRM,
    LOCKED
  } lane_state_t;

  lane_state_t state;
  logic [10:0] armed_phase;
  logic        armed_swap;
  logic [3:0]  miss_count;
  logic [1:0]  warm_valid;
  logic [3:0]  warm_id [2];
  logic [3:0]  pointer_id;
  logic [3:0]  pointer_group;
  logic [3:0]  pointer_next_id;
  logic        pointer_hold;

  logic        armed_match;
  logic        confirm_hit;
  logic        confirm_miss;
  logic        locked_hit;
  logic        locked_miss;
  logic        miss_limit_reached;
  logic        lose_lock;
  logic        swap_change;
  logic        switch_off;
  logic        switch_on;
  logic        release_candidate;
  logic        disarm;
  logic        deactivate;
  logic [3:0]  warm_start;
  logic        pointer_in_mask;
  logic        issue;
  logic [3:0]  issue_id;
  logic [3:0]  issue_group;

  assign searching = (state == SEARCH);
  assign confirming = (state == CONFIRM);
  assign locked = (state == LOCKED);

  // classify a check report against the armed ID and phase
  assign armed_match = check & (report_id == armed_id) & (report_phase == armed_phase);
  assign confirm_hit = armed_match & confirming & report_pass;
  assign confirm_miss = armed_match & confirming & ~report_pass;
  assign locked_hit = armed_match & locked & report_pass;
  assign locked_miss = armed_match & locked & ~report_pass;
  assign miss_limit_reached = ({1'b0, miss_count} + 5'd1) >= {1'b0, miss_limit};
  assign lose_lock = locked_miss & miss_limit_reached;
  assign swap_change = locked_hit & (report_swap != armed_swap);

  // lane enable and candidate release
  assign switch_off = ~lane_enable & (state != OFF);
  assign switch_on = lane_enable & (state == OFF);
  assign release_candidate = displace | confirm_miss;
  assign disarm = (switch_off & (confirming | locked)) | release_candidate | lose_lock;
  assign deactivate = (switch_off & locked) | lose_lock;

  // lane state
  always_ff @(posedge clk) begin
    if (restart) begin
      state <= lane_enable ? SEARCH : OFF;
    end else if (switch_off) begin
      state <= OFF;
    end else if (switch_on) begin
      state <= SEARCH;
    end else if (take) begin
      state <= CONFIRM;
    end else if (release_candidate || lose_lock) begin
      state <= SEARCH;
    end else if (confirm_hit) begin
      state <= LOCKED;
    end
  end

  // candidate and lock parameters
  always_ff @(posedge clk) begin
    if (rst) begin
      armed_id <= '0;
      armed_phase <= '0;
      armed_swap <= 1'b0;
    end else if (take) begin
      armed_id <= report_id;
      armed_phase <= report_phase;
      armed_swap <= report_swap;
    end else if (confirm_hit || swap_change) begin
      armed_swap <= report_swap;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      armed_metric <= report_metric;
    end
  end

  // consecutive misses under lock
  always_ff @(posedge clk) begin
    if (confirm_hit || locked_hit) begin
      miss_count <= '0;
    end else if (locked_miss) begin
      miss_count <= miss_count + 4'd1;
    end
  end

  // last locked ID for each mode
  always_ff @(posedge clk) begin
    if (rst) begin
      warm_valid <= '0;
    end else if (confirm_hit && !switch_off) begin
      warm_valid[mode] <= 1'b1;
      warm_id[mode] <= armed_id;
    end
  end

  assign warm_start = warm_valid[mode] ? warm_id[mode] : 4'd0;

  // next ID of the mask after the pointer, in rising order with wrap
  function automatic logic [3:0] next_in_mask(logic [3:0] id, logic [15:0] mask);
    logic [15:0] rotated;
    logic [3:0]  offset;
    for (int i = 0; i < 16; i++) begin
      rotated[i] = mask[id + 4'(i) + 4'd1];
    end
    offset = 4'd15;
    for (int i = 14; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = 4'(i);
      end
    end
    return id + offset + 4'd1;
  endfunction

  always_ff @(posedge clk) begin
    pointer_next_id <= next_in_mask(pointer_id, id_mask);
  end

  // Check the pointer against the mask at each command, so an ID that
  // has left the mask moves on to the next one in that command.
  assign pointer_in_mask = id_mask[pointer_id];
  assign issue = (searching | confirming) & lane_enable & ~restart & ~confirm_hit
               & ~pointer_hold & ~config_updated & ~cmd_valid & cmd_ready;
  assign issue_id = pointer_in_mask ? pointer_id : pointer_next_id;
  assign issue_group = pointer_in_mask ? pointer_group : 4'd0;

  // A command that moved on used group 0, so continue at group 1. GROUPS
  // is above 1 for every LAGS from 6 to 11.
  always_ff @(posedge clk) begin
    if (restart || switch_on || lose_lock) begin
      pointer_id <= warm_start;
      pointer_group <= '0;
    end else if (issue) begin
      if (!pointer_in_mask) begin
        pointer_id <= pointer_next_id;
        pointer_group <= 4'd1;
      end else if (pointer_group == 4'(GROUPS - 1)) begin
        pointer_id <= pointer_next_id;
        pointer_group <= '0;
      end else begin
        pointer_group <= pointer_group + 4'd1;
      end
    end
  end

  // The registered next ID trails a new pointer by one cycle, so hold the
  // pointer for that cycle. Reset and flush last longer than a cycle and
  // need no hold, and a mask update holds it through config_updated.
  always_ff @(posedge clk) begin
    pointer_hold <= ~restart & (switch_on | lose_lock);
  end

  // search command to the lane
  always_ff @(posedge clk) begin
    if (restart) begin
      cmd_valid <= 1'b0;
    end else if (issue) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_id <= issue_id;
      cmd_group <= issue_group;
    end
  end

  // check command to the lane
  always_ff @(posedge clk) begin
    if (rst) begin
      chk_valid <= 1'b0;
      chk_id <= '0;
      chk_phase <= '0;
      chk_en <= 1'b0;
    end else if (restart) begin
      chk_valid <= 1'b0;
    end else if (disarm) begin
      chk_valid <= 1'b1;
      chk_en <= 1'b0;
    end else if (take) begin
      chk_valid <= 1'b1;
      chk_id <= report_id;
      chk_phase <= report_phase;
      chk_en <= 1'b1;
    end else if (chk_ready) begin
      chk_valid <= 1'b0;
    end
  end

  // The channel clears its deframer on reset and flush by itself, so
  // settings are sent only on a lock, a swap change or a lost lock.
  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 1'b0;
      set_active <= 1'b0;
      set_swap <= 1'b0;
      set_phase <= '0;
      set_id <= '0;
    end else if (restart) begin
      set_valid <= 1'b0;
    end else if (deactivate) begin
      set_valid <= 1'b1;
      set_active <= 1'b0;
    end else if ((confirm_hit && !switch_off) || swap_change) begin
      set_valid <= 1'b1;
      set_active <= 1'b1;
      set_swap <= report_swap;
      set_phase <= armed_phase;
      set_id <= armed_id;
    end else begin
      set_valid <= 1'b0;
    end
  end

endmodule
