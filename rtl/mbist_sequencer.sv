// March C- sequencer broadcast to the eight banks of every PE, with result capture.
module mbist_sequencer (
  input  logic           clk,
  input  logic           rst,
  input  logic           mbist_mode,
  input  logic           start,               // one-cycle pulse from the ring head

  output logic           mbist_valid,
  output logic           mbist_write,
  output logic [7:0]     mbist_addr,
  output logic           mbist_invert,
  output logic           mbist_compare,
  input  logic [5:0][7:0] mbist_fail,

  output logic           busy,
  output logic           done,
  output logic [15:0]    cycles,
  output logic [5:0][7:0] result
);

  // The last compare leaves the command register at edge N. Through the PE pin
  // register, macro capture, read-data flop, compare flop and fail flop its
  // result is in the fail flags at N + 5 at the latest, and they are copied at N + 6.
  localparam int DRAIN_CYCLES = 6;

  logic       accept;
  logic       running;                 // operations still to be issued
  logic [2:0] element;                 // 0 to 5 in the order of the March C- elements
  logic [7:0] row;
  logic       second;                  // second operation of a read-write pair
  logic [2:0] drain;
  logic       last_row;
  logic       last_op;

  assign accept = start && mbist_mode && !busy;

  assign last_row = (element == 3'd3 || element == 3'd4) ? (row == 8'd0) : (row == 8'd255);
  assign last_op = last_row && (element == 3'd0 || element == 3'd5 || second);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      running <= 1'b0;
      element <= 3'd0;
      row <= 8'd0;
      second <= 1'b0;
      drain <= 3'd0;
      mbist_valid <= 1'b0;
      mbist_write <= 1'b0;
      mbist_addr <= 8'd0;
      mbist_invert <= 1'b0;
      mbist_compare <= 1'b0;
      cycles <= 16'd0;
      result <= '0;
    end else if (accept) begin
      // clear the fail flags first
      busy <= 1'b1;
      done <= 1'b0;
      running <= 1'b1;
      element <= 3'd0;
      row <= 8'd0;
      second <= 1'b0;
      drain <= 3'(DRAIN_CYCLES);
      mbist_valid <= 1'b1;
      mbist_write <= 1'b0;
      mbist_addr <= 8'd0;
      mbist_invert <= 1'b0;
      mbist_compare <= 1'b0;
      cycles <= 16'd0;
    end else if (busy) begin
      cycles <= cycles + 16'd1;

      if (running) begin
        // element 0 writes zeros, element 5 reads zeros, the others read then write
        mbist_valid <= 1'b1;
        mbist_addr <= row;
        case (element)
          3'd0: begin
            mbist_write <= 1'b1;
            mbist_compare <= 1'b0;
            mbist_invert <= 1'b0;
          end
          3'd5: begin
            mbist_write <= 1'b0;
            mbist_compare <= 1'b1;
            mbist_invert <= 1'b0;
          end
          default: begin
            mbist_write <= second;
            mbist_compare <= !second;
            mbist_invert <= second ^ (element == 3'd2 || element == 3'd4);
          end
        endcase

        if (element != 3'd0 && element != 3'd5 && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (last_row) begin
            element <= element + 3'd1;
            row <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          end else if (element == 3'd3 || element == 3'd4) begin
            row <= row - 8'd1;
          end else begin
            row <= row + 8'd1;
          end
        end

        if (last_op && element == 3'd5) begin
          running <= 1'b0;
        end
      end else begin
        mbist_valid <= 1'b0;
        mbist_write <= 1'b0;
        mbist_compare <= 1'b0;
        drain <= drain - 3'd1;
        if (drain == 3'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
          result <= mbist_fail;
        end
      end
    end
  end

endmodule
