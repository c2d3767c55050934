// Visor-FSI frame and subcarrier identifier

module visor_fsi (
  input  logic [511:0] fe_data,
  input  logic         fe_valid,
  input  logic         fe_ctrl,
  output logic [511:0] fec_data,
  output logic [3:0]   fec_valid,
  output logic [3:0]   fec_sof,
  output logic [3:0]   fec_lock,
  output logic [15:0]  fec_id,
  input  logic         lclka,
  input  logic         lclkb,
  input  logic         fclk,
  input  logic         sclk,
  input  logic         mode_sel,
  input  logic         test_mode,
  input  logic         lrst_n,
  input  logic         frst_n,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // clocks
  logic             line_clk;
  logic             fec_clk;
  logic             clk_sel;
  logic             top_a_on;
  logic             top_b_on;
  logic [3:0][1:0]  lane_clock_state;

  // resets
  logic             line_sync_n;
  logic             lane_reset;
  logic             line_rst;
  logic             fclk_sync_n;
  logic             fifo_req;
  logic             fifo_req_line;
  logic             fifo_rst_line_n;
  logic             fifo_clr_fclk_n;
  logic             fifo_read_en;
  logic             flush;

  // sample path
  logic [3:0][127:0] lane_samples;
  logic [3:0][127:0] lane_data;
  logic [3:0]        lane_valid;
  logic [3:0]        lane_ctrl;
  logic [3:0][8:0]   lane_cnt;
  logic [3:0][127:0] cap_data;
  logic              cap_valid;
  logic              cap_ctrl;

  // lane links
  logic [3:0]        pk_valid;
  logic [3:0]        pk_ready;
  logic [3:0]        pk_kind;
  logic [3:0][3:0]   pk_id;
  logic [3:0][15:0]  pk_metric;
  logic [3:0][10:0]  pk_phase;
  logic [3:0]        pk_swap;
  logic [3:0]        cmd_valid;
  logic [3:0]        cmd_ready;
  logic [3:0][3:0]   cmd_id;
  logic [3:0][3:0]   cmd_group;
  logic [3:0]        chk_valid;
  logic [3:0]        chk_ready;
  logic [3:0][3:0]   chk_id;
  logic [3:0][10:0]  chk_phase;
  logic [3:0]        chk_en;

  // deframer settings
  logic [3:0]        set_valid;
  logic [3:0]        set_active;
  logic [3:0]        set_swap;
  logic [3:0][10:0]  set_phase;
  logic [3:0][3:0]   set_id;

  // configuration and lock
  logic [15:0]       thresh;
  logic [3:0]        miss_limit;
  logic [3:0]        lane_en;
  logic [15:0]       id_mask;
  logic              config_updated;
  logic [3:0]        locked;
  logic [3:0]        lock_hold;
  logic [3:0]        lock_seen;
  logic [3:0]        fec_lock_next;

  // line clock and FCLK
  visor_clock_mux u_clock_mux (
    .clk_a    (lclka),
    .clk_b    (lclkb),
    .clk_scan (sclk),
    .rst_n    (lrst_n),
    .sel      (clk_sel),
    .test_mode(test_mode),
    .clk_out  (line_clk),
    .a_on     (top_a_on),
    .b_on     (top_b_on)
  );

  visor_clock_scan_mux u_fclk_mux (
    .clk      (fclk),
    .clk_scan (sclk),
    .test_mode(test_mode),
    .clk_out  (fec_clk)
  );

  // release the line reset once for the whole block
  visor_reset_sync u_line_reset_sync (
    .clk      (line_clk),
    .rst_in_n (lrst_n),
    .rst_out_n(line_sync_n)
  );

  // Every lane registers s_rst once more inside, so the top's logic takes
  // its reset from a second register to leave reset on the same edge.
  // Both registers assert with lrst_n, because the line clock stops while it
  // is low and would otherwise leave them at their power-up value. Release
  // still follows the synchronizer.
  always_ff @(posedge line_clk or negedge lrst_n) begin
    if (!lrst_n) begin
      lane_reset <= 1'b1;
      line_rst <= 1'b1;
    end else begin
      lane_reset <= ~line_sync_n;
      line_rst <= lane_reset;
    end
  end

  // FIFO resets. Either reset empties both sides of every FIFO, and its
  // assertion reaches each register of the other clock only through flops
  // of that register's own clock, so the FEC bus and every FCLK register
  // behind it change only on FCLK edges, and frst_n reaches the line side
  // only through line flops.
  //
  // frst_n on FCLK, asserted and released on the clock.
  visor_sync_clear u_fclk_reset_sync (
    .clk  (fec_clk),
    .clr_n(1'b1),
    .d    (frst_n),
    .q    (fclk_sync_n)
  );

  // An FCLK reset asks the line side to empty its FIFO side, and holds the
  // request until that reset is seen back on FCLK, so that no FCLK reset
  // is missed however short the two clocks make it.
  always_ff @(posedge fec_clk) begin
    if (!fclk_sync_n) begin
      fifo_req <= 1'b1;
    end else if (!fifo_clr_fclk_n) begin
      fifo_req <= 1'b0;
    end
  end

  visor_sync_clear u_fifo_req_sync (
    .clk  (line_clk),
    .clr_n(1'b1),
    .d    (fifo_req),
    .q    (fifo_req_line)
  );

  // The line side's FIFO reset asserts at once with the line reset, which
  // stops the line clock, and on the line clock for an FCLK request. The
  // write pointers clear on the line clock, so they hold while the line
  // clock is stopped and never move before the read side is stopped.
  always_ff @(posedge line_clk or negedge line_sync_n) begin
    if (!line_sync_n) begin
      fifo_rst_line_n <= 1'b0;
    end else begin
      fifo_rst_line_n <= ~fifo_req_line;
    end
  end

  // The line side's FIFO reset on FCLK clears the read pointers. Reads and
  // the FEC bus stop while it, frst_n or the request is active, and resume
  // only after the line side has left reset, with its write pointers at 0.
  visor_sync_clear u_fifo_fclk_reset_sync (
    .clk  (fec_clk),
    .clr_n(1'b1),
    .d    (fifo_rst_line_n),
    .q    (fifo_clr_fclk_n)
  );

  assign fifo_read_en = fclk_sync_n & fifo_clr_fclk_n & ~fifo_req;

  // mode switch
  visor_mode_ctrl u_mode_ctrl (
    .clk        (line_clk),
    .rst_n      (line_sync_n),
    .rst        (line_rst),
    .mode_sel   (mode_sel),
    .clock_state({lane_clock_state, top_b_on, top_a_on}),
    .clk_sel    (clk_sel),
    .flush      (flush)
  );

  // slice the front-end bus by subcarrier
  for (genvar k = 0; k < 4; k++) begin : g_slice
    for (genvar s = 0; s < 4; s++) begin : g_symbol
      assign lane_samples[k][32*s +: 32] = fe_data[128*s + 32*k +: 32];
    end
  end

  // lanes
  visor_lane u_lane0 (
    .lclka       (lclka),
    .lclkb       (lclkb),
    .sclk        (sclk),
    .lrst_n      (lrst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0+:4]),
    .scan_out    (scan_out[0+:4]),
    .s_clk_sel   (clk_sel),
    .m_clk_state (lane_clock_state[0]),
    .s_rst       (lane_reset),
    .s_flush     (flush),
    .s_smp_data  (lane_samples[0]),
    .s_smp_valid (fe_valid),
    .s_smp_ctrl  (fe_ctrl),
    .m_smp_data  (lane_data[0]),
    .m_smp_valid (lane_valid[0]),
    .m_smp_ctrl  (lane_ctrl[0]),
    .m_smp_cnt   (lane_cnt[0]),
    .s_cmd_valid (cmd_valid[0]),
    .s_cmd_ready (cmd_ready[0]),
    .s_cmd_id    (cmd_id[0]),
    .s_cmd_group (cmd_group[0]),
    .s_chk_valid (chk_valid[0]),
    .s_chk_ready (chk_ready[0]),
    .s_chk_id    (chk_id[0]),
    .s_chk_phase (chk_phase[0]),
    .s_chk_en    (chk_en[0]),
    .m_pk_valid  (pk_valid[0]),
    .m_pk_ready  (pk_ready[0]),
    .m_pk_kind   (pk_kind[0]),
    .m_pk_id     (pk_id[0]),
    .m_pk_metric (pk_metric[0]),
    .m_pk_phase  (pk_phase[0]),
    .m_pk_swap   (pk_swap[0])
  );

  visor_lane u_lane1 (
    .lclka       (lclka),
    .lclkb       (lclkb),
    .sclk        (sclk),
    .lrst_n      (lrst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4+:4]),
    .scan_out    (scan_out[4+:4]),
    .s_clk_sel   (clk_sel),
    .m_clk_state (lane_clock_state[1]),
    .s_rst       (lane_reset),
    .s_flush     (flush),
    .s_smp_data  (lane_samples[1]),
    .s_smp_valid (fe_valid),
    .s_smp_ctrl  (fe_ctrl),
    .m_smp_data  (lane_data[1]),
    .m_smp_valid (lane_valid[1]),
    .m_smp_ctrl  (lane_ctrl[1]),
    .m_smp_cnt   (lane_cnt[1]),
    .s_cmd_valid (cmd_valid[1]),
    .s_cmd_ready (cmd_ready[1]),
    .s_cmd_id    (cmd_id[1]),
    .s_cmd_group (cmd_group[1]),
    .s_chk_valid (chk_valid[1]),
    .s_chk_ready (chk_ready[1]),
    .s_chk_id    (chk_id[1]),
    .s_chk_phase (chk_phase[1]),
    .s_chk_en    (chk_en[1]),
    .m_pk_valid  (pk_valid[1]),
    .m_pk_ready  (pk_ready[1]),
    .m_pk_kind   (pk_kind[1]),
    .m_pk_id     (pk_id[1]),
    .m_pk_metric (pk_metric[1]),
    .m_pk_phase  (pk_phase[1]),
    .m_pk_swap   (pk_swap[1])
  );

  visor_lane u_lane2 (
    .lclka       (lclka),
    .lclkb       (lclkb),
    .sclk        (sclk),
    .lrst_n      (lrst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[8+:4]),
    .scan_out    (scan_out[8+:4]),
    .s_clk_sel   (clk_sel),
    .m_clk_state (lane_clock_state[2]),
    .s_rst       (lane_reset),
    .s_flush     (flush),
    .s_smp_data  (lane_samples[2]),
    .s_smp_valid (fe_valid),
    .s_smp_ctrl  (fe_ctrl),
    .m_smp_data  (lane_data[2]),
    .m_smp_valid (lane_valid[2]),
    .m_smp_ctrl  (lane_ctrl[2]),
    .m_smp_cnt   (lane_cnt[2]),
    .s_cmd_valid (cmd_valid[2]),
    .s_cmd_ready (cmd_ready[2]),
    .s_cmd_id    (cmd_id[2]),
    .s_cmd_group (cmd_group[2]),
    .s_chk_valid (chk_valid[2]),
    .s_chk_ready (chk_ready[2]),
    .s_chk_id    (chk_id[2]),
    .s_chk_phase (chk_phase[2]),
    .s_chk_en    (chk_en[2]),
    .m_pk_valid  (pk_valid[2]),
    .m_pk_ready  (pk_ready[2]),
    .m_pk_kind   (pk_kind[2]),
    .m_pk_id     (pk_id[2]),
    .m_pk_metric (pk_metric[2]),
    .m_pk_phase  (pk_phase[2]),
    .m_pk_swap   (pk_swap[2])
  );

  visor_lane u_lane3 (
    .lclka       (lclka),
    .lclkb       (lclkb),
    .sclk        (sclk),
    .lrst_n      (lrst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[12+:4]),
    .scan_out    (scan_out[12+:4]),
    .s_clk_sel   (clk_sel),
    .m_clk_state (lane_clock_state[3]),
    .s_rst       (lane_reset),
    .s_flush     (flush),
    .s_smp_data  (lane_samples[3]),
    .s_smp_valid (fe_valid),
    .s_smp_ctrl  (fe_ctrl),
    .m_smp_data  (lane_data[3]),
    .m_smp_valid (lane_valid[3]),
    .m_smp_ctrl  (lane_ctrl[3]),
    .m_smp_cnt   (lane_cnt[3]),
    .s_cmd_valid (cmd_valid[3]),
    .s_cmd_ready (cmd_ready[3]),
    .s_cmd_id    (cmd_id[3]),
    .s_cmd_group (cmd_group[3]),
    .s_chk_valid (chk_valid[3]),
    .s_chk_ready (chk_ready[3]),
    .s_chk_id    (chk_id[3]),
    .s_chk_phase (chk_phase[3]),
    .s_chk_en    (chk_en[3]),
    .m_pk_valid  (pk_valid[3]),
    .m_pk_ready  (pk_ready[3]),
    .m_pk_kind   (pk_kind[3]),
    .m_pk_id     (pk_id[3]),
    .m_pk_metric (pk_metric[3]),
    .m_pk_phase  (pk_phase[3]),
    .m_pk_swap   (pk_swap[3])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[19:16] = '0;

  // search sequencer
  visor_sequencer u_sequencer (
    .clk           (line_clk),
    .rst           (line_rst),
    .flush         (flush),
    .mode          (clk_sel),
    .thresh        (thresh),
    .miss_limit    (miss_limit),
    .lane_en       (lane_en),
    .id_mask       (id_mask),
    .config_updated(config_updated),
    .pk_valid      (pk_valid),
    .pk_ready      (pk_ready),
    .pk_kind       (pk_kind),
    .pk_id         (pk_id),
    .pk_metric     (pk_metric),
    .pk_phase      (pk_phase),
    .pk_swap       (pk_swap),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_id        (cmd_id),
    .cmd_group     (cmd_group),
    .chk_valid     (chk_valid),
    .chk_ready     (chk_ready),
    .chk_id        (chk_id),
    .chk_phase     (chk_phase),
    .chk_en        (chk_en),
    .set_valid     (set_valid),
    .set_active    (set_active),
    .set_swap      (set_swap),
    .set_phase     (set_phase),
    .set_id        (set_id),
    .locked        (locked)
  );

  // subcarrier datapaths
  visor_channel u_channel0 (
    .clk             (line_clk),
    .fclk            (fec_clk),
    .line_rst        (line_rst),
    .flush           (flush),
    .fifo_rst_line_n (fifo_rst_line_n),
    .fifo_clr_fclk_n (fifo_clr_fclk_n),
    .fifo_read_en    (fifo_read_en),
    .scan_en         (scan_en),
    .lane_data       (lane_data[0]),
    .lane_valid      (lane_valid[0]),
    .lane_ctrl       (lane_ctrl[0]),
    .lane_cnt        (lane_cnt[0]),
    .cap_data        (cap_data[0]),
    .cap_valid       (cap_valid),
    .cap_ctrl        (cap_ctrl),
    .set_valid       (set_valid[0]),
    .set_active      (set_active[0]),
    .set_swap        (set_swap[0]),
    .set_phase       (set_phase[0]),
    .set_id          (set_id[0]),
    .fec_data        (fec_data[0+:128]),
    .fec_valid       (fec_valid[0]),
    .fec_sof         (fec_sof[0]),
    .fec_id          (fec_id[0+:4])
  );

  visor_channel u_channel1 (
    .clk             (line_clk),
    .fclk            (fec_clk),
    .line_rst        (line_rst),
    .flush           (flush),
    .fifo_rst_line_n (fifo_rst_line_n),
    .fifo_clr_fclk_n (fifo_clr_fclk_n),
    .fifo_read_en    (fifo_read_en),
    .scan_en         (scan_en),
    .lane_data       (lane_data[1]),
    .lane_valid      (lane_valid[1]),
    .lane_ctrl       (lane_ctrl[1]),
    .lane_cnt        (lane_cnt[1]),
    .cap_data        (cap_data[1]),
    .cap_valid       (),
    .cap_ctrl        (),
    .set_valid       (set_valid[1]),
    .set_active      (set_active[1]),
    .set_swap        (set_swap[1]),
    .set_phase       (set_phase[1]),
    .set_id          (set_id[1]),
    .fec_data        (fec_data[128+:128]),
    .fec_valid       (fec_valid[1]),
    .fec_sof         (fec_sof[1]),
    .fec_id          (fec_id[4+:4])
  );

  visor_channel u_channel2 (
    .clk             (line_clk),
    .fclk            (fec_clk),
    .line_rst        (line_rst),
    .flush           (flush),
    .fifo_rst_line_n (fifo_rst_line_n),
    .fifo_clr_fclk_n (fifo_clr_fclk_n),
    .fifo_read_en    (fifo_read_en),
    .scan_en         (scan_en),
    .lane_data       (lane_data[2]),
    .lane_valid      (lane_valid[2]),
    .lane_ctrl       (lane_ctrl[2]),
    .lane_cnt        (lane_cnt[2]),
    .cap_data        (cap_data[2]),
    .cap_valid       (),
    .cap_ctrl        (),
    .set_valid       (set_valid[2]),
    .set_active      (set_active[2]),
    .set_swap        (set_swap[2]),
    .set_phase       (set_phase[2]),
    .set_id          (set_id[2]),
    .fec_data        (fec_data[256+:128]),
    .fec_valid       (fec_valid[2]),
    .fec_sof         (fec_sof[2]),
    .fec_id          (fec_id[8+:4])
  );

  visor_channel u_channel3 (
    .clk             (line_clk),
    .fclk            (fec_clk),
    .line_rst        (line_rst),
    .flush           (flush),
    .fifo_rst_line_n (fifo_rst_line_n),
    .fifo_clr_fclk_n (fifo_clr_fclk_n),
    .fifo_read_en    (fifo_read_en),
    .scan_en         (scan_en),
    .lane_data       (lane_data[3]),
    .lane_valid      (lane_valid[3]),
    .lane_ctrl       (lane_ctrl[3]),
    .lane_cnt        (lane_cnt[3]),
    .cap_data        (cap_data[3]),
    .cap_valid       (),
    .cap_ctrl        (),
    .set_valid       (set_valid[3]),
    .set_active      (set_active[3]),
    .set_swap        (set_swap[3]),
    .set_phase       (set_phase[3]),
    .set_id          (set_id[3]),
    .fec_data        (fec_data[384+:128]),
    .fec_valid       (fec_valid[3]),
    .fec_sof         (fec_sof[3]),
    .fec_id          (fec_id[12+:4])
  );

  // configuration words, bits [127:0] of the bus from the four captures
  visor_cfg_parser u_cfg_parser (
    .clk       (line_clk),
    .rst       (line_rst),
    .flush     (flush),
    .word_valid(cap_valid),
    .word_ctrl (cap_ctrl),
    .word_data ({cap_data[3][31:0], cap_data[2][31:0], cap_data[1][31:0], cap_data[0][31:0]}),
    .thresh    (thresh),
    .miss_limit(miss_limit),
    .lane_en   (lane_en),
    .id_mask   (id_mask),
    .updated   (config_updated)
  );

  // Clear the lock flags with the FIFOs' line side, at once on a line
  // reset, because the sequencer keeps its old state while the line clock
  // is stopped in reset.
  always_ff @(posedge line_clk or negedge fifo_rst_line_n) begin
    if (!fifo_rst_line_n) begin
      lock_hold <= '0;
    end else begin
      lock_hold <= locked;
    end
  end

  // lock flags to FCLK
  visor_sync_clear #(
    .WIDTH(4)
  ) u_lock_sync (
    .clk  (fec_clk),
    .clr_n(1'b1),
    .d    (lock_hold),
    .q    (lock_seen)
  );

  // Clear on the clock like the FIFOs' outputs, so that the FEC bus changes
  // only on FCLK edges.
  assign fec_lock_next = fifo_read_en ? lock_seen : '0;

  always_ff @(posedge fec_clk) begin
    fec_lock <= fec_lock_next;
  end

  // The line clock checks wait for a line reset at the pin, because every
  // register that they read holds its power-up value until then. The mux
  // checks at the end raise this flag while the line clock is stopped in the
  // reset. Simulators also run pass actions on vacuous successes, so each
  // action tests lrst_n.
  bit line_reset_seen = 1'b0;

  // Check that every sample word at the pins is written into its lookahead
  // macro on the fourth edge after its pin cycle. The check runs at that
  // edge and looks back three edges to the pins. Reset and flush are taken
  // as sampled values rather than through disable iff, which would see them
  // after the edge. The lanes retime the flush, so words up to six cycles
  // after it are exempt.
  property pin_to_write(logic [127:0] sample, logic [8:0] count,
                        logic even_enable, logic even_write, logic [7:0] even_address, logic [127:0] even_data,
                        logic odd_enable, logic odd_write, logic [7:0] odd_address, logic [127:0] odd_data);
    @(posedge line_clk) disable iff (!line_reset_seen)
    ($past(fe_valid && !fe_ctrl, 3)
     && !line_rst && !$past(line_rst, 1) && !$past(line_rst, 2) && !$past(line_rst, 3)
     && !flush && !$past(flush, 1) && !$past(flush, 2) && !$past(flush, 3)
     && !$past(flush, 4) && !$past(flush, 5) && !$past(flush, 6))
    |-> ($past(count[0], 1)
         ? (odd_enable && odd_write && odd_address == $past(count[8:1], 1) && odd_data == $past(sample, 3))
         : (even_enable && even_write && even_address == $past(count[8:1], 1) && even_data == $past(sample, 3)));
  endproperty

  sample_written_0 : assert property (pin_to_write(
    lane_samples[0], lane_cnt[0],
    u_channel0.u_sram_even.u_macro.ce_in, u_channel0.u_sram_even.u_macro.we_in,
    u_channel0.u_sram_even.u_macro.addr_in, u_channel0.u_sram_even.u_macro.wd_in,
    u_channel0.u_sram_odd.u_macro.ce_in, u_channel0.u_sram_odd.u_macro.we_in,
    u_channel0.u_sram_odd.u_macro.addr_in, u_channel0.u_sram_odd.u_macro.wd_in));

  sample_written_1 : assert property (pin_to_write(
    lane_samples[1], lane_cnt[1],
    u_channel1.u_sram_even.u_macro.ce_in, u_channel1.u_sram_even.u_macro.we_in,
    u_channel1.u_sram_even.u_macro.addr_in, u_channel1.u_sram_even.u_macro.wd_in,
    u_channel1.u_sram_odd.u_macro.ce_in, u_channel1.u_sram_odd.u_macro.we_in,
    u_channel1.u_sram_odd.u_macro.addr_in, u_channel1.u_sram_odd.u_macro.wd_in));

  sample_written_2 : assert property (pin_to_write(
    lane_samples[2], lane_cnt[2],
    u_channel2.u_sram_even.u_macro.ce_in, u_channel2.u_sram_even.u_macro.we_in,
    u_channel2.u_sram_even.u_macro.addr_in, u_channel2.u_sram_even.u_macro.wd_in,
    u_channel2.u_sram_odd.u_macro.ce_in, u_channel2.u_sram_odd.u_macro.we_in,
    u_channel2.u_sram_odd.u_macro.addr_in, u_channel2.u_sram_odd.u_macro.wd_in));

  sample_written_3 : assert property (pin_to_write(
    lane_samples[3], lane_cnt[3],
    u_channel3.u_sram_even.u_macro.ce_in, u_channel3.u_sram_even.u_macro.we_in,
    u_channel3.u_sram_even.u_macro.addr_in, u_channel3.u_sram_even.u_macro.wd_in,
    u_channel3.u_sram_odd.u_macro.ce_in, u_channel3.u_sram_odd.u_macro.we_in,
    u_channel3.u_sram_odd.u_macro.addr_in, u_channel3.u_sram_odd.u_macro.wd_in));

  // Check the lane links during each lane's clear, which is high in cycle t
  // when s_rst was high in t-1 or s_flush in t-3. No lane port may offer or
  // take a transfer then. The check leaves out the edges whose history holds
  // power-up values: the first edge after a reset, at which the line reset
  // synchronizer's first stage is still low, for s_rst, and the edges at
  // which line_rst is high, for s_flush, whose clear a reset then covers.
  for (genvar k = 0; k < 4; k++) begin : g_lane_clear
    lane_clear_quiet : assert property (@(posedge line_clk) disable iff (!line_reset_seen)
      ($past(lane_reset, 1) && u_line_reset_sync.stage[0]) || ($past(flush, 3) && !line_rst)
      |-> !lane_valid[k] && !pk_valid[k] && !cmd_ready[k] && !chk_ready[k]);
  end

  // Check that no report made before a lane's clear reaches the top. The
  // top takes reports again one cycle after a reset and right after a flush,
  // while the lane's clear follows the flush by three cycles, so the link
  // must stay idle for four cycles after the flush falls. The flush check
  // leaves out edges whose history reaches back into a line reset.
  for (genvar k = 0; k < 4; k++) begin : g_lane_restart
    lane_reset_quiet : assert property (@(posedge line_clk) disable iff (!line_reset_seen)
      $past(line_rst, 1) && !line_rst |-> !pk_valid[k]);
    lane_flush_quiet : assert property (@(posedge line_clk) disable iff (!line_reset_seen)
      !line_rst && !$past(line_rst, 4) && !flush
      && ($past(flush, 1) || $past(flush, 2) || $past(flush, 3) || $past(flush, 4))
      |-> !pk_valid[k]);
  end

  // Check that every mux has its flops in reset by the clock edge after one at
  // which lrst_n is low, each raw clock's flops on that clock. The check waits
  // for that edge because a simulator applies an asynchronous reset on its
  // falling edge only: from a start state in which a reset synchronizer's
  // output is already low, the mux flops behind it take their reset at the
  // next clock edge, where the hardware, whose reset acts on its level, has
  // them in reset already.
  mux_reset_a : assert property (@(posedge lclka)
    !lrst_n |=> !top_a_on && !lane_clock_state[0][0] && !lane_clock_state[1][0]
                && !lane_clock_state[2][0] && !lane_clock_state[3][0])
    if (!$sampled(lrst_n)) line_reset_seen = 1'b1;
  mux_reset_b : assert property (@(posedge lclkb)
    !lrst_n |=> !top_b_on && !lane_clock_state[0][1] && !lane_clock_state[1][1]
                && !lane_clock_state[2][1] && !lane_clock_state[3][1])
    if (!$sampled(lrst_n)) line_reset_seen = 1'b1;

endmodule
