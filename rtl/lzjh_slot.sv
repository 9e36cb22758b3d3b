module lzjh_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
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

  logic [31:0] history_word;
  logic [63:0] trie_word;
  logic        history_read_q;
  logic        trie_read_q;
  logic        history_clk;
  logic        trie_clk;

  // memories
  sram_256x32 u_history (
    .clk     (clk),
    .enable  (history_enable),
    .write   (history_write),
    .address (history_address),
    .wdata   (history_wdata),
    .mask    (history_mask),
    .rdata   (history_word)
  );

  sram_256x64 u_trie (
    .clk     (clk),
    .enable  (trie_enable),
    .write   (trie_write),
    .address (trie_address),
    .wdata   (trie_wdata),
    .mask    ({64{1'b1}}),
    .rdata   (trie_word)
  );

  // read tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_read_q <= 1'b0;
      trie_read_q <= 1'b0;
    end else begin
      history_read_q <= history_enable & ~history_write;
      trie_read_q <= trie_enable & ~trie_write;
    end
  end

  // output registers
  clock_gate u_history_gate (
    .clk       (clk),
    .enable    (history_read_q),
    .test_mode (test_mode),
    .gated_clk (history_clk)
  );

  clock_gate u_trie_gate (
    .clk       (clk),
    .enable    (trie_read_q),
    .test_mode (test_mode),
    .gated_clk (trie_clk)
  );

  always_ff @(posedge history_clk) begin
    history_rdata <= history_word;
  end

  always_ff @(posedge trie_clk) begin
    trie_rdata <= trie_word;
  end

endmodule
