// One router output: credit counter, round-robin arbiter, crossbar column and output register.
module router_output #(
  parameter bit MESH = 1'b1,
  parameter int CREDITS = 5             // credits held when reset ends
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             link_stop,         // stop sending at once (mesh)
  input  logic             receiver_alive,    // registered neighbor alive bit (mesh)

  input  logic [9:0]       request,
  input  logic [9:0][36:0] flit,
  output logic [9:0]       grant,

  output logic             out_valid,
  output logic [4:0]       out_tag,
  output logic [31:0]      out_data,
  output logic             out_alive,
  input  logic             pin_credit
);

  localparam int MAX = MESH ? 5 : CREDITS;

  // CREDIT COUNTER
  logic       credit_in;
  logic [3:0] credits;
  logic       can_send;
  logic       sent;

  always_ff @(posedge clk) begin
    credit_in <= pin_credit;
  end

  assign can_send = (credits != 4'd0) && (!MESH || (receiver_alive && !link_stop));
  assign sent = (grant != 10'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'(CREDITS);
    end else if (MESH && !receiver_alive) begin
      credits <= 4'd0;
    end else if (credit_in && !sent && credits != 4'(MAX)) begin
      credits <= credits + 4'd1;
    end else if (!credit_in && sent) begin
      credits <= credits - 4'd1;
    end
  end

  // ROUND-ROBIN ARBITER
  logic [9:0] eligible;
  logic [9:0] above;               // inputs after the last one granted
  logic [9:0] eligible_above;

  assign eligible = can_send ? request : 10'd0;
  assign eligible_above = eligible & above;
  assign grant = (eligible_above != 10'd0) ? (eligible_above & (~eligible_above + 10'd1))
                                           : (eligible & (~eligible + 10'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      above <= 10'h3FF;
    end else if (sent) begin
      above <= ~(grant | (grant - 10'd1));
    end
  end

  // CROSSBAR
  logic [36:0] selected;

  always_comb begin
    selected = 37'd0;
    for (int i = 0; i < 10; i++) begin
      selected = selected | ({37{grant[i]}} & flit[i]);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (sent) begin
      out_tag <= selected[36:32];
      out_data <= selected[31:0];
    end
  end

  if (MESH) begin : g_alive
    always_ff @(posedge clk) begin
      if (rst) begin
        out_alive <= 1'b0;
      end else begin
        out_alive <= !link_stop;
      end
    end
  end else begin : g_no_alive
    assign out_alive = 1'b0;
  end

endmodule
