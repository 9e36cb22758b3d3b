// the SRAM as the kit's model behaves at its output: the word changes only at
// a read (A_MEN and A_REN, which the wrapper drives as enable & ~write), to any value
module sram_256x64 (input clk, input enable, input write, input [7:0] address, input [63:0] wdata,
                    input [63:0] mask, output reg [63:0] rdata);
  (* anyseq *) wire [63:0] value;
  always @(posedge clk) if (enable & ~write) rdata <= value;
endmodule
