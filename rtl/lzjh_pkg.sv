package lzjh_pkg;

  // sizing
  localparam int LANES_PER_PARTITION = 2;
  localparam int PARTITIONS = 4;
  localparam int LANES = LANES_PER_PARTITION * PARTITIONS;
  localparam int LANE_BITS = (LANES_PER_PARTITION > 1) ? $clog2(LANES_PER_PARTITION) : 1;
  localparam int SLOTS = LANES_PER_PARTITION + 1;

  // compression format
  localparam int FIRST_CODEWORD = 4;
  localparam int CODEWORD_LIMIT = 510;
  localparam int CODEWORD_SIZE_INITIAL = 6;
  localparam int CODEWORD_SIZE_MAX = 9;
  localparam int EXTENSION_MAX = 255;
  localparam int ORDINAL_KEY_BASE = 512;

  localparam logic [8:0] CODE_ETM = 9'd0;
  localparam logic [8:0] CODE_FLUSH = 9'd1;
  localparam logic [8:0] CODE_STEPUP = 9'd2;
  localparam logic [8:0] CODE_REINIT = 9'd3;

  // encoder state word
  typedef struct packed {
    logic reserved;
    logic [7:0] generation;
    logic [9:0] write_pointer;
    logic [3:0] codeword_size;
    logic [8:0] next_codeword;
  } encoder_state_t;

  localparam encoder_state_t ENCODER_STATE_INITIAL = '{
    reserved: 1'b0,
    generation: 8'd0,
    write_pointer: 10'd0,
    codeword_size: 4'd6,
    next_codeword: 9'd4
  };

  // trie row
  typedef struct packed {
    logic valid;
    logic [7:0] generation;
    logic [9:0] parent;
    logic [7:0] character;
    logic [8:0] codeword;
    logic [9:0] position;
    logic [17:0] unused;
  } trie_row_t;

  // context
  localparam int CONTEXT_WORDS = 384;
  localparam int HISTORY_WORDS = 128;
  localparam int CONTEXT_STRIDE = 4096;
  localparam int BURST_BEATS = 16;

  // link credits
  localparam int INGRESS_CREDITS = 16;
  localparam int EGRESS_CREDITS = 8;
  localparam int CONTEXT_CREDITS = 8;

  function automatic logic [7:0] trie_hash(input logic [9:0] parent, input logic [7:0] character);
    trie_hash = character ^ {parent[4:0], parent[7:5]} ^ {parent[9:8], 6'b000000};
  endfunction

endpackage
