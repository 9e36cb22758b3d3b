module lzjh_lane_slot_model (
  input  logic        clk,
  input  logic        history_enable,
  input  logic        history_write,
  input  logic [7:0]  history_address,
  input  logic [31:0] history_wdata,
  input  logic [31:0] history_mask,
  output logic [31:0] history_rdata,
  input  logic        trie_enable,
  input  logic        trie_write,
  input  logic [7:0]  trie_address,
  input  logic [63:0] trie_wdata,
  output logic [63:0] trie_rdata
);

  logic [31:0] history [256];
  logic [63:0] trie [256];
  logic [31:0] history_out;
  logic [63:0] trie_out;

  // macro read port, then the output register beside it; a cycle without a read leaves noise
  always_ff @(posedge clk) begin
    if (history_enable && history_write) begin
      history[history_address] <= (history[history_address] & ~history_mask) | (history_wdata & history_mask);
    end
    if (history_enable && !history_write) begin
      history_out <= history[history_address];
    end else begin
      history_out <= $urandom;
    end
    history_rdata <= history_out;

    if (trie_enable && trie_write) begin
      trie[trie_address] <= trie_wdata;
    end
    if (trie_enable && !trie_write) begin
      trie_out <= trie[trie_address];
    end else begin
      trie_out <= {$urandom, $urandom};
    end
    trie_rdata <= trie_out;
  end

endmodule
