module lzjh_egress_arbiter
  import lzjh_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [LANES_PER_PARTITION-1:0] word_valid,
  input  logic [15:0]                    word_data [LANES_PER_PARTITION],
  input  logic [1:0]                     word_keep [LANES_PER_PARTITION],
  input  logic [LANES_PER_PARTITION-1:0] word_last,
  output logic [LANES_PER_PARTITION-1:0] word_ready,
  input  logic [LANES_PER_PARTITION-1:0] credit,
  output logic                           egr_valid,
  output logic [LANE_BITS-1:0]           egr_lane,
  output logic [15:0]                    egr_data,
  output logic [1:0]                     egr_keep,
  output logic                           egr_last
);

  localparam int CREDIT_BITS = $clog2(EGRESS_CREDITS + 1);

  logic [CREDIT_BITS-1:0]         credits [LANES_PER_PARTITION];
  logic [LANES_PER_PARTITION-1:0] eligible;
  logic [LANES_PER_PARTITION-1:0] grant;
  logic [LANE_BITS-1:0]           grant_lane;
  logic [LANE_BITS-1:0]           last_grant;
  logic                           any_grant;

  // eligible lanes
  for (genvar lane = 0; lane < LANES_PER_PARTITION; lane++) begin : g_eligible
    assign eligible[lane] = word_valid[lane] & (credits[lane] != '0);
  end

  // round robin from the lane after the last grant
  always_comb begin
    logic [LANE_BITS-1:0] candidate;
    grant = '0;
    grant_lane = '0;
    any_grant = 1'b0;
    for (int offset = 1; offset <= LANES_PER_PARTITION; offset++) begin
      candidate = LANE_BITS'((int'(last_grant) + offset) % LANES_PER_PARTITION);
      if (!any_grant && eligible[candidate]) begin
        any_grant = 1'b1;
        grant_lane = candidate;
      end
    end
    grant[grant_lane] = any_grant;
  end

  assign word_ready = grant;

  // credit counters
  for (genvar lane = 0; lane < LANES_PER_PARTITION; lane++) begin : g_credit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credits[lane] <= CREDIT_BITS'(EGRESS_CREDITS);
      end else begin
        credits[lane] <= credits[lane] - CREDIT_BITS'(grant[lane]) + CREDIT_BITS'(credit[lane]);
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      egr_last <= 1'b0;
      last_grant <= LANE_BITS'(LANES_PER_PARTITION - 1);
    end else begin
      egr_valid <= any_grant;
      if (any_grant) begin
        egr_last <= word_last[grant_lane];
        last_grant <= grant_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (any_grant) begin
      egr_lane <= grant_lane;
      egr_data <= word_data[grant_lane];
      egr_keep <= word_keep[grant_lane];
    end
  end

`ifndef SYNTHESIS
  for (genvar lane = 0; lane < LANES_PER_PARTITION; lane++) begin : g_check
    egress_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      credit[lane] |-> (credits[lane] != CREDIT_BITS'(EGRESS_CREDITS)) || grant[lane]);
  end
`endif

endmodule
