// Memory test slice of the PE, driving the eight bank collars and comparing their read data.
module pe_bist (
  input  logic            clk,
  input  logic            rst,
  input  logic            mbist_en,
  input  logic            mbist_valid,
  input  logic            mbist_write,
  input  logic [7:0]      mbist_addr,
  input  logic            mbist_invert,
  input  logic            mbist_compare,
  output logic            bist_ce,
  output logic            bist_we,
  output logic [7:0]      bist_addr,
  output logic [63:0]     bist_wdata,
  input  logic [7:0][63:0] bank_rdata,
  output logic [7:0]      mbist_fail
);

  // PIN REGISTERS
  logic       command_valid;
  logic       command_write;
  logic [7:0] command_addr;
  logic       command_invert;
  logic       command_compare;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= mbist_valid;
    end
    command_write   <= mbist_write;
    command_addr    <= mbist_addr;
    command_invert  <= mbist_invert;
    command_compare <= mbist_compare;
  end

  // COLLAR DRIVE
  assign bist_ce    = command_valid & (command_write | command_compare);
  assign bist_we    = command_valid & command_write;
  assign bist_addr  = command_addr;
  assign bist_wdata = {64{command_invert}};

  // COMPARE PIPELINE
  // The macro captures the command one edge after the pin register and the
  // read-data flop loads one edge later, so the compare and clear travel two
  // stages to meet the data and stay in order with it.
  logic       command_read;
  logic       command_clear;
  logic [1:0] compare_stage;
  logic [1:0] clear_stage;
  logic [1:0] expect_stage;              // expected bit, all zeros or all ones

  assign command_read  = mbist_en & command_valid & ~command_write & command_compare;
  assign command_clear = mbist_en & command_valid & ~command_write & ~command_compare;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_stage <= 2'b00;
      clear_stage   <= 2'b00;
    end else begin
      compare_stage <= {compare_stage[0], command_read};
      clear_stage   <= {clear_stage[0], command_clear};
    end
    expect_stage <= {expect_stage[0], command_invert};
  end

  // FAIL FLAGS
  for (genvar b = 0; b < 8; b++) begin : g_fail
    logic mismatch;

    assign mismatch = bank_rdata[b] != {64{expect_stage[1]}};

    always_ff @(posedge clk) begin
      if (rst || clear_stage[1]) begin
        mbist_fail[b] <= 1'b0;
      end else if (compare_stage[1] && mismatch) begin
        mbist_fail[b] <= 1'b1;
      end
    end
  end

endmodule
