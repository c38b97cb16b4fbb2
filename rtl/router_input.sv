// One router input: pin register, five-entry buffer with head bypass, credit return.
module router_input #(
  parameter bit MESH = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        pin_valid,
  input  logic [4:0]  pin_tag,
  input  logic [31:0] pin_data,
  input  logic        pin_alive,        // mesh sender alive, unused on PE ports
  output logic        credit,

  input  logic        own_alive,        // this cluster's alive bit on the same link
  output logic        sender_alive,     // registered pin_alive

  output logic [4:0]  lookup_tag,
  input  logic [9:0]  lookup_mask,

  output logic [9:0]  request,
  output logic [36:0] head_flit,
  input  logic [9:0]  grant
);

  localparam int DEPTH = 5;

  // PIN REGISTERS
  logic        in_valid;
  logic [36:0] in_flit;

  always_ff @(posedge clk) begin
    in_valid <= pin_valid;
    in_flit <= {pin_tag, pin_data};
    sender_alive <= pin_alive;
  end

  // BUFFER
  logic [DEPTH-1:0][31:0] buffer_data;
  logic [DEPTH-1:0][4:0]  buffer_tag;     // head first
  logic [2:0]  read_ptr;
  logic [2:0]  write_ptr;
  logic [2:0]  count;
  logic [9:0]  remaining;         // outputs still owed the head flit, 0 before its first request
  logic        empty;
  logic        head_valid;
  logic [9:0]  head_mask;
  logic        head_leaves;
  logic        push;
  logic        pop;

  assign empty = (count == 3'd0);
  assign head_valid = !rst && (!empty || in_valid);
  assign head_flit = empty ? in_flit : {buffer_tag[0], buffer_data[read_ptr]};

  // The head's mask is looked up in its first cycle at the head and then kept in
  // remaining, so a route table write never alters a flit that has started to leave.
  assign lookup_tag = empty ? in_flit[36:32] : buffer_tag[0];
  assign head_mask = (remaining != 10'd0) ? remaining : lookup_mask;
  assign request = head_valid ? head_mask : 10'd0;

  assign head_leaves = head_valid && ((head_mask & ~grant) == 10'd0);
  assign push = !rst && in_valid && !(empty && head_leaves);
  assign pop = !empty && head_leaves;

  // Each entry is clocked only when a flit arrives for it. The arriving flit is
  // written at the write pointer even when it bypasses the buffer, which keeps
  // the arbitration out of the gate enable. That entry is free because the
  // sender holds no credit for a full buffer.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((in_valid && write_ptr == 3'(k)) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_flit[31:0];
    end

    assign buffer_data[k] = entry_data;
  end

  // TAG QUEUE
  // The tags move up one place when the head leaves, so the head's tag reaches the
  // table from a register and not through the read pointer mux.
  logic [DEPTH-1:0][4:0] tag_after_pop;
  logic [DEPTH-1:0][4:0] tag_after_stay;

  for (genvar k = 0; k < DEPTH; k++) begin : g_tag
    logic [4:0] behind;

    if (k < DEPTH - 1) begin : g_shift
      assign behind = buffer_tag[k + 1];
    end else begin : g_last
      assign behind = buffer_tag[k];
    end

    assign tag_after_pop[k] = (in_valid && count == 3'(k + 1)) ? in_flit[36:32] : behind;
    assign tag_after_stay[k] = (in_valid && count == 3'(k)) ? in_flit[36:32] : buffer_tag[k];
  end

  always_ff @(posedge clk) begin
    buffer_tag <= pop ? tag_after_pop : tag_after_stay;
  end

  // POINTERS
  function automatic logic [2:0] next_ptr(input logic [2:0] ptr);
    return (ptr == 3'(DEPTH - 1)) ? 3'd0 : ptr + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= 3'd0;
      write_ptr <= 3'd0;
      count <= 3'd0;
      remaining <= 10'd0;
    end else begin
      if (push) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (pop) begin
        read_ptr <= next_ptr(read_ptr);
      end
      count <= count + 3'(push) - 3'(pop);
      if (head_leaves) begin
        remaining <= 10'd0;
      end else if (head_valid) begin
        remaining <= head_mask & ~grant;
      end
    end
  end

  // CREDIT RETURN
  if (MESH) begin : g_mesh_credit
    // Credits flow only while both ends of the link are alive. When the sender is
    // first seen alive it is owed one credit per free entry, and occupied entries
    // return theirs as they drain.
    logic       enable;
    logic       enable_q;
    logic [2:0] owed;
    logic [2:0] owed_now;
    logic [2:0] free;
    logic       send;

    assign enable = own_alive && sender_alive;
    assign free = 3'(DEPTH) - count - 3'(in_valid);
    assign owed_now = enable_q ? owed : free;
    assign send = enable && ((owed_now != 3'd0) || head_leaves);

    always_ff @(posedge clk) begin
      if (rst || !enable) begin
        enable_q <= 1'b0;
        owed <= 3'd0;
        credit <= 1'b0;
      end else begin
        enable_q <= 1'b1;
        owed <= owed_now + 3'(head_leaves) - 3'(send);
        credit <= send;
      end
    end
  end else begin : g_pe_credit
    always_ff @(posedge clk) begin
      if (rst) begin
        credit <= 1'b0;
      end else begin
        credit <= head_leaves;
      end
    end
  end

endmodule
