module lzjh_lane
  import lzjh_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic            in_valid,
  input  logic [15:0]     in_data,
  input  logic [1:0]      in_keep,
  input  logic            in_last,
  output logic            in_credit,

  output logic            out_valid,
  output logic [15:0]     out_data,
  output logic [1:0]      out_keep,
  output logic            out_last,
  input  logic            out_ready,

  output logic            boundary,
  input  logic            resume,
  input  logic            start,
  input  encoder_state_t  start_state,
  output encoder_state_t  state,

  output logic            history_enable,
  output logic            history_write,
  output logic [7:0]      history_address,
  output logic [31:0]     history_wdata,
  output logic [31:0]     history_mask,
  input  logic [31:0]     history_rdata,

  output logic            trie_enable,
  output logic            trie_write,
  output logic [7:0]      trie_address,
  output logic [63:0]     trie_wdata,
  input  logic [63:0]     trie_rdata
);

  logic [31:0][7:0] lookahead_data;
  logic [31:0]      lookahead_last;
  logic [4:0]       offset;
  logic [9:0]       arrival_pointer;
  logic [9:0]       committed_pointer;
  logic [9:0]       written_pointer;

  logic [8:0]       next_codeword;
  logic [7:0]       generation;
  logic [9:0]       write_pointer;
  logic [3:0]       codeword_size;
  logic             rebase;

  logic             prefetch;
  logic [9:0]       prefetch_source;
  logic             extend_start;
  logic             extend_acknowledge;
  logic             drain;
  logic             first_mismatch;
  logic             extend_advance;
  logic [9:0]       extend_pointer;
  logic             extend_done;
  logic [7:0]       extend_length;
  logic             extend_reached_last;
  logic             extend_idle;

  logic [1:0]       push_count;
  logic [13:0]      push_first;
  logic [13:0]      push_second;
  logic             push_room;
  logic             packer_idle;

  lzjh_lookahead u_lookahead (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_keep           (in_keep),
    .in_last           (in_last),
    .in_credit         (in_credit),
    .rebase            (rebase),
    .rebase_pointer    (start_state.write_pointer),
    .write_pointer     (write_pointer),
    .written_pointer   (written_pointer),
    .data              (lookahead_data),
    .last              (lookahead_last),
    .offset            (offset),
    .arrival_pointer   (arrival_pointer),
    .committed_pointer (committed_pointer)
  );

  lzjh_trie_search u_trie_search (
    .clk                 (clk),
    .rst_n               (rst_n),
    .boundary            (boundary),
    .resume              (resume),
    .start               (start),
    .start_state         (start_state),
    .next_codeword       (next_codeword),
    .generation          (generation),
    .write_pointer       (write_pointer),
    .rebase              (rebase),
    .lookahead_data      (lookahead_data),
    .lookahead_last      (lookahead_last),
    .offset              (offset),
    .arrival_pointer     (arrival_pointer),
    .committed_pointer   (committed_pointer),
    .prefetch            (prefetch),
    .prefetch_source     (prefetch_source),
    .extend_start        (extend_start),
    .extend_acknowledge  (extend_acknowledge),
    .drain               (drain),
    .first_mismatch      (first_mismatch),
    .extend_advance      (extend_advance),
    .extend_pointer      (extend_pointer),
    .extend_done         (extend_done),
    .extend_length       (extend_length),
    .extend_reached_last (extend_reached_last),
    .extend_idle         (extend_idle),
    .written_pointer     (written_pointer),
    .push_count          (push_count),
    .push_first          (push_first),
    .push_second         (push_second),
    .push_room           (push_room),
    .packer_idle         (packer_idle),
    .trie_enable         (trie_enable),
    .trie_write          (trie_write),
    .trie_address        (trie_address),
    .trie_wdata          (trie_wdata),
    .trie_rdata          (trie_rdata)
  );

  lzjh_match_extend u_match_extend (
    .clk               (clk),
    .rst_n             (rst_n),
    .prefetch          (prefetch),
    .prefetch_source   (prefetch_source),
    .start             (extend_start),
    .start_pointer     (write_pointer),
    .acknowledge       (extend_acknowledge),
    .drain             (drain),
    .rebase            (rebase),
    .rebase_pointer    (start_state.write_pointer),
    .first_mismatch    (first_mismatch),
    .advance           (extend_advance),
    .advance_pointer   (extend_pointer),
    .done              (extend_done),
    .length            (extend_length),
    .reached_last      (extend_reached_last),
    .idle              (extend_idle),
    .written_pointer   (written_pointer),
    .write_pointer     (write_pointer),
    .arrival_pointer   (arrival_pointer),
    .committed_pointer (committed_pointer),
    .offset            (offset),
    .lookahead_data    (lookahead_data),
    .lookahead_last    (lookahead_last),
    .history_enable    (history_enable),
    .history_write     (history_write),
    .history_address   (history_address),
    .history_wdata     (history_wdata),
    .history_mask      (history_mask),
    .history_rdata     (history_rdata)
  );

  lzjh_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .push_count    (push_count),
    .push_first    (push_first),
    .push_second   (push_second),
    .push_room     (push_room),
    .idle          (packer_idle),
    .load          (rebase),
    .load_size     (start_state.codeword_size),
    .codeword_size (codeword_size),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_keep      (out_keep),
    .out_last      (out_last),
    .out_ready     (out_ready)
  );

  assign state = '{
    reserved: 1'b0,
    generation: generation,
    write_pointer: write_pointer,
    codeword_size: codeword_size,
    next_codeword: next_codeword
  };

endmodule
