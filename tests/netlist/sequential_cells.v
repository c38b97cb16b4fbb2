`timescale 1ns/1ps

// The kit models update their outputs with no delay, so a flop behind a deeper clock buffer can
// take the value that its driver loaded at the same edge. These models give every flop a
// clock-to-output delay, so the result does not depend on the order of events at an edge. An
// output that keeps its value schedules nothing.
`define CLOCK_TO_OUTPUT 0.020

// POWER-UP STATE
// Flops start unknown unless +power_up_seed=N is given, which gives each a random value as
// silicon would. A toggle handshake between clocks has no reset and never leaves X otherwise.
// +power_up_hash=N instead derives each value from the instance path, so two netlists with the
// same flop names start alike whatever their cell order.
package power_up;
  integer seed;
  integer hash_seed;
  integer state = -1;                     // plusarg not read yet
  integer hashed = -1;

  function automatic reg value();
    if (state < 0)
      state = $value$plusargs("power_up_seed=%d", seed) ? 1 : 0;
    value = state ? $random(seed) : 1'bx;
  endfunction

  function automatic reg by_name();
    if (hashed < 0)
      hashed = $value$plusargs("power_up_hash=%d", hash_seed) ? 1 : 0;
    by_name = hashed;
  endfunction

  // FNV-1a over the path, then the MurmurHash3 finaliser, because the low FNV bits mix poorly.
  function automatic [31:0] hash(input [8*256-1:0] path, input integer salt);
    reg [31:0] h;
    integer i;
    begin
      h = 32'h811c9dc5 ^ hash_seed ^ (salt * 32'h9e3779b9);
      for (i = 0; i < 256 && path[8*i +: 8] != 8'd0; i = i + 1)
        h = (h ^ path[8*i +: 8]) * 32'h01000193;
      h = h ^ (h >> 16);
      h = h * 32'h85ebca6b;
      h = h ^ (h >> 13);
      h = h * 32'hc2b2ae35;
      hash = h ^ (h >> 16);
    end
  endfunction
endpackage

// SCAN FLOPS
`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  reg [8*256-1:0] path; \
  initial \
    if (power_up::by_name()) begin \
      $sformat(path, "%m"); \
      QN = power_up::hash(path, 0); \
    end else \
      QN = power_up::value(); \
  always @(posedge CLK) \
    if (~(SE ? SI : D) !== QN) \
      QN <= #(`CLOCK_TO_OUTPUT) ~(SE ? SI : D); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// PLAIN FLOPS
`define PLAIN_FLOP(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  reg [8*256-1:0] path; \
  initial \
    if (power_up::by_name()) begin \
      $sformat(path, "%m"); \
      QN = power_up::hash(path, 0); \
    end else \
      QN = power_up::value(); \
  always @(posedge CLK) \
    if (~D !== QN) \
      QN <= #(`CLOCK_TO_OUTPUT) ~D; \
endmodule

`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)

// CLOCK GATES
// The latch is open while CLK is low. An unknown CLK keeps the latched enable only where it
// agrees with the new one.
`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) \
    if (CLK === 1'b0) \
      enable = ENA | SE; \
    else if (CLK !== 1'b1 && enable !== (ENA | SE)) \
      enable = 1'bx; \
  assign GCLK = CLK & enable; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
