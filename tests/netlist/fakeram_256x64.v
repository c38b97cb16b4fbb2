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

  // STUCK-AT FAULT
  // +stuck_macro=<path> names one instance as %m prints it, and its read data then holds bit
  // +stuck_bit at +stuck_value.
  reg [8*160-1:0] path;
  reg [8*160-1:0] stuck_macro;
  integer stuck_bit;
  integer stuck_value;
  reg stuck;
  reg read_hold;

  initial begin
    $sformat(path, "%m");
    stuck = 1'b0;
    stuck_bit = 0;
    stuck_value = 1;
    if ($value$plusargs("stuck_macro=%s", stuck_macro))
      stuck = (stuck_macro == path);
    if ($value$plusargs("stuck_bit=%d", stuck_bit) == 0)
      stuck_bit = 0;
    if ($value$plusargs("stuck_value=%d", stuck_value) == 0)
      stuck_value = 1;
    if (stuck)
      $display("fault: %0s read bit %0d stuck at %0d", path, stuck_bit, stuck_value);

    // With +read_hold the read data keeps its value after a cycle without ce_in, as a macro with
    // held outputs would. Scan capture uses it, because otherwise every read-data flop that
    // loads in the capture cycle after an idle shift edge takes X.
    read_hold = $test$plusargs("read_hold");

    // With +power_up_hash=N every row and the read data start from the instance path, as the
    // flops do.
    if (power_up::by_name()) begin
      for (row = 0; row < 256; row = row + 1)
        mem[row] = {power_up::hash(path, 2 * row + 1), power_up::hash(path, 2 * row + 2)};
      rd_out = {power_up::hash(path, 513), power_up::hash(path, 514)};
      read_last = 1'b0;
    end
  end

  // An unknown enable or address spoils the read data and every row that a write could reach.
  always @(posedge clk) begin
    read_last <= ce_in;
    if (ce_in === 1'b0) begin
      if (read_last !== 1'b0 && !read_hold)
        rd_out <= 64'bx;
    end else begin
      if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
        rd_out <= mem[addr_in];
        if (stuck)
          rd_out[stuck_bit] <= stuck_value[0];
      end else begin
        rd_out <= 64'bx;
      end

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
