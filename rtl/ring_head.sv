// Ring stop 0: hop count, cluster registers, crossings into clk and the ring side of the reset handshake.
module ring_head (
  input  logic            ring_clk,
  input  logic            ring_rst,
  input  logic            clk,
  input  logic            rst,

  input  logic            ring_in_valid,
  input  logic            ring_in_first,
  input  logic [15:0]     ring_in_data,
  output logic            ring_out_valid,
  output logic            ring_out_first,
  output logic [15:0]     ring_out_data,

  input  logic            clk_run,            // clk domain
  output logic            ring_ack,
  output logic            clk_ready,

  output logic            route_we,           // clk domain from here on
  output logic [4:0]      route_addr,
  output logic [9:0]      route_mask,
  output logic            mbist_start,
  input  logic            mbist_busy,
  input  logic            mbist_done,
  input  logic [15:0]     mbist_cycles,
  input  logic [5:0][7:0] mbist_result,
  input  logic [3:0]      link_status
);

  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] NOT_READY = 2'd1;
  localparam logic [1:0] NO_REGISTER = 2'd2;

  // RESET HANDSHAKE
  logic       run_sync;
  logic [3:0] stop_count;

  sync_2ff #(
    .WIDTH (1)
  ) u_run_sync (
    .clk (ring_clk),
    .d   (clk_run),
    .q   (run_sync)
  );

  assign clk_ready = run_sync;

  // The acknowledge follows the request directly while the ring is in reset.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      stop_count <= run_sync ? 4'd0 : 4'd8;
    end else if (run_sync) begin
      stop_count <= 4'd0;
    end else if (!stop_count[3]) begin
      stop_count <= stop_count + 4'd1;
    end
  end

  assign ring_ack = stop_count[3];

  // FRAMING
  logic       in_packet;              // header seen and packet not yet complete
  logic [1:0] position;               // position of the last flit taken
  logic       in_header;
  logic       in_body;
  logic       flit_1;
  logic       flit_2;
  logic       flit_3;

  assign in_header = ring_in_valid && ring_in_first;
  assign in_body = ring_in_valid && !ring_in_first && in_packet;
  assign flit_1 = in_body && (position == 2'd0);
  assign flit_2 = in_body && (position == 2'd1);
  assign flit_3 = in_body && (position == 2'd2);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_packet <= 1'b0;
      position <= 2'd0;
    end else if (in_header) begin
      in_packet <= 1'b1;
      position <= 2'd0;
    end else if (in_body) begin
      in_packet <= (position != 2'd2);
      position <= position + 2'd1;
    end
  end

  // HEADER
  logic       header_request;
  logic       header_local;
  logic [7:0] header_hops;
  logic       local_request;          // of the packet in flight
  logic       write_request;

  assign header_request = !ring_in_data[15];
  assign header_local = header_request && (ring_in_data[7:0] == 8'd0);
  assign header_hops = header_local ? 8'd0 : ring_in_data[7:0] - 8'd1;

  always_ff @(posedge ring_clk) begin
    if (in_header) begin
      local_request <= header_local;
      write_request <= (ring_in_data[15:14] == 2'd1);
    end
  end

  // ADDRESS DECODE
  logic [3:0]  stop;
  logic [11:0] address;
  logic        is_route;
  logic        is_control;
  logic        is_status;
  logic        is_cycles;
  logic        is_result;
  logic        is_link;
  logic        answered;              // stop 0, or a stop that does not exist
  logic        header_ahead;          // the header is in the stage register
  logic [1:0]  status;
  logic [31:0] read_value;

  assign stop = ring_in_data[15:12];
  assign address = ring_in_data[11:0];
  assign is_route = (address[11:5] == 7'd0);
  assign is_control = (address == 12'h020);
  assign is_status = (address == 12'h021);
  assign is_cycles = (address == 12'h022);
  assign is_result = (address[11:3] == 9'h005) && (address[2:0] <= 3'd5);
  assign is_link = (address == 12'h030);
  assign answered = local_request && header_ahead && (stop == 4'd0 || stop >= 4'd7);

  // ring-side copies of clk registers
  logic            copy_busy;
  logic            copy_done;
  logic [15:0]     copy_cycles;
  logic [5:0][7:0] copy_result;
  logic [3:0]      copy_link;

  always_comb begin
    if (stop != 4'd0) begin
      status = NO_REGISTER;
    end else if (!(is_route || is_control || is_status || is_cycles || is_result || is_link)) begin
      status = NO_REGISTER;
    end else if (!is_link && !clk_ready) begin
      status = NOT_READY;
    end else begin
      status = OK;
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (is_status) begin
      read_value[2:0] = {(copy_result != '0), copy_done, copy_busy};
    end
    if (is_cycles) begin
      read_value[15:0] = copy_cycles;
    end
    if (is_result) begin
      read_value[7:0] = copy_result[address[2:0]];
    end
    if (is_link) begin
      read_value[3:0] = copy_link;
    end
  end

  // RESPONSE
  logic        read_reply;
  logic        write_accept;
  logic [31:0] reply;
  logic        target_route;          // route table or MBIST_CTRL
  logic [4:0]  target_tag;

  always_ff @(posedge ring_clk) begin
    if (flit_1) begin
      read_reply <= answered && (status == OK) && !write_request;
      write_accept <= answered && (status == OK) && write_request && (is_route || is_control);
      reply <= read_value;
      target_route <= is_route;
      target_tag <= address[4:0];
    end
  end

  // STAGE REGISTER
  logic        stage_valid;
  logic        stage_first;
  logic [15:0] stage_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_header || in_body;
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_first <= in_header;
    if (in_header) begin
      stage_data <= header_request ? {ring_in_data[15:9], header_local, header_hops} : ring_in_data;
    end else if (flit_2 && read_reply) begin
      stage_data <= reply[31:16];
    end else if (flit_3 && read_reply) begin
      stage_data <= reply[15:0];
    end else begin
      stage_data <= ring_in_data;
    end
  end

  assign header_ahead = stage_valid && stage_first;

  // The header is answered while the address flit is at the input, so the
  // response costs no extra ring cycle. A packet whose address flit does not
  // follow its header at once is passed on unanswered.
  assign ring_out_valid = stage_valid;
  assign ring_out_first = stage_first;
  assign ring_out_data = (flit_1 && answered) ? {1'b1, stage_data[14], status, stage_data[11:0]} : stage_data;

  // WRITE CROSSING
  // The held write is not guarded against a second one. The clk side takes it
  // within three ring_clk cycles at the planned clock ratio, before the next
  // packet can end.
  logic       write_toggle;
  logic       write_route;
  logic [4:0] write_tag;
  logic [9:0] write_mask;

  always_ff @(posedge ring_clk) begin
    if (flit_3 && write_accept) begin
      write_toggle <= !write_toggle;
      write_route <= target_route;
      write_tag <= target_tag;
      write_mask <= ring_in_data[9:0];
    end
  end

  logic write_sync;
  logic write_seen;
  logic write_fire;

  sync_2ff #(
    .WIDTH (1)
  ) u_write_sync (
    .clk (clk),
    .d   (write_toggle),
    .q   (write_sync)
  );

  assign write_fire = (write_sync != write_seen);

  always_ff @(posedge clk) begin
    write_seen <= write_sync;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      route_we <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      route_we <= write_fire && write_route;
      mbist_start <= write_fire && !write_route && write_mask[0];
    end
  end

  assign route_addr = write_tag;
  assign route_mask = write_mask;

  // READ CROSSING
  logic            read_toggle;
  logic            read_sync;
  logic            read_seen;
  logic            snap_busy;
  logic            snap_done;
  logic [15:0]     snap_cycles;
  logic [5:0][7:0] snap_result;
  logic [3:0]      snap_link;
  logic            seen_sync;

  sync_2ff #(
    .WIDTH (1)
  ) u_read_sync (
    .clk (clk),
    .d   (read_toggle),
    .q   (read_sync)
  );

  always_ff @(posedge clk) begin
    read_seen <= read_sync;
    if (read_sync != read_seen) begin
      snap_busy <= mbist_busy;
      snap_done <= mbist_done;
      snap_cycles <= mbist_cycles;
      snap_result <= mbist_result;
      snap_link <= link_status;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_seen_sync (
    .clk (ring_clk),
    .d   (read_seen),
    .q   (seen_sync)
  );

  // a new snapshot is requested as soon as the last one is copied
  always_ff @(posedge ring_clk) begin
    if (seen_sync == read_toggle) begin
      read_toggle <= !read_toggle;
      copy_busy <= snap_busy;
      copy_done <= snap_done;
      copy_cycles <= snap_cycles;
      copy_result <= snap_result;
      copy_link <= snap_link;
    end
  end

endmodule
