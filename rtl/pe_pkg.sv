// Sizes and operand queue entry of the PE partition.
package pe_pkg;

  localparam int BANKS = 8;
  localparam int ADDR_W = 11;            // word address, bank in bits 2:0
  localparam int ROW_W = 8;
  localparam int WORD_W = 64;
  localparam int LANES = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int FIFO_DEPTH = 8;
  localparam int ADD_STAGES = 3;         // registers from the accumulate input to the sum

  typedef enum logic [1:0] {
    KIND_OFF   = 2'd0,
    KIND_FMAC  = 2'd1,
    KIND_STORE = 2'd2,
    KIND_SEND  = 2'd3
  } kind_e;

  // OPERAND QUEUE ENTRY
  typedef struct packed {
    kind_e             kind;
    logic [2:0]        task_id;
    logic [31:0]       data;             // FMAC weight in 15:0, STORE half word, SEND tag in 4:0
    logic [ADDR_W-1:0] addr_a;           // FMAC activation, STORE word, SEND first word
    logic [ADDR_W-1:0] addr_b;           // FMAC even accumulator word, STORE half, SEND words minus one
  } op_t;

endpackage
