// One PE bank, the collared macro and its read-data flop.
module pe_sram_bank (
  input  logic        clk,
  input  logic        mbist_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata_q
);

  logic [63:0] macro_rdata;
  logic        read_taken;               // the macro captured a read at the last edge

  sram_256x64 u_sram (
    .clk        (clk),
    .mbist_en   (mbist_en),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (macro_rdata)
  );

  // READ DATA
  // The macro drives X on rd_out after an edge without ce_in, so the flop
  // only loads in the cycle that follows a read.
  always_ff @(posedge clk) begin
    read_taken <= mbist_en ? (bist_ce & ~bist_we) : (ce & ~we);
    if (read_taken) begin
      rdata_q <= macro_rdata;
    end
  end

endmodule
