// Lane input, forward and feed registers

module visor_lane_input
  import visor_pkg::COUNT_BITS;
(
  input  logic                  clk,
  input  logic                  feed_clk,
  input  logic                  clear,
  input  logic                  clear_next,
  input  logic [127:0]          s_smp_data,
  input  logic                  s_smp_valid,
  input  logic                  s_smp_ctrl,
  output logic [127:0]          m_smp_data,
  output logic                  m_smp_valid,
  output logic                  m_smp_ctrl,
  output logic [COUNT_BITS-1:0] m_smp_cnt,
  output logic                  s1_sample,
  output logic [COUNT_BITS-1:0] s1_count,
  output logic                  feed_valid,
  output logic [127:0]          feed_current,
  output logic [127:32]         feed_previous
);

  logic [127:0] s1_data;
  logic         s1_valid;
  logic         s1_ctrl;
  logic         pin_sample;

  assign pin_sample = s_smp_valid & ~s_smp_ctrl;

  // stage 1 and sample count
  // The count rests at all ones, so the first sample word after a clear gets 0.
  always_ff @(posedge clk) begin
    s1_data <= s_smp_data;
    if (clear) begin
      s1_valid <= 1'b0;
      s1_ctrl <= 1'b0;
      s1_count <= '1;
    end else begin
      s1_valid <= s_smp_valid;
      s1_ctrl <= s_smp_ctrl;
      if (pin_sample) begin
        s1_count <= s1_count + 1'b1;
      end
    end
  end

  assign s1_sample = s1_valid & ~s1_ctrl;

  // stage 2 forward register
  // Valid falls from clear_next in the cycle in which clear rises, so the port needs no gate.
  always_ff @(posedge clk) begin
    m_smp_data <= s1_data;
    m_smp_cnt <= s1_count;
    if (clear | clear_next) begin
      m_smp_valid <= 1'b0;
      m_smp_ctrl <= 1'b0;
    end else begin
      m_smp_valid <= s1_valid;
      m_smp_ctrl <= s1_ctrl;
    end
  end

  // correlator feed
  always_ff @(posedge clk) begin
    if (clear) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= s1_sample;
    end
  end

  // The feed clock ticks only on sample words, so feed_previous is always the sample word
  // before. Its symbol 0 never reaches a realigned window and is not kept.
  always_ff @(posedge feed_clk) begin
    feed_previous <= feed_current[127:32];
    feed_current <= s1_data;
  end

endmodule
