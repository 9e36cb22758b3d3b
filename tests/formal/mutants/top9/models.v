// the SRAM as the kit's model behaves at its output: the word changes only at
// a read (A_MEN and A_REN, which the wrapper drives as enable & ~write), to any value
module sram_256x32 (input clk, input enable, input write, input [7:0] address, input [31:0] wdata,
                    input [31:0] mask, output reg [31:0] rdata);
  (* anyseq *) wire [31:0] value;
  always @(posedge clk) if (enable & ~write) rdata <= value;
endmodule
