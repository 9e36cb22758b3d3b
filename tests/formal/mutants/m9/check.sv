module check (
  input logic        rst_n,
  input logic        test_mode,
  input logic        history_enable,
  input logic        history_write,
  input logic [7:0]  history_address,
  input logic [31:0] history_wdata,
  input logic [31:0] history_mask,
  input logic        trie_enable,
  input logic        trie_write,
  input logic [7:0]  trie_address,
  input logic [63:0] trie_wdata
);

  // core_clk toggles at every step of the solver
  (* gclk *) logic formal_clock;
  logic clk = 1'b0;
  always @(posedge formal_clock) clk <= !clk;

  // reset at the start
  logic initial_step = 1'b1;
  always @(posedge formal_clock) initial_step <= 1'b0;
  always @* if (initial_step) assume (!rst_n);

  logic [31:0] history_rdata;
  logic [63:0] trie_rdata;
  logic [63:0] trie_rdata_mutant;
  logic        trie_read_seen;

  lzjh_slot u_slot (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .history_enable(history_enable), .history_write(history_write), .history_address(history_address),
    .history_wdata(history_wdata), .history_mask(history_mask), .history_rdata(history_rdata),
    .trie_enable(trie_enable), .trie_write(trie_write), .trie_address(trie_address),
    .trie_wdata(trie_wdata), .trie_rdata(trie_rdata),
    .trie_rdata_mutant(trie_rdata_mutant), .trie_read_seen(trie_read_seen)
  );

  // once a read has reached the output register, both registers hold the same word
  always @* begin
    if (rst_n && trie_read_seen) begin
      assert (trie_rdata == trie_rdata_mutant);
    end
  end

  always @* begin
    if (rst_n) begin
      cover (trie_read_seen && !trie_enable && trie_rdata != 64'd0);
    end
  end

endmodule
