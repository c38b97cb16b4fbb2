// Clock multiplexer, clk_b is selected while select is high.
module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? clk_b : clk_a;

endmodule
