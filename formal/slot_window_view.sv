// Lag slot outputs as the step tracker reads them, for the window-bit proof

module slot_window_view
  import visor_lane_pkg::*;
#(
  parameter bit MUTANT = 0,
  parameter bit EVERY_CYCLE = 0,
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
  output logic [7:0][HALF_BITS-1:0]                  correlator_inputs,
  output logic [4:0]                                 close_window_read,
  output logic                                       close_last_read
);

  logic [4:0] close_window;
  logic       close_last;

  if (MUTANT) begin : g_mutant
    visor_lag_slot_mutant #(
      .SLOT(0),
      .TAPS(TAPS)
    ) u_slot (
      .clk          (clk),
      .word_clk     (word_clk),
      .clear        (clear),
      .feed_valid   (feed_valid),
      .feed_current (feed_current),
      .feed_previous(feed_previous),
      .taps         (taps),
      .start_values (start_values),
      .start        (start),
      .start_entry  (start_entry),
      .start_offset (start_offset),
      .start_last   (start_last),
      .close        (close),
      .acc          (correlator_inputs),
      .close_window (close_window),
      .close_last   (close_last)
    );
  end else begin : g_gold
    visor_lag_slot #(
      .SLOT(0),
      .TAPS(TAPS)
    ) u_slot (
      .clk          (clk),
      .word_clk     (word_clk),
      .clear        (clear),
      .feed_valid   (feed_valid),
      .feed_current (feed_current),
      .feed_previous(feed_previous),
      .taps         (taps),
      .start_values (start_values),
      .start        (start),
      .start_entry  (start_entry),
      .start_offset (start_offset),
      .start_last   (start_last),
      .close        (close),
      .acc          (correlator_inputs),
      .close_window (close_window),
      .close_last   (close_last)
    );
  end

  // The step tracker reads the window and last flags only with close, as its class tag does.
  // The bad case compares them in every cycle.
  assign close_window_read = (close | EVERY_CYCLE) ? close_window : 5'd0;
  assign close_last_read = (close | EVERY_CYCLE) & close_last;

endmodule

module slot_window_gold
  import visor_lane_pkg::*;
#(
  parameter bit EVERY_CYCLE = 0,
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
  output logic [7:0][HALF_BITS-1:0]                  correlator_inputs,
  output logic [4:0]                                 close_window_read,
  output logic                                       close_last_read
);

  slot_window_view #(.MUTANT(0), .EVERY_CYCLE(EVERY_CYCLE), .TAPS(TAPS)) u_view (.*);

endmodule

module slot_window_mutant
  import visor_lane_pkg::*;
#(
  parameter bit EVERY_CYCLE = 0,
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
  output logic [7:0][HALF_BITS-1:0]                  correlator_inputs,
  output logic [4:0]                                 close_window_read,
  output logic                                       close_last_read
);

  slot_window_view #(.MUTANT(1), .EVERY_CYCLE(EVERY_CYCLE), .TAPS(TAPS)) u_view (.*);

endmodule
