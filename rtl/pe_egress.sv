// Egress of send words as two flits each, paced by the router's credits.
module pe_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        send_valid,
  input  logic [4:0]  send_tag,
  input  logic [63:0] send_word,
  output logic        send_ready,
  output logic        fab_out_valid,
  output logic [4:0]  fab_out_tag,
  output logic [31:0] fab_out_data,
  input  logic        fab_out_credit
);

  logic [63:0] word [2];
  logic [4:0]  tag [2];
  logic        read_ptr;
  logic        write_ptr;
  logic [1:0]  count;
  logic        high_half;                          // low flit of the head word has left
  logic        credit_in;
  logic [2:0]  credits;
  logic        take;
  logic        flit;
  logic        word_done;

  // WORD BUFFER
  assign send_ready = count != 2'd2;
  assign take = send_valid && send_ready;

  always_ff @(posedge clk) begin
    if (take) begin
      word[write_ptr] <= send_word;
      tag[write_ptr] <= send_tag;
    end
  end

  assign flit = count != 2'd0 && credits != 3'd0;
  assign word_done = flit && high_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= 1'b0;
      write_ptr <= 1'b0;
      count <= '0;
      high_half <= 1'b0;
    end else begin
      read_ptr <= read_ptr ^ word_done;
      write_ptr <= write_ptr ^ take;
      count <= count + 2'(take) - 2'(word_done);
      high_half <= high_half ^ flit;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits <= 3'd5;
    end else begin
      credit_in <= fab_out_credit;
      credits <= credits + 3'(credit_in) - 3'(flit);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_out_valid <= 1'b0;
    end else begin
      fab_out_valid <= flit;
    end
  end

  always_ff @(posedge clk) begin
    if (flit) begin
      fab_out_tag <= tag[read_ptr];
      fab_out_data <= high_half ? word[read_ptr][63:32] : word[read_ptr][31:0];
    end
  end

endmodule
