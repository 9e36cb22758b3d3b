module cmp_channel_lookup
  import lzjh_pkg::*;
#(
  parameter int LANE_INDEX_BITS = $clog2(LANES)
) (
  input  logic [7:0]                 channel,
  input  logic [LANES-1:0]           lane_bound,
  input  logic [LANES-1:0][7:0]      lane_channel,
  input  logic [LANES-1:0]           successor_valid,
  input  logic [LANES-1:0][7:0]      successor_channel,
  input  logic [LANES-1:0]           successor_loaded,
  input  logic [LANES-1:0]           lane_in_packet,
  input  logic [255:0]               channel_failed,
  output logic                       failed,
  output logic                       bound,
  output logic                       startable,
  output logic                       unknown,
  output logic [LANE_INDEX_BITS-1:0] lane
);

  logic [LANES-1:0] bound_match;
  logic [LANES-1:0] successor_match;

  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      bound_match[index] = lane_bound[index] && (lane_channel[index] == channel);
      successor_match[index] = successor_valid[index] && (successor_channel[index] == channel);
    end
  end

  // lane of the match; the scheduler keeps a channel in one entry at most
  always_comb begin
    lane = '0;
    for (int index = 0; index < LANES; index++) begin
      if (bound_match[index] || successor_match[index]) begin
        lane = LANE_INDEX_BITS'(index);
      end
    end
  end

  assign failed = channel_failed[channel];
  assign bound = |bound_match;
  assign startable = |(successor_match & successor_loaded & ~lane_in_packet);
  assign unknown = !(|bound_match) && !(|successor_match);

endmodule
