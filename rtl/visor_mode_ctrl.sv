// Line clock mode controller

module visor_mode_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst,
  input  logic       mode_sel,
  input  logic [9:0] clock_state,
  output logic       clk_sel,
  output logic       flush
);

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    SWITCH,
    SETTLE
  } mode_state_t;

  localparam int DRAIN_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;

  mode_state_t state;
  logic [3:0]  count;
  logic        mode_request;
  logic [9:0]  state_seen;
  logic [1:0]  expected;
  logic        all_switched;

  // bring the pin and the mux states onto the line clock
  visor_sync u_mode_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (mode_sel),
    .q    (mode_request)
  );

  visor_sync #(
    .WIDTH(10)
  ) u_state_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (clock_state),
    .q    (state_seen)
  );

  // every mux shows only the selected clock
  assign expected = clk_sel ? 2'b10 : 2'b01;
  assign all_switched = (state_seen == {5{expected}});

  // Clear the flush from the first edge after a line reset, before rst
  // arrives, so that the lanes' flush synchronizers hold zeros by the time
  // the lanes leave reset. The select below relies on it too.
  always_ff @(posedge clk) begin
    if (rst || !rst_n) begin
      state <= RUN;
      count <= '0;
      flush <= 1'b0;
    end else begin
      case (state)
        RUN: begin
          if (mode_request != clk_sel) begin
            state <= DRAIN;
            flush <= 1'b1;
          end
        end
        DRAIN: begin
          count <= count + 4'd1;
          if (count == 4'(DRAIN_CYCLES - 1)) begin
            state <= SWITCH;
          end
        end
        SWITCH: begin
          count <= '0;
          if (all_switched) begin
            state <= SETTLE;
          end
        end
        default: begin
          count <= count + 4'd1;
          if (count == 4'(SETTLE_CYCLES - 1)) begin
            state <= RUN;
            count <= '0;
            flush <= 1'b0;
          end
        end
      endcase
    end
  end

  // Reset the select asynchronously, because the line clock is stopped
  // while lrst_n is low and the muxes must start on LCLKA.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_sel <= 1'b0;
    end else if (state == DRAIN && count == 4'(DRAIN_CYCLES - 1)) begin
      clk_sel <= ~clk_sel;
    end
  end

endmodule
