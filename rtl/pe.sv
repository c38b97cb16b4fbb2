// PE partition, ingress to banks to SIMD lanes, with its ring stop and memory test slice.
module pe
  import pe_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        ring_rst,
  input  logic [2:0]  pe_index,
  input  logic        fab_in_valid,
  input  logic [4:0]  fab_in_tag,
  input  logic [31:0] fab_in_data,
  output logic        fab_in_credit,
  output logic        fab_out_valid,
  output logic [4:0]  fab_out_tag,
  output logic [31:0] fab_out_data,
  input  logic        fab_out_credit,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,
  input  logic        clk_ready,
  input  logic        mbist_en,
  input  logic        mbist_valid,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_invert,
  input  logic        mbist_compare,
  output logic [7:0]  mbist_fail,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESET PIN REGISTERS
  logic rst_q;
  logic ring_rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst;
  end

  // Chains are stitched in the netlist.
  assign scan_out = '0;

  // INGRESS
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [4:0]  queue_free;
  logic [1:0]  queue_push;
  op_t         queue_op0;
  op_t         queue_op1;
  logic        drop_pulse;

  pe_ingress u_ingress (
    .clk           (clk),
    .rst           (rst_q),
    .fab_in_valid  (fab_in_valid),
    .fab_in_tag    (fab_in_tag),
    .fab_in_data   (fab_in_data),
    .fab_in_credit (fab_in_credit),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .queue_free    (queue_free),
    .queue_push    (queue_push),
    .queue_op0     (queue_op0),
    .queue_op1     (queue_op1),
    .drop_pulse    (drop_pulse)
  );

  // ARBITER
  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
  logic [7:0][63:0]  bank_wdata;
  logic [7:0][63:0]  bank_rdata;
  logic              mul_valid;
  logic [15:0]       mul_weight;
  logic [63:0]       mul_act;
  logic [127:0]      add_acc;
  logic              res_valid;
  logic [127:0]      res_sum;
  logic              send_valid;
  logic [4:0]        send_tag;
  logic [63:0]       send_word;
  logic              send_ready;
  logic              mul_pulse;

  pe_bank_arbiter u_arbiter (
    .clk        (clk),
    .rst        (rst_q),
    .hold       (mbist_en),
    .scan_en    (scan_en),
    .queue_push (queue_push),
    .queue_op0  (queue_op0),
    .queue_op1  (queue_op1),
    .queue_free (queue_free),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata),
    .mul_valid  (mul_valid),
    .mul_weight (mul_weight),
    .mul_act    (mul_act),
    .add_acc    (add_acc),
    .res_valid  (res_valid),
    .res_sum    (res_sum),
    .send_valid (send_valid),
    .send_tag   (send_tag),
    .send_word  (send_word),
    .send_ready (send_ready),
    .mul_pulse  (mul_pulse)
  );

  // SIMD LANES
  // The lanes are clocked from a weight entering the multiply stage until its
  // sum has left the result register, which is four cycles later.
  logic [3:0] simd_flight;               // mul_valid of the last four cycles
  logic       simd_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      simd_flight <= 4'd0;
    end else begin
      simd_flight <= {simd_flight[2:0], mul_valid};
    end
  end

  clock_gate u_simd_clock_gate (
    .clk         (clk),
    .enable      (mul_valid | (|simd_flight) | rst_q),
    .test_enable (scan_en),
    .gated_clk   (simd_clk)
  );

  pe_simd #(
    .LANES (LANES)
  ) u_simd (
    .clk        (simd_clk),
    .rst        (rst_q),
    .mul_valid  (mul_valid),
    .mul_weight (mul_weight),
    .mul_act    (mul_act),
    .add_acc    (add_acc),
    .res_valid  (res_valid),
    .res_sum    (res_sum)
  );

  // EGRESS
  pe_egress u_egress (
    .clk            (clk),
    .rst            (rst_q),
    .send_valid     (send_valid),
    .send_tag       (send_tag),
    .send_word      (send_word),
    .send_ready     (send_ready),
    .fab_out_valid  (fab_out_valid),
    .fab_out_tag    (fab_out_tag),
    .fab_out_data   (fab_out_data),
    .fab_out_credit (fab_out_credit)
  );

  // BANKS
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;

  pe_sram_bank u_bank_0 (
    .clk        (clk),
    .mbist_en   (mbist_en),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (bank_rdata[0])
  );

  pe_sram_bank u_bank_1 (
    .clk        (clk),
    .mbist_en   (mbist_en),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (bank_rdata[1])
  );

  pe_sram_bank u_bank_2 (
    .clk        (clk),
    .mbist_en   (mbist_en),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (bank_wdata[2]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (bank_rdata[2])
  );

  pe_sram_bank u_bank_3 (
    .clk        (clk),
    .mbist_en   (mbist_en),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .addr       (bank_addr[3]),
    .wdata      (bank_wdata[3]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (bank_rdata[3])
  );

  pe_sram_bank u_bank_4 (
    .clk        (clk),
    .mbist_en   (mbist_en),
    .ce         (bank_ce[4]),
    .we         (bank_we[4]),
    .addr       (bank_addr[4]),
    .wdata      (bank_wdata[4]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (bank_rdata[4])
  );

  pe_sram_bank u_bank_5 (
    .clk        (clk),
    .mbist_en   (mbist_en),
    .ce         (bank_ce[5]),
    .we         (bank_we[5]),
    .addr       (bank_addr[5]),
    .wdata      (bank_wdata[5]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (bank_rdata[5])
  );

  pe_sram_bank u_bank_6 (
    .clk        (clk),
    .mbist_en   (mbist_en),
    .ce         (bank_ce[6]),
    .we         (bank_we[6]),
    .addr       (bank_addr[6]),
    .wdata      (bank_wdata[6]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (bank_rdata[6])
  );

  pe_sram_bank u_bank_7 (
    .clk        (clk),
    .mbist_en   (mbist_en),
    .ce         (bank_ce[7]),
    .we         (bank_we[7]),
    .addr       (bank_addr[7]),
    .wdata      (bank_wdata[7]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_q    (bank_rdata[7])
  );

  // MEMORY TEST
  // The test slice only runs in mbist mode. The reset is part of the gate
  // enable so that its flops still clear in functional mode.
  logic bist_clk;

  clock_gate u_bist_clock_gate (
    .clk         (clk),
    .enable      (mbist_en | rst_q),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  pe_bist u_bist (
    .clk           (bist_clk),
    .rst           (rst_q),
    .mbist_en      (mbist_en),
    .mbist_valid   (mbist_valid),
    .mbist_write   (mbist_write),
    .mbist_addr    (mbist_addr),
    .mbist_invert  (mbist_invert),
    .mbist_compare (mbist_compare),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bank_rdata    (bank_rdata),
    .mbist_fail    (mbist_fail)
  );

  // RING STOP
  pe_ring_slice u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst_q),
    .clk            (clk),
    .rst            (rst_q),
    .pe_index       (pe_index),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .clk_ready      (clk_ready),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .drop_pulse     (drop_pulse),
    .mul_pulse      (mul_pulse),
    .bist_fail      (mbist_fail)
  );

endmodule
