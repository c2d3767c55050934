// Simulation model of the 256x128 SRAM macro

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];
  logic         address_known;

  assign address_known = (^addr_in !== 1'bx);

  // The output holds while ce_in is low and is unknown after a write,
  // so that no design can rely on a write-through value.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      if (address_known) begin
        rd_out <= mem[addr_in];
      end else begin
        rd_out <= 'x;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

  // write, or spoil what an unknown control may have written
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && address_known) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (address_known) begin
        mem[addr_in] <= 'x;
      end else begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
      end
    end
  end

endmodule
