module check (
  input logic        clk,
  input logic        rst_n,
  input logic        input_valid,
  input logic [7:0]  input_channel,
  input logic [31:0] input_bytes,
  input logic        output_valid,
  input logic [7:0]  output_channel,
  input logic [31:0] output_bytes,
  input logic        read_valid,
  input logic        read_select,
  input logic [7:0]  read_channel
);

  logic first_valid_design;
  logic first_valid_mutant;

  cmp_byte_counters u_byte_counters (
    .clk(clk), .rst_n(rst_n), .ready(),
    .input_valid(input_valid), .input_channel(input_channel), .input_bytes(input_bytes), .input_ready(),
    .output_valid(output_valid), .output_channel(output_channel), .output_bytes(output_bytes), .output_ready(),
    .read_valid(read_valid), .read_select(read_select), .read_channel(read_channel),
    .read_ready(), .read_done(), .read_data(),
    .first_valid_design(first_valid_design), .first_valid_mutant(first_valid_mutant)
  );

  // reset in the first cycle, from any start state
  logic initial_cycle = 1'b1;
  always_ff @(posedge clk) initial_cycle <= 1'b0;
  always_comb if (initial_cycle) assume (!rst_n);

  // The register is read only by the next stage, at an edge with the reset
  // released, so the two must agree in every such cycle. Each reset here
  // spans at least one clock edge, as the minimum reset length requires.
  always_comb begin
    if (rst_n) begin
      assert (first_valid_mutant == first_valid_design);
    end
  end

  // a reset that begins with the register set, and an access after it
  logic cut_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n && first_valid_mutant) cut_seen <= 1'b1;
  end

  always_comb begin
    cover (cut_seen && rst_n && first_valid_design);
  end

endmodule
