// Search training coefficients

module visor_lane_coefficients
  import visor_pkg::ID_BITS;
  import visor_lane_pkg::*;
#(
  parameter int TAPS = 4
) (
  input  logic                                       clk,
  input  logic [3:0]                                 count_low,
  input  logic [1:0][ID_BITS-1:0]                    entry_id,
  input  logic [1:0][3:0]                            entry_word,
  output logic [1:0][TAPS-1:0][COEFFICIENT_BITS-1:0] taps,
  output logic [1:0][3:0][6:0]                       start_values
);

  logic [1:0][255:0] training;
  logic [1:0][3:0]   index;

  // look up each entry's training word
  // Index 0 falls on the word that holds the first symbol of the entry's step.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      training[e] = visor_train_pkg::TRAIN_WORD[entry_id[e]];
      index[e] = count_low - entry_word[e];
      start_values[e] = NEGATIVE_SIGNS[entry_id[e]];
    end
  end

  // delay for the later slots
  // This clock ticks only on sample words.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      taps[e][0] <= decode_signs(training[e][16*index[e] +: 16]);
      for (int k = 1; k < TAPS; k++) begin
        taps[e][k] <= taps[e][k-1];
      end
    end
  end

endmodule
