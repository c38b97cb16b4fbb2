// Operand queue with two write ports and a registered head entry.
module pe_operand_queue
  import pe_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [1:0] push,
  input  op_t        push_op0,
  input  op_t        push_op1,
  input  logic       pop,
  output logic       head_valid,
  output op_t        head_op,
  output logic [4:0] free
);

  // STORED ENTRY
  // Only a store half needs the whole data field, and it has no second address. The second
  // address of the other kinds is kept in data bits 26:16, which they leave unused. The task
  // number and the store half are not kept, because the two halves of a store word are always
  // pushed together, low half first.
  typedef struct packed {
    kind_e             kind;
    logic [ADDR_W-1:0] addr_a;
    logic [31:0]       data;
  } entry_t;

  function automatic entry_t pack(op_t op);
    entry_t entry;
    entry.kind = op.kind;
    entry.addr_a = op.addr_a;
    entry.data = op.data;
    if (op.kind != KIND_STORE) begin
      entry.data[26:16] = op.addr_b;
    end
    return entry;
  endfunction

  entry_t     entries [QUEUE_DEPTH];
  logic [3:0] read_ptr;
  logic [3:0] write_ptr;
  logic [4:0] count;
  logic [4:0] count_next;
  entry_t     first_entry;
  entry_t     second_entry;
  entry_t     even_entry;
  entry_t     odd_entry;
  entry_t     head_next;
  entry_t     head;
  logic [QUEUE_DEPTH-1:0] write_enable;
  logic [QUEUE_DEPTH-1:0] entry_clk;

  // STORAGE
  // Even and odd entries each take one of the two pushed operations, so the choice between them
  // is made once per half rather than once per entry.
  assign first_entry = pack(push_op0);
  assign second_entry = pack(push_op1);
  assign even_entry = write_ptr[0] ? second_entry : first_entry;
  assign odd_entry = write_ptr[0] ? first_entry : second_entry;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      write_enable[i] = (push != 2'd0 && write_ptr == 4'(i))
                        || (push == 2'd2 && write_ptr + 4'd1 == 4'(i));
    end
  end

  // Each entry has its own clock gate in place of a load enable. The reset is part of every
  // gate enable so that a gated flop still sees a synchronous reset.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    entry_t stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= (i % 2 == 0) ? even_entry : odd_entry;
    end

    assign entries[i] = stored;
  end

  // POINTERS
  assign count_next = count + 5'(push) - 5'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
      free <= 5'(QUEUE_DEPTH);
      head_valid <= 1'b0;
    end else begin
      read_ptr <= read_ptr + 4'(pop);
      write_ptr <= write_ptr + 4'(push);
      count <= count_next;
      free <= 5'(QUEUE_DEPTH) - count_next;
      head_valid <= count_next != 5'd0;
    end
  end

  // HEAD REGISTER
  // The head is kept in its own register so that the hazard check starts from a flop. The entry
  // behind it is selected a cycle early, and only the pop decision picks between the two.
  always_comb begin
    if (pop) begin
      head_next = (count >= 5'd2) ? entries[read_ptr + 4'd1] : first_entry;
    end else if (count != 5'd0) begin
      head_next = head;
    end else begin
      head_next = first_entry;
    end
  end

  always_ff @(posedge clk) begin
    head <= head_next;
  end

  always_comb begin
    head_op.kind = head.kind;
    head_op.task_id = '0;
    head_op.data = head.data;
    head_op.addr_a = head.addr_a;
    head_op.addr_b = head.data[26:16];
  end

endmodule
