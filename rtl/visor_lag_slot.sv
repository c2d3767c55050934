// Search lag slot

module visor_lag_slot
  import visor_lane_pkg::*;
#(
  parameter int SLOT = 0,
  parameter int TAPS = 4
) (
  input  logic                                       clk,
  input  logic                                       word_clk,
  input  logic                                       clear,
  input  logic                                       feed_valid,
  input  logic [127:0]                               feed_current,
  input  logic [127:32]                              feed_previous,
  input  logic [1:0][TAPS-1:0][COEFFICIENT_BITS-1:0] taps,
  input  logic [1:0][3:0][6:0]                       start_values,
  input  logic                                       start,
  input  logic                                       start_entry,
  input  logic [1:0]                                 start_offset,
  input  logic [3:0]                                 start_last,
  output logic                                       close,
  output logic [7:0][HALF_BITS-1:0]                  acc,
  output logic [4:0]                                 close_window,
  output logic                                       close_last
);

  // possible slot starts after the step's first word
  localparam int NEAR_TAP = (SLOT + 3) / 4;
  localparam int FAR_TAP = (SLOT + 6) / 4;

  logic                        busy;
  logic [3:0]                  word;
  logic [4:0]                  window;
  logic [1:0]                  align;
  logic                        entry;
  logic                        far_tap;
  logic                        last_slot;
  logic [2:0]                  delay;
  logic [COEFFICIENT_BITS-1:0] coefficients;
  logic                        enable;
  logic                        close_next;
  logic [4:0]                  window_next;
  logic                        last_next;

  assign delay = 3'((int'(start_offset) + SLOT + 3) / 4);

  // track the window word
  // The state describes the word in the feed register. Its clock ticks only on sample
  // words, so the state holds through idle cycles.
  always_ff @(posedge word_clk) begin
    if (clear) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      word <= '0;
      window <= '0;
      align <= 2'(int'(start_offset) + SLOT);
      entry <= start_entry;
      far_tap <= int'(delay) != NEAR_TAP;
      last_slot <= int'(start_last) == SLOT;
    end else if (busy) begin
      busy <= ~(&word & &window);
      word <= word + 1'b1;
      window <= window + 5'(&word);
    end
  end

  // pick the training signs of this window word
  assign coefficients = taps[entry][far_tap ? FAR_TAP : NEAR_TAP];

  assign enable = feed_valid & busy;

  visor_correlator u_correlator (
    .clk          (clk),
    .feed_current (feed_current),
    .feed_previous(feed_previous),
    .align        (align),
    .coefficients (coefficients),
    .start_value  (start_values[entry]),
    .enable       (enable),
    .first        (word == 4'd0),
    .acc          (acc)
  );

  // flag a closed window
  always_ff @(posedge clk) begin
    if (clear) begin
      close_next <= 1'b0;
      close <= 1'b0;
    end else begin
      close_next <= enable & (&word);
      close <= close_next;
    end
    window_next <= window;
    close_window <= window_next;
    last_next <= last_slot & (&window);
    close_last <= last_next;
  end

  // The check below waits for the first clear, because busy holds its power-up value until then.
  // Simulators also run pass actions on vacuous successes, so the action tests clear.
  bit clear_seen = 1'b0;

  clear_stops_slot: assert property (@(posedge word_clk) clear |=> !busy)
    if ($sampled(clear)) clear_seen = 1'b1;

  // no start inside a running step
  assert property (@(posedge word_clk) disable iff (clear !== 1'b0 || !clear_seen) !start || !busy || (&word && &window));

endmodule
