module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // shift mode passes the raw reset so a shift never resets a chain
  assign reset_n_out = test_mode ? reset_n_in : stage[1];

endmodule
