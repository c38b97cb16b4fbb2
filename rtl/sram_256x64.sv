// Bank macro with its memory test collar.
module sram_256x64 (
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
  output logic [63:0] rdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  // COLLAR
  assign macro_ce    = mbist_en ? bist_ce    : ce;
  assign macro_we    = mbist_en ? bist_we    : we;
  assign macro_addr  = mbist_en ? bist_addr  : addr;
  assign macro_wdata = mbist_en ? bist_wdata : wdata;

  // MACRO
  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
