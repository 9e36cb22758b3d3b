module cmp_ingress_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic [7:0]  in_channel,
  input  logic        in_last,
  input  logic        in_hint,

  input  logic        accept_next,
  output logic        mouth_valid,
  output logic [63:0] mouth_data,
  output logic [7:0]  mouth_keep,
  output logic [7:0]  mouth_channel,
  output logic        mouth_last,
  output logic        mouth_hint
);

  logic        pin_valid;
  logic        pin_ready;
  logic [63:0] pin_data;
  logic [7:0]  pin_keep;
  logic [7:0]  pin_channel;
  logic        pin_last;
  logic        pin_hint;
  logic        mouth_ready;

  // pin registers
  // These are placed beside the ingress pins and take the ports with no logic
  // in between. pin_ready keeps the in_ready of the cycle that pin_valid was
  // sampled in, since a beat is taken only when both were high.
  always_ff @(posedge clk) begin
    pin_valid <= in_valid;
    pin_data <= in_data;
    pin_keep <= in_keep;
    pin_channel <= in_channel;
    pin_last <= in_last;
    pin_hint <= in_hint;
  end

  // mouth registers
  always_ff @(posedge clk) begin
    mouth_data <= pin_data;
    mouth_keep <= pin_keep;
    mouth_channel <= pin_channel;
    mouth_last <= pin_last;
    mouth_hint <= pin_hint;
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
      mouth_valid <= 1'b0;
      mouth_ready <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      pin_ready <= in_ready;
      mouth_valid <= pin_valid && pin_ready;
      mouth_ready <= accept_next;
      in_ready <= mouth_ready;
    end
  end

endmodule
