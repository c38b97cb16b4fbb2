// Two-flop synchronizer without reset.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;                // first stage, may go metastable
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    meta   <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
