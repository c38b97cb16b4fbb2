// Send engine: reads a word range in free bank slots and hands the words to the egress.
module pe_send_engine (
  input  logic            clk,
  input  logic            rst,
  input  logic            enable,                  // banks are ours this cycle
  input  logic            load,
  input  logic [10:0]     load_first,
  input  logic [10:0]     load_last_offset,        // words minus one
  input  logic [4:0]      load_tag,
  input  logic            head_issue,
  input  logic [7:0]      head_banks,              // banks the queue head takes when it issues
  output logic            busy,
  output logic [11:0]     next_word,               // first word not yet read
  output logic [11:0]     end_word,
  output logic            read_request,
  output logic [7:0]      read_bank_select,        // bank of next_word, from a register
  output logic [3:0]      read_group_select,
  output logic [7:0]      read_row,
  input  logic [7:0][63:0] bank_rdata,
  output logic            send_valid,
  output logic [4:0]      send_tag,
  output logic [63:0]     send_word,
  input  logic            send_ready
);

  logic [4:0]          tag;
  logic [2:0]          flight_valid;             // reads in the request, macro and read-data stages
  logic [2:0]          flight_bank [3];
  logic [4:0]          flight_tag [3];
  logic                held_valid;
  logic [63:0]         held_word;
  logic [4:0]          held_tag;
  logic [1:0]          owned;                    // held word and reads in flight
  logic [1:0]          owned_next;
  logic                request_idle;             // a read fits whatever the egress holds
  logic                request_ready;            // a read fits while the egress is ready
  logic                last_read;
  logic                busy_next;
  logic                read_valid;
  logic [11:0]         next_word_next;
  logic                arrive;
  logic [63:0]         arrive_word;
  logic                leave;
  logic                pass;

  // READ REQUEST
  // Words that are read but not yet in pe_egress need a place in the held word or in the egress
  // buffer. The egress holds two words at most and at most one while send_ready is 1, so a read
  // is made only while the owned words are none, or one with send_ready. The two conditions are
  // registered one cycle ahead, so only send_ready reaches the drain selection late.
  assign owned_next = owned + 2'(read_valid) - 2'(leave);
  assign last_read = read_valid && next_word + 12'd1 == end_word;
  assign busy_next = load || (busy && !last_read);

  always_comb begin
    if (load) begin
      next_word_next = {1'b0, load_first};
    end else if (read_valid) begin
      next_word_next = next_word + 12'd1;
    end else begin
      next_word_next = next_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owned <= '0;
      busy <= 1'b0;
      request_idle <= 1'b0;
      request_ready <= 1'b0;
    end else begin
      owned <= owned_next;
      busy <= busy_next;
      request_idle <= busy_next && owned_next == 2'd0;
      request_ready <= busy_next && owned_next == 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    next_word <= next_word_next;
    read_bank_select <= 8'd1 << next_word_next[2:0];
    read_group_select <= 4'd1 << next_word_next[2:1];
    if (load) begin
      end_word <= {1'b0, load_first} + {1'b0, load_last_offset} + 12'd1;
      tag <= load_tag;
    end
  end

  assign read_row = next_word[10:3];
  assign read_request = enable && (request_idle || (request_ready && send_ready));
  assign read_valid = read_request && !(head_issue && (|(head_banks & read_bank_select)));

  // READS IN FLIGHT
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    flight_bank[0] <= next_word[2:0];
    flight_tag[0] <= tag;
    for (int i = 1; i < 3; i++) begin
      flight_bank[i] <= flight_bank[i-1];
      flight_tag[i] <= flight_tag[i-1];
    end
  end

  // HELD WORD
  // An arriving word goes straight to the egress when nothing is held and the egress is ready,
  // and is held otherwise. A held word leaves first.
  assign arrive = flight_valid[2];
  assign arrive_word = bank_rdata[flight_bank[2]];
  assign leave = send_valid && send_ready;
  assign pass = arrive && !held_valid && send_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= (held_valid && !send_ready) || (arrive && !pass);
    end
  end

  always_ff @(posedge clk) begin
    if (arrive && !pass) begin
      held_word <= arrive_word;
      held_tag <= flight_tag[2];
    end
  end

  assign send_valid = held_valid || arrive;
  assign send_word = held_valid ? held_word : arrive_word;
  assign send_tag = held_valid ? held_tag : flight_tag[2];

endmodule
