module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  // in shift mode the clock on the output pin of u_cell is test_clk
  sg13g2_mux2_2 u_cell (
    .A0(functional_clk),
    .A1(test_clk),
    .S(test_mode),
    .X(clk)
  );

endmodule
