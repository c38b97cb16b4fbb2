// Issue of queued operations to the eight banks, with forwarding of pending accumulator sums.
module pe_bank_arbiter
  import pe_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,
  input  logic             scan_en,
  input  logic [1:0]       queue_push,
  input  op_t              queue_op0,
  input  op_t              queue_op1,
  output logic [4:0]       queue_free,
  output logic [7:0]       bank_ce,
  output logic [7:0]       bank_we,
  output logic [7:0][7:0]  bank_addr,
  output logic [7:0][63:0] bank_wdata,
  input  logic [7:0][63:0] bank_rdata,
  output logic             mul_valid,
  output logic [15:0]      mul_weight,
  output logic [63:0]      mul_act,
  output logic [127:0]     add_acc,
  input  logic             res_valid,
  input  logic [127:0]     res_sum,
  output logic             send_valid,
  output logic [4:0]       send_tag,
  output logic [63:0]      send_word,
  input  logic             send_ready,
  output logic             mul_pulse
);

  localparam int BUFFER_DEPTH = 8;
  localparam int FLIGHT = 7;                       // issue to result, cycles 6 to 12
  localparam int READ = 3;                         // issue to read data, cycles 6 to 8

  logic                    head_valid;
  op_t                     head;
  logic                    pop;

  logic [FLIGHT-1:0]       flight_fmac;
  logic [9:0]              flight_pair [FLIGHT];
  logic [FLIGHT-1:0]       flight_slot;           // the sum will need a buffer entry of its own
  logic [READ-1:0]         read_act_only;
  logic [READ-1:0]         read_held;
  logic [15:0]             read_weight [READ];
  logic [2:0]              read_act_bank [READ];

  logic                    is_fmac;
  logic                    is_store;
  logic                    low_held;              // low half of the head store word is held
  logic                    low_take;
  logic                    is_send;
  logic                    is_off;
  logic [9:0]              act_pair;
  logic [9:0]              pair;
  logic [1:0]              group;
  logic                    split;
  logic                    split_phase;
  logic [FLIGHT-1:0]       flight_match;
  logic                    pending_hit;
  logic                    reuse_wait;
  logic [FLIGHT-1:0]       flight_same;
  logic                    buffer_slot_hit;
  logic                    needs_slot;
  logic [5:0][9:0]         awaited_pair;
  logic [4:0]              reserved_base;
  logic                    room_next;
  logic                    room_left;             // fewer than BUFFER_DEPTH entries reserved
  logic                    buffer_allocate;
  logic                    buffer_release;
  logic                    room;
  logic [11:0]             first_word;
  logic [11:0]             last_word;
  logic                    range_wait;
  logic                    writes_pending;
  logic                    issue_act_only;
  logic                    issue_pair;
  logic                    issue_store;
  logic                    issue_send;
  logic                    act_read;
  logic [7:0]              act_banks;
  logic                    pair_read;
  logic [7:0]              pair_banks;
  logic [3:0]              group_free;
  logic [3:0]              head_groups;
  logic [7:0]              request_banks;
  logic [7:0]              send_request_banks;
  logic                    head_issue;
  logic                    send_request;
  logic [7:0]              head_take;
  logic [7:0]              send_bank_hit;
  logic [7:0]              drain_bank_hit;
  logic [7:0]              direct_bank_hit;
  logic [7:0]              bank_write;
  logic [7:0]              other_addr [8];
  logic [63:0]             store_word;
  logic [7:0]              store_source;
  logic [3:0]              drain_source;

  logic                    buffer_check_hit;
  logic                    buffer_forward_hit;
  logic [127:0]            buffer_forward_data;
  logic                    drain_offer;
  logic                    drain_go;
  logic [9:0]              drain_pair;
  logic [127:0]            drain_write_data;
  logic [127:0]            direct_write_data;
  logic                    direct_offer;
  logic                    direct_go;
  logic [BUFFER_DEPTH-1:0] buffer_occupied;

  logic                    send_busy;
  logic [11:0]             send_next;
  logic [11:0]             send_end;
  logic [7:0]              send_bank_select;
  logic [3:0]              send_group_select;
  logic [7:0]              send_row;

  logic [63:0]             held_act;
  logic [63:0]             bank_act;
  logic [127:0]            bank_pair;
  logic                    result_match;
  logic [7:0]              act_select;             // read crossbar selects, decoded a cycle ahead
  logic [3:0]              pair_select;
  logic [127:0]            acc_q;
  logic                    acc_from_result;

  // OPERAND QUEUE
  pe_operand_queue u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_op0   (queue_op0),
    .push_op1   (queue_op1),
    .pop        (pop),
    .head_valid (head_valid),
    .head_op    (head),
    .free       (queue_free)
  );

  // HEAD DECODE
  assign is_fmac = head_valid && head.kind == KIND_FMAC;
  assign is_store = head_valid && head.kind == KIND_STORE;
  assign is_send = head_valid && head.kind == KIND_SEND;
  assign is_off = head_valid && head.kind == KIND_OFF;
  assign act_pair = head.addr_a[10:1];
  assign pair = head.addr_b[10:1];
  assign group = head.addr_b[2:1];
  assign split = head.addr_a[2:1] == head.addr_b[2:1];

  // HAZARD CHECK
  // Pending accumulator writes are the pairs in flight from issue to result and the buffer
  // entries. The activation of a weight and the word of a store are compared with all of them.
  always_comb begin
    for (int i = 0; i < FLIGHT; i++) begin
      flight_match[i] = flight_fmac[i] && flight_pair[i] == act_pair;
    end
  end

  assign pending_hit = buffer_check_hit || (|flight_match);
  assign reuse_wait = flight_same[0] || flight_same[1];
  assign writes_pending = (|flight_fmac) || (|buffer_occupied);

  // A pair issued holds a buffer entry until its sum has reached the banks, unless an earlier
  // weight of the same pair is still pending. That weight's entry is kept for the merge, so the
  // buffer can never overflow while the adder delivers one sum per cycle.
  always_comb begin
    for (int i = 0; i < FLIGHT; i++) begin
      flight_same[i] = flight_fmac[i] && flight_pair[i] == pair;
    end
  end

  assign needs_slot = !buffer_slot_hit && !(|flight_same);

  // The reserved count is kept one cycle ahead. Entries leave it when they drain and join it when
  // a sum takes a new entry, and the flight stages shift by one.
  always_comb begin
    reserved_base = '0;
    for (int i = 0; i < FLIGHT - 1; i++) begin
      reserved_base = reserved_base + 5'(flight_fmac[i] && flight_slot[i]);
    end
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      reserved_base = reserved_base + 5'(buffer_occupied[i]);
    end
  end

  // The late terms only select among compares made on the early count.
  always_comb begin
    case ({issue_pair && needs_slot, buffer_allocate, buffer_release})
      3'b001:  room_next = reserved_base < 5'(BUFFER_DEPTH + 1);
      3'b110:  room_next = reserved_base < 5'(BUFFER_DEPTH - 2);
      3'b100,
      3'b010,
      3'b111:  room_next = reserved_base < 5'(BUFFER_DEPTH - 1);
      default: room_next = reserved_base < 5'(BUFFER_DEPTH);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room_left <= 1'b1;
    end else begin
      room_left <= room_next;
    end
  end

  assign room = !needs_slot || room_left;

  // SEND RANGE
  assign first_word = is_store ? {1'b0, head.addr_a} : {1'b0, pair, 1'b0};
  assign last_word = is_store ? {1'b0, head.addr_a} : {1'b0, pair, 1'b1};
  assign range_wait = send_busy && last_word >= send_next && first_word < send_end;

  // ISSUE
  assign issue_act_only = is_fmac && split && !split_phase && !pending_hit && !hold;
  assign issue_pair = is_fmac && (!split || split_phase) && (split_phase || !pending_hit)
                      && !reuse_wait && room && !range_wait && !hold;
  assign low_take = is_store && !low_held && !hold;
  assign issue_store = is_store && low_held && !pending_hit && !range_wait && !hold;
  assign issue_send = is_send && !send_busy && !writes_pending && !hold;
  assign pop = issue_pair || low_take || issue_store || issue_send || is_off;

  always_ff @(posedge clk) begin
    if (rst) begin
      split_phase <= 1'b0;
    end else if (issue_act_only) begin
      split_phase <= 1'b1;
    end else if (issue_pair) begin
      split_phase <= 1'b0;
    end
  end

  // STORE WORD
  // The low half leaves the queue into the store register at once, and the high half issues the
  // word. The register is read while the macro captures the write, one cycle after the issue, and
  // the next low half can be loaded at that edge at the earliest.
  always_ff @(posedge clk) begin
    if (rst) begin
      low_held <= 1'b0;
    end else if (low_take) begin
      low_held <= 1'b1;
    end else if (issue_store) begin
      low_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (low_take) begin
      store_word[31:0] <= head.data;
    end
    if (issue_store) begin
      store_word[63:32] <= head.data;
    end
  end

  // BANK USE
  // The banks that the head would take are known from its register alone. The later users are
  // arbitrated against them ahead of the issue decision, which then only selects.
  assign act_read = (is_fmac && !split_phase) || is_store;
  assign pair_read = is_fmac && (!split || split_phase);
  assign act_banks = act_read ? (8'd1 << head.addr_a[2:0]) : 8'd0;
  assign pair_banks = pair_read ? (8'd3 << {group, 1'b0}) : 8'd0;
  assign request_banks = act_banks | pair_banks;
  assign head_issue = issue_act_only || issue_pair || issue_store;
  assign send_request_banks = send_request ? send_bank_select : 8'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group_free[k] = !(send_request && send_group_select[k]);
      head_groups[k] = request_banks[2*k] || request_banks[2*k+1];
    end
  end

  // SEND ENGINE
  pe_send_engine u_send (
    .clk               (clk),
    .rst               (rst),
    .enable            (!hold),
    .load              (issue_send),
    .load_first        (head.addr_a),
    .load_last_offset  (head.addr_b),
    .load_tag          (head.data[4:0]),
    .head_issue        (head_issue),
    .head_banks        (request_banks),
    .busy              (send_busy),
    .next_word         (send_next),
    .end_word          (send_end),
    .read_request      (send_request),
    .read_bank_select  (send_bank_select),
    .read_group_select (send_group_select),
    .read_row          (send_row),
    .bank_rdata        (bank_rdata),
    .send_valid        (send_valid),
    .send_tag          (send_tag),
    .send_word         (send_word),
    .send_ready        (send_ready)
  );

  // WRITE BUFFER
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      awaited_pair[i] = flight_pair[i];
    end
  end

  pe_write_buffer #(
    .DEPTH (BUFFER_DEPTH)
  ) u_buffer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .enable            (!hold),
    .group_free        (group_free),
    .head_issue        (head_issue),
    .head_groups       (head_groups),
    .pair_issue        (issue_pair),
    .flight_valid      (flight_fmac[5:0]),
    .flight_pair       (awaited_pair),
    .result_valid      (res_valid),
    .result_pair       (flight_pair[FLIGHT-1]),
    .result_sum        (res_sum),
    .check_pair        (act_pair),
    .check_hit         (buffer_check_hit),
    .slot_pair         (pair),
    .slot_hit          (buffer_slot_hit),
    .forward_pair      (flight_pair[READ-2]),
    .forward_hit       (buffer_forward_hit),
    .forward_data      (buffer_forward_data),
    .drain_offer       (drain_offer),
    .drain_pair        (drain_pair),
    .drain_go          (drain_go),
    .drain_write_data  (drain_write_data),
    .direct_write_data (direct_write_data),
    .direct_offer      (direct_offer),
    .direct_go         (direct_go),
    .allocate          (buffer_allocate),
    .release_entry     (buffer_release),
    .occupied          (buffer_occupied)
  );

  // REQUEST REGISTERS
  // Priority is the head, then the send engine, then the buffer drain, then a sum sent straight
  // from the result register. The lower three never share a bank pair, and their addresses are
  // formed without the issue decision, which only takes banks from them.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      head_take[b] = head_issue && request_banks[b];
      send_bank_hit[b] = send_request_banks[b];
      drain_bank_hit[b] = drain_offer && drain_pair[1:0] == 2'(b / 2);
      direct_bank_hit[b] = direct_offer && flight_pair[FLIGHT-1][1:0] == 2'(b / 2);
      if (send_bank_hit[b]) begin
        other_addr[b] = send_row;
      end else if (drain_bank_hit[b]) begin
        other_addr[b] = drain_pair[9:2];
      end else begin
        other_addr[b] = flight_pair[FLIGHT-1][9:2];
      end
    end
  end

  assign bank_write = (drain_bank_hit & {8{drain_go}}) | (direct_bank_hit & {8{direct_go}});

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= head_take | (send_bank_hit & ~head_take) | bank_write;
      bank_we <= (head_take & {8{is_store}}) | bank_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (head_take[b]) begin
        bank_addr[b] <= act_banks[b] ? head.addr_a[10:3] : head.addr_b[10:3];
      end else begin
        bank_addr[b] <= other_addr[b];
      end
    end
  end

  // WRITE DATA
  // Only the source of each bank is registered. The data comes from the store register or from
  // the buffer entry that drains or takes the direct sum, which all hold it until the macro has
  // captured it.
  always_ff @(posedge clk) begin
    store_source <= head_take;
    for (int k = 0; k < 4; k++) begin
      drain_source[k] <= drain_bank_hit[2*k];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (store_source[b]) begin
        bank_wdata[b] = store_word;
      end else if (drain_source[b/2]) begin
        bank_wdata[b] = drain_write_data[64*(b%2) +: 64];
      end else begin
        bank_wdata[b] = direct_write_data[64*(b%2) +: 64];
      end
    end
  end

  // ISSUE PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_fmac <= '0;
      read_act_only <= '0;
    end else begin
      flight_fmac <= {flight_fmac[FLIGHT-2:0], issue_pair};
      read_act_only <= {read_act_only[READ-2:0], issue_act_only};
    end
  end

  always_ff @(posedge clk) begin
    flight_pair[0] <= pair;
    flight_slot[0] <= needs_slot;
    for (int i = 1; i < FLIGHT; i++) begin
      flight_pair[i] <= flight_pair[i-1];
      flight_slot[i] <= flight_slot[i-1];
    end
    read_weight[0] <= head.data[15:0];
    read_act_bank[0] <= head.addr_a[2:0];
    read_held[0] <= split_phase;
    for (int i = 1; i < READ; i++) begin
      read_weight[i] <= read_weight[i-1];
      read_act_bank[i] <= read_act_bank[i-1];
      read_held[i] <= read_held[i-1];
    end
  end

  // MULTIPLY STAGE INPUTS
  always_ff @(posedge clk) begin
    act_select <= 8'd1 << read_act_bank[READ-2];
    pair_select <= 4'd1 << flight_pair[READ-2][1:0];
  end

  always_comb begin
    bank_act = '0;
    bank_pair = '0;
    for (int b = 0; b < 8; b++) begin
      bank_act = bank_act | ({64{act_select[b]}} & bank_rdata[b]);
    end
    for (int k = 0; k < 4; k++) begin
      bank_pair = bank_pair | ({128{pair_select[k]}} & {bank_rdata[2*k+1], bank_rdata[2*k]});
    end
  end

  assign mul_valid = flight_fmac[READ-1];
  assign mul_pulse = flight_fmac[READ-1];
  assign mul_weight = read_weight[READ-1];
  assign mul_act = read_held[READ-1] ? held_act : bank_act;

  always_ff @(posedge clk) begin
    if (read_act_only[READ-1]) begin
      held_act <= bank_act;
    end
  end

  // ACCUMULATE INPUT
  // The newest sum of the pair is taken in the multiply cycle from the result register, the
  // buffer or the banks. A sum that leaves the adder one cycle later is selected at the output.
  // Both result matches are registered a cycle ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_match <= 1'b0;
      acc_from_result <= 1'b0;
    end else begin
      result_match <= flight_fmac[FLIGHT-2] && flight_pair[FLIGHT-2] == flight_pair[READ-2];
      acc_from_result <= flight_fmac[READ-1] && flight_fmac[FLIGHT-2]
                         && flight_pair[FLIGHT-2] == flight_pair[READ-1];
    end
  end

  always_ff @(posedge clk) begin
    if (result_match) begin
      acc_q <= res_sum;
    end else if (buffer_forward_hit) begin
      acc_q <= buffer_forward_data;
    end else begin
      acc_q <= bank_pair;
    end
  end

  assign add_acc = acc_from_result ? res_sum : acc_q;

endmodule
