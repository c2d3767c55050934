// Two-entry report holding queue

module visor_report_queue #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;

  // track occupancy
  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= tail_valid | push;
        tail_valid <= tail_valid & push;
      end else begin
        head_valid <= head_valid | push;
        tail_valid <= tail_valid | (head_valid & push);
      end
    end
  end

  // move the tail up on a pop, else fill an empty head
  always_ff @(posedge clk) begin
    if (pop && tail_valid) begin
      head_data <= tail_data;
    end else if (push && (pop || !head_valid)) begin
      head_data <= push_data;
    end
    if (push) begin
      tail_data <= push_data;
    end
  end

  // The overflow check waits for the first clear, because the queue holds
  // power-up values until then. Simulators also run pass actions on vacuous
  // successes, so the action tests clear.
  bit clear_seen = 1'b0;

  clear_empties_queue : assert property (@(posedge clk) clear |=> !head_valid && !tail_valid)
    if ($sampled(clear)) clear_seen = 1'b1;

  // A lane sends at most one check and one search report a frame, and the
  // queues drain in a few cycles, so a push never meets a full queue.
  report_queue_no_overflow : assert property (
    @(posedge clk) disable iff (clear !== 1'b0 || !clear_seen)
    (push && tail_valid) |-> pop
  );

endmodule
