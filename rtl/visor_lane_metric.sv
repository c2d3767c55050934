// Window metric

module visor_lane_metric
  import visor_lane_pkg::*;
#(
  parameter int TAG_BITS = 1
) (
  input  logic                              clk,
  input  logic                              clear,
  input  logic                              in_valid,
  input  logic [7:0][HALF_BITS-1:0]         acc,
  input  logic [TAG_BITS-1:0]               in_tag,
  output logic                              busy,
  output logic                              out_valid,
  output logic [visor_pkg::METRIC_BITS-1:0] metric,
  output logic                              swap,
  output logic [TAG_BITS-1:0]               out_tag
);

  // |P| and |M| reach 8192 at most
  localparam int PEAK_BITS = HALF_BITS - 1;

  logic [3:0][PEAK_BITS-1:0] peak;
  logic [3:0][PEAK_BITS-1:0] peak_q;
  logic                      mid_valid;
  logic [TAG_BITS-1:0]       mid_tag;
  logic [PEAK_BITS:0]        straight;
  logic [PEAK_BITS:0]        swapped;

  // magnitude of a half sum
  function automatic logic [PEAK_BITS-1:0] magnitude(logic [HALF_BITS-1:0] value);
    return PEAK_BITS'(value[HALF_BITS-1] ? -value : value);
  endfunction

  // find max(|P|, |M|) per correlator
  // This is (|re| + |im|) / 2.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      peak[c] = (magnitude(acc[2*c]) > magnitude(acc[2*c+1])) ? magnitude(acc[2*c]) : magnitude(acc[2*c+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
    end
    peak_q <= peak;
    mid_tag <= in_tag;
  end

  // pair the polarizations straight and swapped
  // Correlator 0 is XX, 1 XY, 2 YX and 3 YY, input polarization first.
  assign straight = {1'b0, peak_q[0]} + {1'b0, peak_q[3]};
  assign swapped = {1'b0, peak_q[1]} + {1'b0, peak_q[2]};

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= mid_valid;
    end
    swap <= swapped > straight;
    metric <= {((swapped > straight) ? swapped : straight), 1'b0};
    out_tag <= mid_tag;
  end

  assign busy = mid_valid | out_valid;

endmodule
