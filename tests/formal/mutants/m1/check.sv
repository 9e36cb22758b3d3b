module check (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    resume,
  input logic                    start,
  input lzjh_pkg::encoder_state_t start_state,
  input logic [31:0][7:0]        lookahead_data,
  input logic [31:0]             lookahead_last,
  input logic [4:0]              offset,
  input logic [9:0]              arrival_pointer,
  input logic [9:0]              committed_pointer,
  input logic                    first_mismatch,
  input logic                    extend_advance,
  input logic [9:0]              extend_pointer,
  input logic                    extend_done,
  input logic [7:0]              extend_length,
  input logic                    extend_reached_last,
  input logic                    extend_idle,
  input logic [9:0]              written_pointer,
  input logic                    push_room,
  input logic                    packer_idle
);

  logic        trie_enable;
  logic        trie_write;
  logic [7:0]  trie_address;
  logic [63:0] trie_wdata;
  logic [63:0] trie_rdata;
  logic        trie_enable_mutant;
  logic        row_used;

  lzjh_trie_search u_trie_search (
    .clk(clk), .rst_n(rst_n),
    .boundary(), .resume(resume), .start(start), .start_state(start_state),
    .next_codeword(), .generation(), .write_pointer(), .rebase(),
    .lookahead_data(lookahead_data), .lookahead_last(lookahead_last), .offset(offset),
    .arrival_pointer(arrival_pointer), .committed_pointer(committed_pointer),
    .prefetch(), .prefetch_source(), .extend_start(), .extend_acknowledge(), .drain(),
    .first_mismatch(first_mismatch), .extend_advance(extend_advance), .extend_pointer(extend_pointer),
    .extend_done(extend_done), .extend_length(extend_length), .extend_reached_last(extend_reached_last),
    .extend_idle(extend_idle), .written_pointer(written_pointer),
    .push_count(), .push_first(), .push_second(), .push_room(push_room), .packer_idle(packer_idle),
    .trie_enable(trie_enable), .trie_write(trie_write), .trie_address(trie_address),
    .trie_wdata(trie_wdata), .trie_rdata(trie_rdata),
    .trie_enable_mutant(trie_enable_mutant), .row_used(row_used)
  );

  // reset in the first cycle
  logic initial_cycle = 1'b1;
  always_ff @(posedge clk) initial_cycle <= 1'b0;
  always_comb if (initial_cycle) assume (!rst_n);

  // the trie SRAM: one array, since both versions write the same rows
  logic [63:0] memory [256];
  always_ff @(posedge clk) begin
    if (trie_enable && trie_write) memory[trie_address] <= trie_wdata;
  end

  // read path of sram_256x64 and lzjh_slot: the macro's word changes only at a
  // read (A_REN = enable & ~write), and the output register takes it in the next cycle
  logic        read;
  logic        read_q;
  logic [63:0] word;
  assign read = trie_enable & ~trie_write;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_q <= 1'b0;
    else read_q <= read;
  end
  always_ff @(posedge clk) begin
    if (read) word <= memory[trie_address];
    if (read_q) trie_rdata <= word;
  end

  // the same with the mutant's enable
  logic        mutant_read;
  logic        mutant_read_q;
  logic [63:0] mutant_word;
  logic [63:0] mutant_rdata;
`ifdef PLANTED
  // a mutant that reads one cycle late, to see the check fail
  logic        late_read;
  logic [7:0]  late_address;
  always_ff @(posedge clk) begin
    late_read <= read;
    late_address <= trie_address;
  end
  assign mutant_read = late_read & ~trie_write;
  always_ff @(posedge clk) begin
    if (mutant_read) mutant_word <= memory[late_address];
  end
`else
  assign mutant_read = trie_enable_mutant & ~trie_write;
  always_ff @(posedge clk) begin
    if (mutant_read) mutant_word <= memory[trie_address];
  end
`endif
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) mutant_read_q <= 1'b0;
    else mutant_read_q <= mutant_read;
  end
  always_ff @(posedge clk) begin
    if (mutant_read_q) mutant_rdata <= mutant_word;
  end

  // the mutant's row equals the design's in every cycle that uses it
  always_comb begin
    if (rst_n && row_used) begin
      assert (mutant_rdata == trie_rdata);
    end
  end

  always_comb begin
    if (rst_n) begin
      cover (row_used && trie_rdata[63]);
    end
  end

endmodule
