// Fabric ingress of the PE, with the flit FIFO, tag map, task descriptors and operand queue write.
module pe_ingress
  import pe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        fab_in_valid,
  input  logic [4:0]  fab_in_tag,
  input  logic [31:0] fab_in_data,
  output logic        fab_in_credit,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [4:0]  queue_free,
  output logic [1:0]  queue_push,
  output op_t         queue_op0,
  output op_t         queue_op1,
  output logic        drop_pulse
);

  localparam int TASKS = 8;
  localparam int TAGS = 32;

  // PIN REGISTER
  logic        pin_valid;
  logic [4:0]  pin_tag;
  logic [31:0] pin_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= fab_in_valid;
    end
    pin_tag  <= fab_in_tag;
    pin_data <= fab_in_data;
  end

  // FLIT FIFO
  // Entry 0 is always the oldest flit, so the head needs no read mux. An
  // empty FIFO is bypassed and the pin register acts as the head.
  logic [FIFO_DEPTH-1:0][4:0]  fifo_tag;
  logic [FIFO_DEPTH-1:0][31:0] fifo_data;
  logic [3:0]                  fifo_count;
  logic [3:0]                  fifo_count_next;
  logic                        fifo_empty;       // registered, kept beside the count
  logic                        fifo_push;
  logic                        fifo_pop;
  logic [3:0]                  fifo_slot;
  logic                        head_valid;
  logic [31:0]                 head_data;
  logic                        take;

  assign head_valid = fifo_empty ? pin_valid : 1'b1;
  assign head_data  = fifo_empty ? pin_data : fifo_data[0];

  assign fifo_pop  = take & ~fifo_empty;
  assign fifo_push = pin_valid & ~(fifo_empty & take);
  assign fifo_slot = fifo_pop ? fifo_count - 4'd1 : fifo_count;

  assign fifo_count_next = fifo_count + {3'b0, fifo_push} - {3'b0, fifo_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 4'd0;
      fifo_empty <= 1'b1;
    end else begin
      fifo_count <= fifo_count_next;
      fifo_empty <= (fifo_count_next == 4'd0);
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    always_ff @(posedge clk) begin
      if (fifo_push && fifo_slot == 4'(i)) begin
        fifo_tag[i]  <= pin_tag;
        fifo_data[i] <= pin_data;
      end else if (fifo_pop && i < FIFO_DEPTH - 1) begin
        fifo_tag[i]  <= fifo_tag[(i + 1) % FIFO_DEPTH];
        fifo_data[i] <= fifo_data[(i + 1) % FIFO_DEPTH];
      end
    end
  end

  // CONFIGURATION DECODE
  logic            map_write;
  logic            desc_write;
  logic [2:0]      desc_index;

  assign map_write  = cfg_we & (cfg_addr[7:5] == 3'b000);
  assign desc_write = cfg_we & (cfg_addr[7:5] == 3'b010) & (cfg_addr[1:0] != 2'd3);
  assign desc_index = cfg_addr[4:2];

  // DESCRIPTOR STATE
  kind_e [TASKS-1:0]       desc_kind;
  logic  [TASKS-1:0][4:0]  desc_out_tag;
  logic  [TASKS-1:0][10:0] desc_act_base;
  logic  [TASKS-1:0][9:0]  desc_acc_base;  // bits 10:1, bit 0 is always 0
  logic  [TASKS-1:0][10:0] desc_cols;
  logic  [TASKS-1:0][10:0] desc_col;
  logic  [TASKS-1:0][10:0] desc_row;
  logic  [TASKS-1:0][10:0] desc_ptr;
  logic  [TASKS-1:0]       desc_half;      // low half of a store word is held
  logic  [TASKS-1:0]       half_next;
  logic  [TASKS-1:0][31:0] desc_low;

  // TAG MAP
  // map_kind caches the kind of the mapped descriptor for each tag (off when
  // the entry is not valid), so that the drop decision and the entry kind
  // need no descriptor read. It follows every tag map and DESC_CTRL write.
  logic  [TAGS-1:0]      map_valid;
  logic  [TAGS-1:0][2:0] map_task;
  kind_e [TAGS-1:0]      map_kind;
  logic                  ctrl_write;

  assign ctrl_write = desc_write & (cfg_addr[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid <= '0;
      map_task  <= '0;
    end else if (map_write) begin
      map_valid[cfg_addr[4:0]] <= cfg_wdata[3];
      map_task[cfg_addr[4:0]]  <= cfg_wdata[2:0];
    end
  end

  for (genvar t = 0; t < TAGS; t++) begin : g_map_kind
    always_ff @(posedge clk) begin
      if (rst) begin
        map_kind[t] <= KIND_OFF;
      end else if (map_write && cfg_addr[4:0] == 5'(t)) begin
        map_kind[t] <= cfg_wdata[3] ? desc_kind[cfg_wdata[2:0]] : KIND_OFF;
      end else if (ctrl_write && map_task[t] == desc_index) begin
        map_kind[t] <= map_valid[t] ? kind_e'(cfg_wdata[1:0]) : KIND_OFF;
      end
    end
  end

  // map_half mirrors desc_half of the mapped descriptor, so that a store
  // flit finds its entry count without a descriptor read.
  logic [TAGS-1:0] map_half;

  for (genvar t = 0; t < TAGS; t++) begin : g_map_half
    logic [2:0] task_next;

    assign task_next = (map_write && cfg_addr[4:0] == 5'(t)) ? cfg_wdata[2:0] : map_task[t];

    always_ff @(posedge clk) begin
      map_half[t] <= half_next[task_next];
    end
  end

  // HEAD LOOKUP
  // The tag map is read for the pin register and the FIFO head side by side
  // to keep the bypass select out of the lookup.
  logic       head_live;
  logic       head_half;
  logic [2:0] head_task;
  kind_e      head_kind;
  logic       head_drop;
  logic       queue_room;

  assign head_kind  = fifo_empty ? map_kind[pin_tag] : map_kind[fifo_tag[0]];
  assign head_task  = fifo_empty ? map_task[pin_tag] : map_task[fifo_tag[0]];
  assign head_half  = fifo_empty ? map_half[pin_tag] : map_half[fifo_tag[0]];
  assign head_live  = (head_kind != KIND_OFF);
  assign head_drop  = ~head_live;
  assign queue_room = |queue_free[4:1];
  assign take       = head_valid & (head_drop | queue_room);

  // DESCRIPTORS
  // Each descriptor forms its own entries from its registered state while
  // the tag is looked up, and the lookup then only selects among them.
  logic [TASKS-1:0][1:0]  filter_count;
  op_t  [TASKS-1:0]       filter_op0;
  op_t  [TASKS-1:0]       filter_op1;
  logic [TASKS-1:0][10:0] store_addr;

  for (genvar d = 0; d < TASKS; d++) begin : g_desc
    logic        write_any;
    logic        advance;
    logic [10:0] col_next;
    logic        row_end;
    logic [10:0] act_addr;

    assign write_any = desc_write & (desc_index == 3'(d));
    assign advance   = head_valid & head_live & queue_room & (head_task == 3'(d));
    assign col_next  = desc_col[d] + 11'd2;
    assign row_end   = (col_next == desc_cols[d]);

    always_ff @(posedge clk) begin
      if (rst) begin
        desc_kind[d]     <= KIND_OFF;
        desc_out_tag[d]  <= 5'd0;
        desc_act_base[d] <= 11'd0;
        desc_acc_base[d] <= 10'd0;
        desc_cols[d]     <= 11'd0;
      end else if (write_any) begin
        case (cfg_addr[1:0])
          2'd0: begin
            desc_kind[d]    <= kind_e'(cfg_wdata[1:0]);
            desc_out_tag[d] <= cfg_wdata[12:8];
          end
          2'd1: begin
            desc_act_base[d] <= cfg_wdata[10:0];
            desc_acc_base[d] <= cfg_wdata[26:17];
          end
          default: begin
            desc_cols[d] <= cfg_wdata[10:0];
          end
        endcase
      end
    end

    // Running state. A write to any word of the descriptor wins over the
    // flit taken in the same cycle, which saw the old values.
    always_ff @(posedge clk) begin
      if (rst || write_any) begin
        desc_col[d]  <= 11'd0;
        desc_row[d]  <= 11'd0;
        desc_ptr[d]  <= 11'd0;
      end else if (advance) begin
        case (desc_kind[d])
          KIND_FMAC: begin
            desc_col[d] <= row_end ? 11'd0 : col_next;
            desc_row[d] <= row_end ? desc_row[d] + 11'd1 : desc_row[d];
          end
          KIND_STORE: begin
            desc_ptr[d] <= desc_half[d] ? desc_ptr[d] + 11'd1 : desc_ptr[d];
          end
          default: begin
          end
        endcase
      end
    end

    assign half_next[d] = (rst || write_any) ? 1'b0
                        : (advance && desc_kind[d] == KIND_STORE) ? ~desc_half[d]
                        : desc_half[d];

    always_ff @(posedge clk) begin
      desc_half[d] <= half_next[d];
    end

    always_ff @(posedge clk) begin
      if (advance && desc_kind[d] == KIND_STORE && !desc_half[d]) begin
        desc_low[d] <= head_data;
      end
    end

    // ENTRY FORMING
    assign act_addr      = desc_act_base[d] + desc_row[d];
    assign store_addr[d] = desc_act_base[d] + desc_ptr[d];

    pe_zero_filter u_filter (
      .payload  (head_data),
      .col      (desc_col[d]),
      .act_addr (act_addr),
      .acc_base ({desc_acc_base[d], 1'b0}),
      .task_id  (3'(d)),
      .count    (filter_count[d]),
      .op0      (filter_op0[d]),
      .op1      (filter_op1[d])
    );
  end

  op_t store_op;
  op_t store_high_op;
  op_t send_op;

  always_comb begin
    store_op         = '0;
    store_op.kind    = KIND_STORE;
    store_op.task_id = head_task;
    store_op.data    = desc_low[head_task];
    store_op.addr_a  = store_addr[head_task];

    store_high_op        = store_op;
    store_high_op.data   = head_data;
    store_high_op.addr_b = 11'd1;

    send_op          = '0;
    send_op.kind     = KIND_SEND;
    send_op.task_id  = head_task;
    send_op.data     = {27'b0, desc_out_tag[head_task]};
    send_op.addr_a   = head_data[10:0];
    send_op.addr_b   = head_data[26:16];
  end

  // QUEUE WRITE
  always_comb begin
    case (head_kind)
      KIND_STORE: queue_op0 = store_op;
      KIND_SEND:  queue_op0 = send_op;
      default:    queue_op0 = filter_op0[head_task];
    endcase
    queue_op1 = (head_kind == KIND_STORE) ? store_high_op : filter_op1[head_task];

    queue_push = 2'd0;
    if (take && !head_drop) begin
      case (head_kind)
        KIND_FMAC:  queue_push = filter_count[head_task];
        KIND_STORE: queue_push = {head_half, 1'b0};
        default:    queue_push = 2'd1;
      endcase
    end
  end

  // CREDIT AND DROP PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_in_credit <= 1'b0;
      drop_pulse    <= 1'b0;
    end else begin
      fab_in_credit <= take;
      drop_pulse    <= take & head_drop;
    end
  end

endmodule
