// Simulation model of the 64x64 register file macro

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];
  logic        write_address_known;
  logic        read_address_known;

  assign write_address_known = (^waddr_in !== 1'bx);
  assign read_address_known = (^raddr_in !== 1'bx);

  // write the masked bits, or spoil what an unknown control may have written
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && write_address_known) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      if (write_address_known) begin
        mem[waddr_in] <= 'x;
      end else begin
        for (int i = 0; i < 64; i++) begin
          mem[i] <= 'x;
        end
      end
    end
  end

  // read, holding the output while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && read_address_known) begin
      rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
