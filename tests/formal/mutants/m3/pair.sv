module pair (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             resume,
  input  logic             start,
  input  lzjh_pkg::encoder_state_t start_state,
  input  logic [31:0][7:0] lookahead_data,
  input  logic [31:0]      lookahead_last,
  input  logic [4:0]       offset,
  input  logic [9:0]       arrival_pointer,
  input  logic [9:0]       committed_pointer,
  input  logic             push_room,
  input  logic             packer_idle,
  input  logic [63:0]      trie_rdata,
  input  logic [31:0]      history_rdata
);

  logic prefetch;
  logic [9:0] prefetch_source;
  logic extend_start;
  logic extend_acknowledge;
  logic drain;
  logic first_mismatch;
  logic first_mismatch_mutant;
  logic extend_advance;
  logic [9:0] extend_pointer;
  logic extend_done;
  logic [7:0] extend_length;
  logic extend_reached_last;
  logic extend_idle;
  logic [9:0] written_pointer;
  logic [9:0] write_pointer;
  logic rebase;
  logic reads_first_mismatch;

  lzjh_trie_search u_trie_search (
    .clk(clk), .rst_n(rst_n),
    .boundary(), .resume(resume), .start(start), .start_state(start_state),
    .next_codeword(), .generation(), .write_pointer(write_pointer), .rebase(rebase),
    .lookahead_data(lookahead_data), .lookahead_last(lookahead_last), .offset(offset),
    .arrival_pointer(arrival_pointer), .committed_pointer(committed_pointer),
    .prefetch(prefetch), .prefetch_source(prefetch_source), .extend_start(extend_start),
    .extend_acknowledge(extend_acknowledge), .drain(drain), .first_mismatch(first_mismatch),
    .extend_advance(extend_advance), .extend_pointer(extend_pointer), .extend_done(extend_done),
    .extend_length(extend_length), .extend_reached_last(extend_reached_last), .extend_idle(extend_idle),
    .written_pointer(written_pointer),
    .push_count(), .push_first(), .push_second(), .push_room(push_room), .packer_idle(packer_idle),
    .trie_enable(), .trie_write(), .trie_address(), .trie_wdata(), .trie_rdata(trie_rdata),
    .reads_first_mismatch(reads_first_mismatch)
  );

  lzjh_match_extend u_match_extend (
    .clk(clk), .rst_n(rst_n),
    .prefetch(prefetch), .prefetch_source(prefetch_source), .start(extend_start),
    .start_pointer(write_pointer), .acknowledge(extend_acknowledge), .drain(drain),
    .rebase(rebase), .rebase_pointer(start_state.write_pointer),
    .first_mismatch(first_mismatch), .advance(extend_advance), .advance_pointer(extend_pointer),
    .done(extend_done), .length(extend_length), .reached_last(extend_reached_last),
    .idle(extend_idle), .written_pointer(written_pointer),
    .write_pointer(write_pointer), .arrival_pointer(arrival_pointer), .committed_pointer(committed_pointer),
    .offset(offset), .lookahead_data(lookahead_data), .lookahead_last(lookahead_last),
    .history_enable(), .history_write(), .history_address(), .history_wdata(), .history_mask(),
    .history_rdata(history_rdata),
    .first_mismatch_mutant(first_mismatch_mutant)
  );

  // reset in the first cycle
  logic initial_cycle = 1'b1;
  always_ff @(posedge clk) initial_cycle <= 1'b0;
  always_comb begin
    if (initial_cycle) assume (!rst_n);
  end

  // the mutant's first_mismatch differs from the design's in no cycle that reads it
  always_comb begin
    if (rst_n && reads_first_mismatch) begin
      assert (first_mismatch == first_mismatch_mutant);
    end
  end

  // both outcomes of the read are reachable
  always_comb begin
    if (rst_n) begin
      cover (reads_first_mismatch && first_mismatch);
      cover (reads_first_mismatch && !first_mismatch);
    end
  end

endmodule
