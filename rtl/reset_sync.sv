// Synchronizer from an asynchronous active-low reset pin to a synchronous reset request.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_req
);

  logic meta;                            // first stage, may go metastable
  logic released;

  always_ff @(posedge clk) begin
    meta     <= rst_n_async;
    released <= meta;
  end

  assign rst_req = ~released;

endmodule
