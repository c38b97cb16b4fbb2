// Zero filter, splits a weight flit and compacts the surviving weights into queue entries.
module pe_zero_filter
  import pe_pkg::*;
(
  input  logic [31:0] payload,
  input  logic [10:0] col,
  input  logic [10:0] act_addr,
  input  logic [10:0] acc_base,
  input  logic [2:0]  task_id,
  output logic [1:0]  count,
  output op_t         op0,
  output op_t         op1
);

  logic [15:0] weight_0;
  logic [15:0] weight_1;
  logic        keep_0;
  logic        keep_1;
  logic [10:0] pair_0;
  logic [10:0] pair_1;
  logic [10:0] pair_1_sum;
  op_t         entry_0;
  op_t         entry_1;

  assign weight_0 = payload[15:0];
  assign weight_1 = payload[31:16];

  // ZERO TEST
  // A zero exponent covers both true zeros and subnormals.
  assign keep_0 = |weight_0[14:7];
  assign keep_1 = |weight_1[14:7];

  // PAIR ADDRESSES
  // Both sums are formed side by side so that the second weight adds no
  // carry chain. Doubling both operands and adding one to each gives the
  // +1 on bit 1 of the pair address.
  assign pair_0     = {acc_base[10:1] + col[9:0], 1'b0};
  assign pair_1_sum = {acc_base[10:1], 1'b1} + {col[9:0], 1'b1};
  assign pair_1     = {pair_1_sum[10:1], 1'b0};

  // ENTRIES
  always_comb begin
    entry_0         = '0;
    entry_0.kind    = KIND_FMAC;
    entry_0.task_id = task_id;
    entry_0.data    = {16'b0, weight_0};
    entry_0.addr_a  = act_addr;
    entry_0.addr_b  = pair_0;

    entry_1         = '0;
    entry_1.kind    = KIND_FMAC;
    entry_1.task_id = task_id;
    entry_1.data    = {16'b0, weight_1};
    entry_1.addr_a  = act_addr;
    entry_1.addr_b  = pair_1;
  end

  // COMPACTION
  assign count = {1'b0, keep_0} + {1'b0, keep_1};
  assign op0   = keep_0 ? entry_0 : entry_1;
  assign op1   = entry_1;

endmodule
