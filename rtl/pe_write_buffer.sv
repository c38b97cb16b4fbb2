// Accumulator write buffer: one entry per pending pair, drained into free banks oldest first.
module pe_write_buffer #(
  parameter int DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                enable,              // banks are ours this cycle
  input  logic [3:0]          group_free,          // bank pairs the send engine leaves free
  input  logic                head_issue,
  input  logic [3:0]          head_groups,         // bank pairs the head takes when it issues
  input  logic                pair_issue,          // the head issues the pair of slot_pair
  input  logic [5:0]          flight_valid,        // pairs issued one to six cycles ago
  input  logic [5:0][9:0]     flight_pair,
  input  logic                result_valid,
  input  logic [9:0]          result_pair,
  input  logic [127:0]        result_sum,
  input  logic [9:0]          check_pair,
  output logic                check_hit,
  input  logic [9:0]          slot_pair,
  output logic                slot_hit,
  input  logic [9:0]          forward_pair,        // pair read one cycle before its multiply
  output logic                forward_hit,         // in the next cycle
  output logic [127:0]        forward_data,
  output logic                drain_offer,         // offers do not depend on the head
  output logic [9:0]          drain_pair,
  output logic                drain_go,
  output logic [127:0]        drain_write_data,    // in the cycle after the drain
  output logic [127:0]        direct_write_data,   // in the cycle after the direct write
  output logic                direct_offer,        // the result can go straight to its banks
  output logic                direct_go,
  output logic                allocate,            // the result takes a new entry
  output logic                release_entry,       // the drained entry is freed
  output logic [DEPTH-1:0]    occupied
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [DEPTH-1:0]        valid;
  logic [9:0]              pair [DEPTH];
  logic [3:0]              group [DEPTH];          // bank pair of the entry, decoded
  logic [127:0]            data [DEPTH];
  logic [DEPTH-1:0][DEPTH-1:0] older;            // older[i][j]: entry j was written before entry i

  logic [DEPTH-1:0]        check_match;
  logic [DEPTH-1:0]        slot_match;
  logic [DEPTH-1:0]        forward_match;
  logic [INDEX_W-1:0]      forward_entry;
  logic [DEPTH-1:0]        result_hit;
  logic [DEPTH-1:0]        awaited;
  logic [DEPTH-1:0]        entry_awaited_next;
  logic                    result_awaited_next;
  logic                    fill_awaited_next;
  logic [DEPTH-1:0]        eligible;
  logic [DEPTH-1:0]        drain_select;
  logic [DEPTH-1:0]        free_slot;
  logic [3:0]              group_pending;
  logic                    result_awaited;
  logic                    merge;
  logic                    fill;
  logic [DEPTH-1:0]        entry_write;
  logic [DEPTH-1:0]        entry_clk;
  logic                    age_clk;
  logic [INDEX_W-1:0]      drain_entry;
  logic [INDEX_W-1:0]      direct_entry;

  assign occupied = valid;

  // The entry muxes are selected by a registered entry number.
  function automatic logic [INDEX_W-1:0] entry_number(logic [DEPTH-1:0] one_hot);
    logic [INDEX_W-1:0] number;
    number = '0;
    for (int i = 0; i < DEPTH; i++) begin
      number = number | ({INDEX_W{one_hot[i]}} & INDEX_W'(i));
    end
    return number;
  endfunction

  // LOOKUPS
  always_comb begin
    free_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_slot = '0;
        free_slot[i] = 1'b1;
      end
    end
  end

  always_comb begin
    group_pending = '0;
    for (int i = 0; i < DEPTH; i++) begin
      check_match[i] = valid[i] && pair[i] == check_pair;
      slot_match[i] = valid[i] && pair[i] == slot_pair;
      result_hit[i] = valid[i] && result_valid && pair[i] == result_pair;
      group_pending = group_pending | ({4{valid[i]}} & group[i]);
    end
  end

  assign check_hit = |check_match;
  assign slot_hit = |slot_match;
  assign merge = |result_hit;
  assign fill = result_valid && !merge;

  // FORWARDING
  // The entry is looked up a cycle ahead, including a sum that takes a new entry in that cycle.
  // It cannot drain in between, because the read is in flight. At most one entry holds a given
  // pair, so the mux needs no priority.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      forward_match[i] = (valid[i] && pair[i] == forward_pair)
                         || (fill && free_slot[i] && result_pair == forward_pair);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_hit <= 1'b0;
    end else begin
      forward_hit <= |forward_match;
    end
  end

  always_ff @(posedge clk) begin
    forward_entry <= entry_number(forward_match);
  end

  assign forward_data = data[forward_entry];

  // DRAIN
  // An entry stays while a weight of the same pair is between issue and result. Its sum then
  // merges into the entry, so that weight needs no entry of its own. This also keeps the entry
  // until a read of the pair issued in the last two cycles has taken its forwarded sum, because
  // the bank copy that read sees is the old one.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = valid[i] && enable && !awaited[i] && (|(group[i] & group_free));
    end
    for (int i = 0; i < DEPTH; i++) begin
      drain_select[i] = eligible[i] && !(|(eligible & older[i]));
    end
  end

  always_comb begin
    drain_pair = '0;
    for (int i = 0; i < DEPTH; i++) begin
      drain_pair = drain_pair | ({10{drain_select[i]}} & pair[i]);
    end
  end

  // The offer is formed without the issue decision. When the head issues into the same bank
  // pair, the drain is dropped for this cycle rather than given to a younger entry.
  assign drain_offer = |drain_select;
  assign drain_go = drain_offer && !(head_issue && head_groups[drain_pair[1:0]]);

  // AWAITED PAIRS
  // The match with the pairs in flight is registered, one cycle ahead, for every entry and for
  // the next result. Flight stage j then holds what stage j-1 or the head holds now.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_awaited_next[i] = pair_issue && slot_pair == pair[i];
      for (int j = 0; j < 5; j++) begin
        entry_awaited_next[i] = entry_awaited_next[i]
                                || (flight_valid[j] && flight_pair[j] == pair[i]);
      end
    end
    fill_awaited_next = pair_issue && slot_pair == result_pair;
    result_awaited_next = pair_issue && slot_pair == flight_pair[5];
    for (int j = 0; j < 5; j++) begin
      fill_awaited_next = fill_awaited_next || (flight_valid[j] && flight_pair[j] == result_pair);
      result_awaited_next = result_awaited_next
                            || (flight_valid[j] && flight_pair[j] == flight_pair[5]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      awaited <= '0;
      result_awaited <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        awaited[i] <= (fill && free_slot[i]) ? fill_awaited_next : entry_awaited_next[i];
      end
      result_awaited <= result_awaited_next;
    end
  end

  // RESULT
  // A new sum replaces the entry of its own pair. Otherwise it goes straight to its banks when
  // they are free, no entry waits for them and no weight of the pair is in flight, and only then
  // does it take a new entry.
  assign direct_offer = fill && enable && !result_awaited && group_free[result_pair[1:0]]
                        && !group_pending[result_pair[1:0]];
  assign direct_go = direct_offer && !(head_issue && head_groups[result_pair[1:0]]);
  assign allocate = fill && !direct_go;
  assign release_entry = drain_go && !(|(drain_select & result_hit));

  // WRITE DATA
  // The bank write data is read from the entry in the cycle after the drain or direct write,
  // while the macro captures it, so only the entry is registered. A drained entry is changed at
  // the drain edge only by a merge, which then writes the newer sum and keeps the entry. A freed
  // or free entry is written again at the capture edge at the earliest.
  always_ff @(posedge clk) begin
    drain_entry <= entry_number(drain_select);
    direct_entry <= entry_number(free_slot);
  end

  assign drain_write_data = data[drain_entry];
  assign direct_write_data = data[direct_entry];

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~(drain_select & {DEPTH{drain_go}})) | result_hit
               | (free_slot & {DEPTH{allocate}});
    end
  end

  // The free entry is written with every new sum, which keeps the merge and the issue decision
  // off the gate enables. It stays invalid unless the sum takes it. The reset is part of every
  // gate enable so that a gated flop still sees a synchronous reset.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = result_hit[i] || (result_valid && free_slot[i]);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [127:0] stored_data;
    logic [9:0]   stored_pair;
    logic [3:0]   stored_group;

    always_ff @(posedge entry_clk[i]) begin
      stored_data <= result_sum;
      stored_pair <= result_pair;
      stored_group <= 4'd1 << result_pair[1:0];
    end

    assign data[i] = stored_data;
    assign pair[i] = stored_pair;
    assign group[i] = stored_group;
  end

  // AGE
  clock_gate u_age_clock_gate (
    .clk         (clk),
    .enable      (fill | rst),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (free_slot[i]) begin
        older[i] <= valid;
      end else begin
        older[i] <= older[i] & ~free_slot;
      end
    end
  end

endmodule
