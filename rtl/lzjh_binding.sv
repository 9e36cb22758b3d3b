module lzjh_binding
  import lzjh_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           bind_valid,
  input  logic [LANE_BITS-1:0]           bind_lane,
  input  logic [LANES_PER_PARTITION-1:0] transfer_valid,
  input  logic [LANES_PER_PARTITION-1:0] transfer_last,
  input  logic [LANES_PER_PARTITION-1:0] boundary,
  input  encoder_state_t                 lane_state [LANES_PER_PARTITION],
  output logic [LANES_PER_PARTITION-1:0] start,
  output logic [LANES_PER_PARTITION-1:0] resume,
  output logic [LANES_PER_PARTITION:0]   slot_owner [SLOTS],
  output logic                           end_valid,
  output logic [LANE_BITS-1:0]           end_lane,
  output encoder_state_t                 end_state
);

  localparam int SHADOW = LANES_PER_PARTITION;
  localparam int COUNT_BITS = 6;

  logic signed [COUNT_BITS-1:0]   waiting [LANES_PER_PARTITION];
  logic [LANES_PER_PARTITION-1:0] in_packet;
  logic [LANES_PER_PARTITION-1:0] armed;
  logic [LANES_PER_PARTITION-1:0] bind_here;
  logic [LANES_PER_PARTITION-1:0] start_now;
  logic [LANES_PER_PARTITION-1:0] resume_now;
  logic                           bind_pending;
  logic [COUNT_BITS-1:0]          bind_ahead;
  logic signed [COUNT_BITS-1:0]   bind_snapshot;
  logic                           end_clk;

  // boundary decisions
  for (genvar lane = 0; lane < LANES_PER_PARTITION; lane++) begin : g_decide
    logic arrive;

    assign bind_here[lane] = bind_pending & (bind_lane == LANE_BITS'(lane));
    assign start_now[lane] = boundary[lane] & armed[lane] & bind_here[lane] & (bind_ahead == '0);
    assign resume_now[lane] = boundary[lane] & armed[lane] & (waiting[lane] > 0)
                              & ~(bind_here[lane] & (bind_ahead == '0));
    assign arrive = transfer_valid[lane] & ~in_packet[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting[lane] <= '0;
        in_packet[lane] <= 1'b0;
        armed[lane] <= 1'b1;
        start[lane] <= 1'b0;
        resume[lane] <= 1'b0;
      end else begin
        waiting[lane] <= waiting[lane] + COUNT_BITS'(arrive) - COUNT_BITS'(start_now[lane] | resume_now[lane]);
        if (transfer_valid[lane]) begin
          in_packet[lane] <= ~transfer_last[lane];
        end
        if (start_now[lane] || resume_now[lane]) begin
          armed[lane] <= 1'b0;
        end else if (!boundary[lane]) begin
          armed[lane] <= 1'b1;
        end
        start[lane] <= start_now[lane];
        resume[lane] <= resume_now[lane];
      end
    end
  end

  // pending bind
  // The bind takes effect after the packets that reached the lane before it, which all belong to
  // the old run; a transfer in the same cycle as the bind is the new run's first.
  assign bind_snapshot = waiting[bind_lane] - COUNT_BITS'(resume_now[bind_lane]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bind_pending <= 1'b0;
      bind_ahead <= '0;
    end else begin
      if (bind_valid) begin
        bind_pending <= 1'b1;
        bind_ahead <= (bind_snapshot > 0) ? bind_snapshot : '0;
      end else if (|start_now) begin
        bind_pending <= 1'b0;
      end else if (|(bind_here & resume_now)) begin
        bind_ahead <= bind_ahead - 1'b1;
      end
    end
  end

  // slot ownership
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_owner
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_owner[slot] <= (LANES_PER_PARTITION + 1)'(1) << slot;
      end else if (|start) begin
        if (slot_owner[slot][SHADOW]) begin
          slot_owner[slot] <= {1'b0, start};
        end else if (|(slot_owner[slot][LANES_PER_PARTITION-1:0] & start)) begin
          slot_owner[slot] <= (LANES_PER_PARTITION + 1)'(1) << SHADOW;
        end
      end
    end
  end

  // run end report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= |start_now;
    end
  end

  clock_gate u_end_gate (
    .clk       (clk),
    .enable    (|start_now),
    .test_mode (test_mode),
    .gated_clk (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_lane <= bind_lane;
    end_state <= lane_state[bind_lane];
  end

`ifndef SYNTHESIS
  binding_single_bind : assert property (@(posedge clk) disable iff (!rst_n) bind_valid |-> !bind_pending);
  binding_one_start : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(start_now));
  binding_count_range : assert property (@(posedge clk) disable iff (!rst_n) bind_ahead <= COUNT_BITS'(INGRESS_CREDITS));
`endif

endmodule
