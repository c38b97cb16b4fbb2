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
  string path;

  initial begin
    path = $sformatf("%m");
    sram_fault_pkg::add_macro(path);
    read_last = 0;
    for (int i = 0; i < 256; i++)
      mem[i] = {$urandom, $urandom};
  end

  // Read data turns to garbage in the first cycle without ce_in, so a design that samples it late is caught.
  always @(posedge clk) begin
    read_last <= ce_in;
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (sram_fault_pkg::hits(path, addr_in))
        rd_out[sram_fault_pkg::fault_bit] <= sram_fault_pkg::fault_value;
      if (we_in)
        mem[addr_in] <= wd_in;
    end else if (read_last) begin
      rd_out <= {$urandom, $urandom};
    end
  end

endmodule
