module clock_divider (
  input  logic core_clk,
  input  logic hold_n,
  output logic divided_clk
);

  logic hold;
  logic divided;

  // hold_n falls with the asynchronous reset, so it is registered here and
  // the hold acts only on core edges; the clock then stops low, at the end
  // of a full high phase
  always_ff @(posedge core_clk) begin
    hold <= hold_n;
  end

  always_ff @(posedge core_clk) begin
    divided <= hold & !divided;
  end

  // axil_clk is defined as a generated clock on the output pin of u_output
  sg13g2_buf_2 u_output (
    .A(divided),
    .X(divided_clk)
  );

endmodule
