package cluster_ref_pkg;

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;

  localparam int KIND_OFF = 0;
  localparam int KIND_FMAC = 1;
  localparam int KIND_STORE = 2;
  localparam int KIND_SEND = 3;

  typedef struct packed {
    logic       known;
    logic [4:0] tag;
    logic [31:0] data;
  } flit_t;

  // ARITHMETIC

  function automatic int top_bit(logic [319:0] value);
    for (int i = 319; i >= 0; i--)
      if (value[i])
        return i;
    return -1;
  endfunction

  // One lane of acc + w * act. The weight has already passed the zero filter.
  function automatic logic [31:0] fmac_lane(logic [31:0] acc, logic [15:0] weight, logic [15:0] act);
    logic weight_sign;
    logic act_sign;
    logic acc_sign;
    logic product_sign;
    logic sum_sign;
    int weight_exp;
    int act_exp;
    int acc_exp;
    bit product_zero;
    bit product_inf;
    bit acc_zero;
    bit acc_inf;
    int product_mant;
    int product_scale;
    int acc_scale;
    int low;
    int msb;
    int shift;
    logic [319:0] acc_int;
    logic [319:0] product_int;
    logic [319:0] sum;
    logic [319:0] rest;
    logic [319:0] half;
    logic [24:0] mant;
    int biased;

    weight_sign = weight[15];
    act_sign = act[15];
    acc_sign = acc[31];
    weight_exp = int'(weight[14:7]);
    act_exp = int'(act[14:7]);
    acc_exp = int'(acc[30:23]);

    // NaN inputs
    if (weight_exp == 255 && weight[6:0] != 0)
      return QUIET_NAN;
    if (act_exp == 255 && act[6:0] != 0)
      return QUIET_NAN;
    if (acc_exp == 255 && acc[22:0] != 0)
      return QUIET_NAN;

    // product
    product_sign = weight_sign ^ act_sign;
    product_zero = 0;
    product_inf = 0;
    product_mant = 0;
    product_scale = 0;
    if (weight_exp == 255 || act_exp == 255) begin
      if (act_exp == 0)
        return QUIET_NAN;
      product_inf = 1;
    end else if (act_exp == 0) begin
      product_zero = 1;
    end else begin
      product_mant = int'({1'b1, weight[6:0]}) * int'({1'b1, act[6:0]});
      product_scale = weight_exp + act_exp - 268;
      msb = product_mant >= 32768 ? 15 : 14;
      if (product_scale + msb < -126)
        product_zero = 1;
      else if (product_scale + msb >= 128)
        product_inf = 1;
    end

    // accumulator
    acc_zero = acc_exp == 0;
    acc_inf = acc_exp == 255;

    // special sums
    if (acc_inf && product_inf && acc_sign != product_sign)
      return QUIET_NAN;
    if (acc_inf)
      return {acc_sign, 8'hFF, 23'd0};
    if (product_inf)
      return {product_sign, 8'hFF, 23'd0};
    if (product_zero && acc_zero)
      return {acc_sign & product_sign, 31'd0};
    if (product_zero)
      return acc;

    // exact sum
    acc_scale = acc_exp - 150;
    if (acc_zero)
      acc_scale = product_scale;
    low = acc_scale < product_scale ? acc_scale : product_scale;
    acc_int = '0;
    if (!acc_zero)
      acc_int = 320'({1'b1, acc[22:0]}) << (acc_scale - low);
    product_int = 320'(product_mant) << (product_scale - low);
    if (acc_sign == product_sign) begin
      sum = acc_int + product_int;
      sum_sign = acc_sign;
    end else if (acc_int >= product_int) begin
      sum = acc_int - product_int;
      sum_sign = acc_sign;
    end else begin
      sum = product_int - acc_int;
      sum_sign = product_sign;
    end
    if (sum == 0)
      return 32'd0;

    // round to 24 bits, nearest even
    msb = top_bit(sum);
    if (msb <= 23) begin
      mant = 25'(sum << (23 - msb));
      shift = msb - 23;
    end else begin
      shift = msb - 23;
      mant = 25'(sum >> shift);
      rest = sum & ((320'd1 << shift) - 1);
      half = 320'd1 << (shift - 1);
      if (rest > half || (rest == half && mant[0]))
        mant = mant + 1;
      if (mant[24]) begin
        mant = mant >> 1;
        shift = shift + 1;
      end
    end
    biased = low + shift + 150;
    if (biased >= 255)
      return {sum_sign, 8'hFF, 23'd0};
    if (biased <= 0)
      return {sum_sign, 31'd0};
    return {sum_sign, 8'(biased), mant[22:0]};
  endfunction

  function automatic bit weight_passes(logic [15:0] weight);
    return weight[14:7] != 0;
  endfunction

  function automatic logic [127:0] fmac_word(logic [127:0] acc, logic [15:0] weight, logic [63:0] act);
    logic [127:0] result;
    for (int k = 0; k < 4; k++)
      result[32*k +: 32] = fmac_lane(acc[32*k +: 32], weight, act[16*k +: 16]);
    return result;
  endfunction

  // PE

  class pe_ref;
    int index;
    logic [3:0] tagmap[32];
    int kind[8];
    logic [4:0] out_tag[8];
    int act_base[8];
    int acc_base[8];
    int cols[8];
    int col[8];
    int row[8];
    int ptr[8];
    bit half_valid[8];
    logic [31:0] half_word[8];
    logic [63:0] mem[2048];
    bit known[2048];
    int unsigned drop_count;
    longint unsigned mul_count;
    int unknown_reads;
    int unknown_address;
    flit_t send_out[$];

    function new(int index);
      this.index = index;
      for (int a = 0; a < 2048; a++) begin
        mem[a] = '0;
        known[a] = 0;
      end
      unknown_reads = 0;
      reset();
    endfunction

    function void reset();
      for (int t = 0; t < 32; t++)
        tagmap[t] = '0;
      for (int d = 0; d < 8; d++) begin
        kind[d] = KIND_OFF;
        out_tag[d] = '0;
        act_base[d] = 0;
        acc_base[d] = 0;
        cols[d] = 0;
        clear_position(d);
      end
      drop_count = 0;
      mul_count = 0;
      send_out.delete();
    endfunction

    function void clear_position(int d);
      col[d] = 0;
      row[d] = 0;
      ptr[d] = 0;
      half_valid[d] = 0;
      half_word[d] = '0;
    endfunction

    function void mbist_clear();
      for (int a = 0; a < 2048; a++) begin
        mem[a] = '0;
        known[a] = 1;
      end
    endfunction

    // register write, as seen by the clk domain
    function void reg_write(int address, logic [31:0] data);
      int d;
      if (address < 32) begin
        tagmap[address] = data[3:0];
      end else if (address >= 'h40 && address < 'h60 && (address & 3) != 3) begin
        d = (address - 'h40) >> 2;
        case (address & 3)
          0: begin
            kind[d] = int'(data[1:0]);
            out_tag[d] = data[12:8];
          end
          1: begin
            act_base[d] = int'(data[10:0]);
            acc_base[d] = int'({data[26:17], 1'b0});
          end
          default: cols[d] = int'(data[10:0]);
        endcase
        clear_position(d);
      end else if (address == 'h82) begin
        mul_count = 0;
      end
    endfunction

    function int resolve(logic [4:0] tag);
      if (!tagmap[tag][3])
        return -1;
      if (kind[tagmap[tag][2:0]] == KIND_OFF)
        return -1;
      return int'(tagmap[tag][2:0]);
    endfunction

    function void fmac_weight(int d, logic [15:0] weight, int index_col);
      int act_address;
      int pair_address;
      logic [127:0] acc;
      logic [127:0] result;
      if (!weight_passes(weight))
        return;
      mul_count++;
      act_address = (act_base[d] + row[d]) % 2048;
      pair_address = (acc_base[d] + 2 * index_col) % 2048;
      if (!known[act_address] || !known[pair_address] || !known[(pair_address + 1) % 2048]) begin
        unknown_reads++;
        unknown_address = known[act_address] ? pair_address : act_address;
      end
      acc = {mem[(pair_address + 1) % 2048], mem[pair_address]};
      result = fmac_word(acc, weight, mem[act_address]);
      mem[pair_address] = result[63:0];
      mem[(pair_address + 1) % 2048] = result[127:64];
      known[pair_address] = known[pair_address] && known[act_address] && known[(pair_address + 1) % 2048];
      known[(pair_address + 1) % 2048] = known[pair_address];
    endfunction

    function void process(logic [4:0] tag, logic [31:0] data);
      int d;
      int start;
      int count;
      int address;
      d = resolve(tag);
      if (d < 0) begin
        if (drop_count < 'hFFFF)
          drop_count++;
        return;
      end
      case (kind[d])
        KIND_FMAC: begin
          fmac_weight(d, data[15:0], col[d]);
          fmac_weight(d, data[31:16], col[d] + 1);
          col[d] += 2;
          if (col[d] >= cols[d]) begin
            col[d] = 0;
            row[d]++;
          end
        end
        KIND_STORE: begin
          if (!half_valid[d]) begin
            half_word[d] = data;
            half_valid[d] = 1;
          end else begin
            address = (act_base[d] + ptr[d]) % 2048;
            mem[address] = {data, half_word[d]};
            known[address] = 1;
            ptr[d]++;
            half_valid[d] = 0;
          end
        end
        default: begin
          start = int'(data[10:0]);
          count = int'(data[26:16]) + 1;
          for (int a = start; a < start + count; a++) begin
            if (!known[a % 2048]) begin
              unknown_reads++;
              unknown_address = a % 2048;
            end
            send_out.push_back({known[a % 2048], out_tag[d], mem[a % 2048][31:0]});
            send_out.push_back({known[a % 2048], out_tag[d], mem[a % 2048][63:32]});
          end
        end
      endcase
    endfunction

  endclass

  // CLUSTER

  // Queues are reached through a handle, because Verilator loses pushes into an indexed array of queues.
  class flit_queue;
    flit_t items[$];
  endclass

  class cluster_ref;
    logic [9:0] route[32];
    pe_ref pe[6];
    flit_queue expect_q[40];
    bit capture[32];
    bit hold[10];                  // flits from this port wait in held until lookup_held
    flit_queue held[10];

    function new();
      for (int k = 0; k < 6; k++)
        pe[k] = new(k);
      for (int q = 0; q < 40; q++)
        expect_q[q] = new();
      for (int t = 0; t < 32; t++)
        capture[t] = 0;
      for (int p = 0; p < 10; p++) begin
        hold[p] = 0;
        held[p] = new();
      end
      reset();
    endfunction

    function void reset();
      flit_queue queue;
      for (int t = 0; t < 32; t++)
        route[t] = '0;
      for (int k = 0; k < 6; k++)
        pe[k].reset();
      for (int p = 0; p < 10; p++) begin
        queue = held[p];
        queue.items.delete();
        hold[p] = 0;
      end
    endfunction

    function void clear_expected();
      flit_queue queue;
      for (int q = 0; q < 40; q++) begin
        queue = expect_q[q];
        queue.items.delete();
      end
    endfunction

    function void reg_write(int stop, int address, logic [31:0] data);
      if (stop == 0) begin
        if (address < 32)
          route[address] = data[9:0];
      end else if (stop <= 6) begin
        pe[stop - 1].reg_write(address, data);
      end
    endfunction

    // A flit entering the router on port source.
    function void inject(int source, logic [4:0] tag, logic [31:0] data, logic known = 1);
      flit_queue queue;
      if (hold[source]) begin
        queue = held[source];
        queue.items.push_back({known, tag, data});
        return;
      end
      lookup(source, {known, tag, data});
    endfunction

    // Look up the held flits of a port with the table as it is now.
    function void lookup_held(int source);
      flit_queue queue;
      queue = held[source];
      hold[source] = 0;
      while (queue.items.size() > 0)
        lookup(source, queue.items.pop_front());
    endfunction

    // PE sends are routed in turn.
    function void lookup(int source, flit_t first);
      int port_q[$];
      flit_t flit_q[$];
      int port;
      flit_t flit;
      flit_t sent;
      flit_queue queue;
      logic [9:0] mask;
      port_q.push_back(source);
      flit_q.push_back(first);
      while (flit_q.size() > 0) begin
        port = port_q.pop_front();
        flit = flit_q.pop_front();
        mask = route[flit.tag];
        for (int p = 0; p < 4; p++)
          if (mask[p] && !capture[flit.tag]) begin
            queue = expect_q[10 * p + port];
            queue.items.push_back(flit);
          end
        for (int k = 0; k < 6; k++) begin
          if (mask[4 + k]) begin
            pe[k].process(flit.tag, flit.data);
            foreach (pe[k].send_out[i]) begin
              sent = pe[k].send_out[i];
              port_q.push_back(4 + k);
              flit_q.push_back(sent);
            end
            pe[k].send_out.delete();
          end
        end
      end
    endfunction

    // Match a flit seen on mesh output side against the heads of its source queues.
    function int take(int side, logic [4:0] tag, logic [31:0] data, output flit_t head);
      flit_queue queue;
      for (int source = 0; source < 10; source++) begin
        queue = expect_q[10 * side + source];
        if (queue.items.size() > 0) begin
          head = queue.items[0];
          if (head.tag == tag && (head.data == data || !head.known)) begin
            void'(queue.items.pop_front());
            return source;
          end
        end
      end
      return -1;
    endfunction

    function int pending_from(int side, int source);
      flit_queue queue;
      queue = expect_q[10 * side + source];
      return queue.items.size();
    endfunction

    function flit_t head_from(int side, int source);
      flit_queue queue;
      queue = expect_q[10 * side + source];
      return queue.items[0];
    endfunction

    function int held_count();
      flit_queue queue;
      int total;
      total = 0;
      for (int p = 0; p < 10; p++) begin
        queue = held[p];
        total += queue.items.size();
      end
      return total;
    endfunction

    function int pending(int side);
      int total;
      total = 0;
      for (int source = 0; source < 10; source++)
        total += pending_from(side, source);
      return total;
    endfunction

  endclass

endpackage
