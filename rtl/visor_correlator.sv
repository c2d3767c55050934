// Correlator block of one slot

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

  localparam int SUM_BITS = 10;

  logic [7:1][31:0]         joined;
  logic [3:0][31:0]         stream;
  logic [7:0][SUM_BITS-1:0] sums;
  logic [7:0][SUM_BITS-1:0] sums_q;
  logic                     first_q;
  logic                     sign_i;
  logic                     sign_q;
  logic                     opposite;
  logic [7:0]               value_i;
  logic [7:0]               value_q;
  logic [7:0]               half_sum;
  logic [7:0]               half_difference;

  // realign the stream to the window
  // Alignment 0 is a window that starts on a word boundary, so it takes the current word whole.
  assign joined = {feed_current, feed_previous};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      case (align)
        2'd0: stream[s] = joined[4 + s];
        2'd1: stream[s] = joined[1 + s];
        2'd2: stream[s] = joined[2 + s];
        default: stream[s] = joined[3 + s];
      endcase
    end
  end

  // sum the half sums and differences
  // Per symbol, P = (re + im) / 2 is +-q or +-i and M = (re - im) / 2 the other one, so no
  // i + q is needed, and |re| + |im| = 2 max(|P|, |M|) later. Accumulator 4u + 2t holds P
  // and 4u + 2t + 1 holds M, u being the input and t the training polarization.
  always_comb begin
    sums = '0;
    for (int u = 0; u < 2; u++) begin
      for (int t = 0; t < 2; t++) begin
        for (int s = 0; s < 4; s++) begin
          sign_i = enable & coefficients[4*s + 2*t];
          sign_q = enable & coefficients[4*s + 2*t + 1];
          opposite = coefficients[16 + 2*s + t];
          value_i = enable ? stream[s][16*u +: 8] : 8'd0;
          value_q = enable ? stream[s][16*u + 8 +: 8] : 8'd0;
          half_sum = (opposite ? value_i : value_q) ^ {8{sign_i}};
          half_difference = (opposite ? value_q : value_i) ^ {8{sign_q}};
          sums[4*u + 2*t] = sums[4*u + 2*t] + {{(SUM_BITS-8){half_sum[7]}}, half_sum};
          sums[4*u + 2*t + 1] = sums[4*u + 2*t + 1] + {{(SUM_BITS-8){half_difference[7]}}, half_difference};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    first_q <= enable & first;
    sums_q <= sums;
  end

  // accumulate with one adder and one select in the loop
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      acc[k] <= (first_q ? HALF_BITS'(start_value[k % 4]) : acc[k]) + {{(HALF_BITS-SUM_BITS){sums_q[k][SUM_BITS-1]}}, sums_q[k]};
    end
  end

endmodule
