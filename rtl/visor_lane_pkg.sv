// Lane correlator constants

package visor_lane_pkg;

  // P = (re + im) / 2 and M = (re - im) / 2 of a window stay within +-8192
  localparam int HALF_BITS = visor_pkg::ACC_BITS - 1;

  // decoded training signs
  // Bits 15:0 are the signs as stored. Bit 16 + 2s + t is set where I and Q of symbol s,
  // training polarization t, have opposite signs. The flags are formed ahead of the tap
  // registers because each one steers 32 bits of a slot.
  localparam int COEFFICIENT_BITS = 24;

  function automatic logic [COEFFICIENT_BITS-1:0] decode_signs(logic [15:0] signs);
    logic [7:0] opposite;
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 2; t++) begin
        opposite[2*s + t] = signs[4*s + 2*t] ^ signs[4*s + 2*t + 1];
      end
    end
    return {opposite, signs};
  endfunction

  // negative signs per column
  // Column 2t + h holds the I (h = 0) or Q (h = 1) sign of training polarization t.
  function automatic logic [15:0][3:0][6:0] count_negative_signs();
    logic [15:0][3:0][6:0] counts;
    counts = '0;
    for (int id = 0; id < 16; id++) begin
      for (int column = 0; column < 4; column++) begin
        for (int symbol = 0; symbol < 64; symbol++) begin
          counts[id][column] = counts[id][column] + 7'(visor_train_pkg::TRAIN_WORD[id][4*symbol + column]);
        end
      end
    end
    return counts;
  endfunction

  // A correlator adds x XOR sign, which is -x - 1 for a negative sign, so each accumulator
  // starts a window at the count of negative signs of its column instead of at 0.
  localparam logic [15:0][3:0][6:0] NEGATIVE_SIGNS = count_negative_signs();

endpackage
