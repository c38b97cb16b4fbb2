`timescale 1ns/1ps

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] mem [0:255];
  reg read_last;
  integer row;

  // An unknown enable or address spoils the read data and every row that a write could reach.
  always @(posedge clk) begin
    read_last <= ce_in;
    if (ce_in === 1'b0) begin
      if (read_last !== 1'b0)
        rd_out <= 64'bx;
    end else begin
      if (ce_in === 1'b1 && ^addr_in !== 1'bx)
        rd_out <= mem[addr_in];
      else
        rd_out <= 64'bx;

      if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
        mem[addr_in] <= wd_in;
      else if (we_in !== 1'b0 && ^addr_in !== 1'bx)
        mem[addr_in] <= 64'bx;
      else if (we_in !== 1'b0)
        for (row = 0; row < 256; row = row + 1)
          mem[row] <= 64'bx;
    end
  end

endmodule
