// Register ring stop of the PE, with the register decode, the crossing into clk and the status counters.
module pe_ring_slice (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  pe_index,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,
  input  logic        clk_ready,
  output logic        cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        drop_pulse,
  input  logic        mul_pulse,
  input  logic [7:0]  bist_fail
);

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY   = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  // RING PIN REGISTERS
  logic        flit_valid;
  logic        flit_first;
  logic [15:0] flit_data;
  logic        ready;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      flit_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      flit_valid <= ring_in_valid;
      ready      <= clk_ready;
    end
    flit_first <= ring_in_first;
    flit_data  <= ring_in_data;
  end

  // FRAMING
  // Body flits pass only inside a packet whose header was seen, so after a
  // reset nothing passes until a header, and a stray flit is dropped.
  logic       in_packet;                 // header seen, fewer than four flits so far
  logic [1:0] flit_count;                // index of the last flit passed
  logic       is_header;
  logic       is_body;
  logic [1:0] flit_index;

  assign is_header  = flit_valid & flit_first;
  assign is_body    = flit_valid & ~flit_first & in_packet;
  assign flit_index = is_header ? 2'd0 : flit_count + 2'd1;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_packet  <= 1'b0;
      flit_count <= 2'd0;
    end else if (is_header) begin
      in_packet  <= 1'b1;
      flit_count <= 2'd0;
    end else if (is_body) begin
      in_packet  <= (flit_count != 2'd2);
      flit_count <= flit_count + 2'd1;
    end else if (flit_valid) begin
      in_packet  <= 1'b0;
    end
  end

  // REQUEST DECODE
  // The stop and address travel in the flit behind the header, so they are
  // decoded at the pins while the header sits in the pin register.
  logic [11:0] request_addr;
  logic        request_local;
  logic        request_hit;
  logic        addr_map;
  logic        addr_desc;
  logic        addr_status;
  logic        addr_crossing;
  logic [1:0]  request_status;

  assign request_addr  = ring_in_data[11:0];
  assign request_local = is_header & ~flit_data[15] & flit_data[8];
  assign request_hit   = request_local & ring_in_valid & ~ring_in_first
                       & (ring_in_data[15:12] == {1'b0, pe_index} + 4'd1);

  assign addr_map      = (request_addr[11:5] == 7'h00);
  assign addr_desc     = (request_addr[11:5] == 7'h02) & (request_addr[1:0] != 2'd3);
  assign addr_status   = (request_addr[11:3] == 9'h010) & (request_addr[2:0] <= 3'd5);
  assign addr_crossing = addr_map | addr_desc | (request_addr == 12'h082);

  always_comb begin
    if (!(addr_map || addr_desc || addr_status)) begin
      request_status = STATUS_NO_REGISTER;
    end else if (!ready) begin
      request_status = STATUS_NOT_READY;
    end else begin
      request_status = STATUS_OK;
    end
  end

  // PACKET CONTEXT
  logic        packet_hit;
  logic        packet_read;
  logic        packet_ok;
  logic        packet_write;             // accepted write bound for clk logic
  logic [7:0]  write_addr;
  logic [15:0] write_high;
  logic [31:0] read_value;
  logic [31:0] read_hold;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      packet_hit   <= 1'b0;
      packet_read  <= 1'b0;
      packet_ok    <= 1'b0;
      packet_write <= 1'b0;
    end else if (is_header) begin
      packet_hit   <= request_hit;
      packet_read  <= ~flit_data[14];
      packet_ok    <= (request_status == STATUS_OK);
      packet_write <= request_hit & flit_data[14] & (request_status == STATUS_OK) & addr_crossing;
    end
  end

  // The read value is taken once, so both data flits come from one copy.
  always_ff @(posedge ring_clk) begin
    if (is_body && flit_index == 2'd1) begin
      write_addr <= flit_data[7:0];
      read_hold  <= read_value;
    end
    if (is_body && flit_index == 2'd2) begin
      write_high <= flit_data;
    end
  end

  // OUTPUT REGISTER
  logic [15:0] answer_data;

  always_comb begin
    answer_data = flit_data;
    if (request_hit) begin
      answer_data[15]    = 1'b1;
      answer_data[13:12] = request_status;
    end
    if (is_body && packet_hit && packet_read && packet_ok) begin
      if (flit_index == 2'd2) begin
        answer_data = read_hold[31:16];
      end else if (flit_index == 2'd3) begin
        answer_data = read_hold[15:0];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= is_header | is_body;
    end
    ring_out_first <= flit_first;
    ring_out_data  <= answer_data;
  end

  // WRITE CROSSING, RING SIDE
  // One toggle of write_request per write, made at the edge that sends the
  // last flit of the answer. The address and data stay in registers without
  // reset until the clk side has echoed the toggle. Writes to one stop are at
  // least four ring cycles apart and the echo returns within three, so the
  // staging registers are only a guard.
  logic        write_launch;
  logic        write_pending;
  logic [7:0]  stage_addr;
  logic [31:0] stage_data;
  logic        write_request;
  logic        write_seen;               // clk side copy, returned as the echo
  logic        write_echo;
  logic        write_busy;
  logic [7:0]  cross_addr;
  logic [31:0] cross_data;

  assign write_launch = is_body & (flit_index == 2'd3) & packet_write;
  assign write_busy   = write_request ^ write_echo;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      write_pending <= 1'b0;
      write_request <= 1'b0;
    end else if (write_launch && write_busy) begin
      write_pending <= 1'b1;
    end else if (write_launch || (write_pending && !write_busy)) begin
      write_pending <= 1'b0;
      write_request <= ~write_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_launch) begin
      stage_addr <= write_addr;
      stage_data <= {write_high, flit_data};
    end
    if (write_launch && !write_busy) begin
      cross_addr <= write_addr;
      cross_data <= {write_high, flit_data};
    end else if (write_pending && !write_busy) begin
      cross_addr <= stage_addr;
      cross_data <= stage_data;
    end
  end

  // WRITE CROSSING, CLK SIDE
  // A ring reset returns write_request to 0, which looks like a toggle. The
  // synchronized ring reset reaches clk a full ring cycle before that edge,
  // so the toggle is absorbed without a write. The clk reset absorbs toggles
  // the same way.
  logic write_request_clk;
  logic ring_rst_clk;
  logic write_event;

  sync_2ff u_write_request_sync (
    .clk (clk),
    .d   (write_request),
    .q   (write_request_clk)
  );

  sync_2ff u_ring_rst_sync (
    .clk (clk),
    .d   (ring_rst),
    .q   (ring_rst_clk)
  );

  assign write_event = write_request_clk ^ write_seen;

  always_ff @(posedge clk) begin
    write_seen <= write_request_clk;
    if (write_event) begin
      cfg_addr  <= cross_addr;
      cfg_wdata <= cross_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_we <= 1'b0;
    end else begin
      cfg_we <= write_event & ~ring_rst_clk;
    end
  end

  sync_2ff u_write_echo_sync (
    .clk (ring_clk),
    .d   (write_seen),
    .q   (write_echo)
  );

  // STATUS COUNTERS
  logic [31:0] cycle;
  logic [15:0] drop_count;
  logic [31:0] mul_count;
  logic [31:0] first_mul;
  logic [31:0] last_mul;
  logic        mul_seen;
  logic        mul_clear;

  assign mul_clear = cfg_we & (cfg_addr == 8'h82);

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle      <= 32'd0;
      drop_count <= 16'd0;
      mul_count  <= 32'd0;
      mul_seen   <= 1'b0;
      first_mul  <= 32'd0;
      last_mul   <= 32'd0;
    end else begin
      cycle <= cycle + 32'd1;

      if (drop_pulse && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end

      // A weight in the cycle of the clear counts after it.
      if (mul_clear) begin
        mul_count <= {31'd0, mul_pulse};
        mul_seen  <= mul_pulse;
        first_mul <= mul_pulse ? cycle : 32'd0;
      end else if (mul_pulse) begin
        mul_count <= mul_count + 32'd1;
        mul_seen  <= 1'b1;
        if (!mul_seen) begin
          first_mul <= cycle;
        end
      end

      if (mul_pulse) begin
        last_mul <= cycle;
      end
    end
  end

  // STATUS SNAPSHOT
  // The ring side asks for a fresh snapshot with a toggle, copies it once the
  // toggle has come back, and asks again, so the copies are never more than
  // a few ring cycles old.
  logic        snap_request;
  logic        snap_echo;
  logic        snap_request_clk;
  logic        snap_seen;
  logic [15:0] snap_drop;
  logic [7:0]  snap_fail;
  logic [31:0] snap_mul_count;
  logic [31:0] snap_first;
  logic [31:0] snap_last;
  logic [31:0] snap_cycle;

  sync_2ff u_snap_request_sync (
    .clk (clk),
    .d   (snap_request),
    .q   (snap_request_clk)
  );

  always_ff @(posedge clk) begin
    snap_seen <= snap_request_clk;
    if (snap_request_clk ^ snap_seen) begin
      snap_drop      <= drop_count;
      snap_fail      <= bist_fail;
      snap_mul_count <= mul_count;
      snap_first     <= first_mul;
      snap_last      <= last_mul;
      snap_cycle     <= cycle;
    end
  end

  sync_2ff u_snap_echo_sync (
    .clk (ring_clk),
    .d   (snap_seen),
    .q   (snap_echo)
  );

  // RING COPIES
  logic        snap_ready;
  logic [15:0] copy_drop;
  logic [7:0]  copy_fail;
  logic [31:0] copy_mul_count;
  logic [31:0] copy_first;
  logic [31:0] copy_last;
  logic [31:0] copy_cycle;

  assign snap_ready = ~(snap_request ^ snap_echo) & ~ring_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_request <= 1'b0;
    end else if (snap_ready) begin
      snap_request <= ~snap_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (snap_ready) begin
      copy_drop      <= snap_drop;
      copy_fail      <= snap_fail;
      copy_mul_count <= snap_mul_count;
      copy_first     <= snap_first;
      copy_last      <= snap_last;
      copy_cycle     <= snap_cycle;
    end
  end

  // READ MUX
  always_comb begin
    case (flit_data[11:0])
      12'h080: read_value = {16'd0, copy_drop};
      12'h081: read_value = {24'd0, copy_fail};
      12'h082: read_value = copy_mul_count;
      12'h083: read_value = copy_first;
      12'h084: read_value = copy_last;
      12'h085: read_value = copy_cycle;
      default: read_value = 32'd0;
    endcase
  end

endmodule
