// Correlator stand-in that shows its inputs

// The slot proofs read this module in place of visor_correlator. Its accumulators are a
// function of these inputs and of the feed, which both copies share, so equal inputs in every
// cycle give equal accumulators.
module visor_correlator
  import visor_lane_pkg::*;
(
  input  logic                        clk,
  input  logic [127:0]                feed_current,
  input  logic [127:32]               feed_previous,
  input  logic [1:0]                  align,
  input  logic [COEFFICIENT_BITS-1:0] coefficients,
  input  logic [3:0][6:0]             start_value,
  input  logic                        enable,
  input  logic                        first,
  output logic [7:0][HALF_BITS-1:0]   acc
);

  assign acc = (8 * HALF_BITS)'({enable, first, align, coefficients, start_value});

endmodule
