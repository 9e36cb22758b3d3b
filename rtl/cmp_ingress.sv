module cmp_ingress
  import lzjh_pkg::*;
#(
  parameter int LANE_INDEX_BITS = $clog2(LANES)
) (
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              enable,

  input  logic                                              in_valid,
  output logic                                              in_ready,
  input  logic [63:0]                                       in_data,
  input  logic [7:0]                                        in_keep,
  input  logic [7:0]                                        in_channel,
  input  logic                                              in_last,
  input  logic                                              in_hint,

  input  logic [LANES-1:0]                                  lane_bound,
  input  logic [LANES-1:0][7:0]                             lane_channel,
  input  logic [LANES-1:0]                                  successor_valid,
  input  logic [LANES-1:0][7:0]                             successor_channel,
  input  logic [LANES-1:0]                                  successor_loaded,
  input  logic [255:0]                                      channel_failed,
  output logic [LANES-1:0]                                  lane_in_packet,
  output logic                                              waiting_valid,
  output logic [7:0]                                        waiting_channel,

  output logic                                              hint_valid,
  output logic [7:0]                                        hint_channel,
  output logic [7:0]                                        hint_predecessor,
  input  logic                                              hint_ready,

  output logic                                              request_valid,
  output logic [7:0]                                        request_channel,

  output logic                                              start_valid,
  output logic [LANE_INDEX_BITS-1:0]                        start_lane,
  input  logic                                              start_ready,

  output logic [LANES-1:0]                                  bind_request,
  input  logic [LANES-1:0]                                  bind_grant,

  output logic [PARTITIONS-1:0]                             ing_valid,
  output logic [PARTITIONS-1:0][LANE_BITS-1:0]              ing_lane,
  output logic [PARTITIONS-1:0][15:0]                       ing_data,
  output logic [PARTITIONS-1:0][1:0]                        ing_keep,
  output logic [PARTITIONS-1:0]                             ing_last,
  input  logic [PARTITIONS-1:0][LANES_PER_PARTITION-1:0]    ing_credit,

  output logic                                              packet_valid,
  output logic [LANE_INDEX_BITS-1:0]                        packet_lane,
  output logic [7:0]                                        packet_channel,
  input  logic                                              packet_ready,

  output logic                                              count_valid,
  output logic [7:0]                                        count_channel,
  output logic [31:0]                                       count_bytes,
  input  logic                                              count_ready
);

  // The port registers put a round trip of four cycles between the port
  // buffer and the source, two from the buffer's decision to in_ready at the
  // pin and two from the pin back to the buffer. The buffer keeps in_ready
  // high only while the round trip's beats find room after the current cycle.
  // It reopens while it still holds beats for the three cycles before the
  // first new beat arrives, so that it does not run dry after a stall.
  localparam int PORT_ROUND_TRIP = 4;
  localparam int PORT_ENTRIES = 2 * PORT_ROUND_TRIP - 1;
  localparam int PORT_INDEX_BITS = $clog2(PORT_ENTRIES + 1);

  // port registers
  logic        accept_next;
  logic        mouth_valid;
  logic [63:0] mouth_data;
  logic [7:0]  mouth_keep;
  logic [7:0]  mouth_channel;
  logic        mouth_last;
  logic        mouth_hint;
  logic [3:0]  mouth_bytes;

  // port buffer
  logic [PORT_ENTRIES-1:0][63:0] port_data;
  logic [PORT_ENTRIES-1:0][3:0]  port_bytes;
  logic [PORT_ENTRIES-1:0][7:0]  port_channel;
  logic [PORT_ENTRIES-1:0]       port_last;
  logic [PORT_ENTRIES-1:0]       port_hint;
  logic [PORT_INDEX_BITS-1:0]    port_read;
  logic [PORT_INDEX_BITS-1:0]    port_write;
  logic [PORT_INDEX_BITS-1:0]    port_count;
  logic [PORT_INDEX_BITS-1:0]    port_count_next;
  logic                          port_push;
  logic                          port_pop;

  logic [63:0]      head_data;
  logic [3:0]       head_bytes;
  logic [7:0]       head_channel;
  logic             head_last;
  logic             head_is_data;

  // beat waiting beside the port
  logic             pending_valid;
  logic [63:0]      pending_data;
  logic [3:0]       pending_bytes;
  logic [7:0]       pending_channel;
  logic             pending_last;

  logic                       pending_failed;
  logic                       pending_bound;
  logic                       pending_startable;
  logic                       pending_unknown;
  logic [LANE_INDEX_BITS-1:0] pending_lane;
  logic                       head_failed;
  logic                       head_bound;
  logic                       head_startable;
  logic [LANE_INDEX_BITS-1:0] head_lane;

  logic packet_entering;
  logic packet_free;
  logic count_free;
  logic pending_first;
  logic head_first;
  logic pending_can_push;
  logic pending_push;
  logic pending_drop;
  logic pending_request;
  logic head_blocked;
  logic head_can_push;
  logic head_push;
  logic head_drop;
  logic head_park;
  logic head_request;

  // lane push
  logic                       push_valid;
  logic [LANE_INDEX_BITS-1:0] push_lane;
  logic [63:0]                push_data;
  logic [3:0]                 push_bytes;
  logic [7:0]                 push_channel;
  logic                       push_last;
  logic                       push_first;
  logic                       push_start;

  // lane buffers
  logic [LANES-1:0][1:0][63:0] buffer_data;
  logic [LANES-1:0][1:0][3:0]  buffer_bytes;
  logic [LANES-1:0][1:0]       buffer_last;
  logic [LANES-1:0][1:0]       buffer_start;
  logic [LANES-1:0]            buffer_read;
  logic [LANES-1:0]            buffer_write;
  logic [LANES-1:0][1:0]       buffer_count;
  logic [LANES-1:0]            lane_space;
  logic [LANES-1:0][31:0]      packet_bytes;
  logic [LANES-1:0][31:0]      packet_sum;

  // serializers
  logic [LANES-1:0][63:0]      lane_head_data;
  logic [LANES-1:0][3:0]       lane_head_bytes;
  logic [LANES-1:0]            lane_head_last;
  logic [LANES-1:0]            lane_head_start;
  logic [LANES-1:0][1:0]       lane_transfer;
  logic [LANES-1:0][3:0]       lane_remaining;
  logic [LANES-1:0]            lane_final;
  logic [LANES-1:0][4:0]       lane_credit;
  logic [LANES-1:0]            lane_credit_return;
  logic [LANES-1:0]            lane_ready;
  logic [LANES-1:0]            lane_send;
  logic [PARTITIONS-1:0][LANE_BITS-1:0] partition_priority;
  logic [PARTITIONS-1:0]                partition_send;
  logic [PARTITIONS-1:0][LANE_BITS-1:0] partition_lane;

  // port
  cmp_ingress_port u_port (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_channel(in_channel),
    .in_last(in_last),
    .in_hint(in_hint),
    .accept_next(accept_next),
    .mouth_valid(mouth_valid),
    .mouth_data(mouth_data),
    .mouth_keep(mouth_keep),
    .mouth_channel(mouth_channel),
    .mouth_last(mouth_last),
    .mouth_hint(mouth_hint)
  );

  // byte count
  always_comb begin
    mouth_bytes = '0;
    for (int index = 0; index < 8; index++) begin
      mouth_bytes = mouth_bytes + {3'b000, mouth_keep[index]};
    end
  end

  // port buffer
  // Every beat that reaches the mouth was taken at the pins and is written.
  assign port_push = mouth_valid;
  assign head_data = port_data[port_read];
  assign head_bytes = port_bytes[port_read];
  assign head_channel = port_channel[port_read];
  assign head_last = port_last[port_read];
  assign head_is_data = (port_count != '0) && !port_hint[port_read];
  assign port_count_next = port_count + PORT_INDEX_BITS'(port_push) - PORT_INDEX_BITS'(port_pop);
  assign accept_next = enable && (port_count_next <= PORT_INDEX_BITS'(PORT_ENTRIES - PORT_ROUND_TRIP));

  always_ff @(posedge clk) begin
    if (port_push) begin
      port_data[port_write] <= mouth_data;
      port_bytes[port_write] <= mouth_bytes;
      port_channel[port_write] <= mouth_channel;
      port_last[port_write] <= mouth_last;
      port_hint[port_write] <= mouth_hint;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_read <= '0;
      port_write <= '0;
      port_count <= '0;
    end else begin
      if (port_pop) begin
        port_read <= (port_read == PORT_INDEX_BITS'(PORT_ENTRIES - 1)) ? '0 : port_read + 1'b1;
      end
      if (port_push) begin
        port_write <= (port_write == PORT_INDEX_BITS'(PORT_ENTRIES - 1)) ? '0 : port_write + 1'b1;
      end
      port_count <= port_count_next;
    end
  end

  // hints
  assign hint_valid = (port_count != '0) && port_hint[port_read];
  assign hint_channel = head_channel;
  assign hint_predecessor = head_data[7:0];

  // lookups
  cmp_channel_lookup #(
    .LANE_INDEX_BITS(LANE_INDEX_BITS)
  ) u_pending_lookup (
    .channel(pending_channel),
    .lane_bound(lane_bound),
    .lane_channel(lane_channel),
    .successor_valid(successor_valid),
    .successor_channel(successor_channel),
    .successor_loaded(successor_loaded),
    .lane_in_packet(lane_in_packet),
    .channel_failed(channel_failed),
    .failed(pending_failed),
    .bound(pending_bound),
    .startable(pending_startable),
    .unknown(pending_unknown),
    .lane(pending_lane)
  );

  cmp_channel_lookup #(
    .LANE_INDEX_BITS(LANE_INDEX_BITS)
  ) u_head_lookup (
    .channel(head_channel),
    .lane_bound(lane_bound),
    .lane_channel(lane_channel),
    .successor_valid(successor_valid),
    .successor_channel(successor_channel),
    .successor_loaded(successor_loaded),
    .lane_in_packet(lane_in_packet),
    .channel_failed(channel_failed),
    .failed(head_failed),
    .bound(head_bound),
    .startable(head_startable),
    .unknown(),
    .lane(head_lane)
  );

  // decisions
  assign packet_free = !packet_valid || packet_ready;
  assign count_free = !count_valid || count_ready;
  assign pending_first = !lane_in_packet[pending_lane];
  assign head_first = !lane_in_packet[head_lane];

  assign pending_can_push = pending_valid && !pending_failed && (pending_bound || pending_startable) && lane_space[pending_lane] && (!pending_first || packet_free) && (!pending_last || count_free);
  assign pending_push = pending_can_push && (pending_bound || start_ready);
  assign pending_drop = pending_valid && pending_failed;
  assign pending_request = pending_valid && !pending_failed && !pending_bound && !pending_startable;

  // a head beat never passes a waiting beat of its own channel or lane
  assign head_blocked = pending_valid && ((pending_channel == head_channel) || (!pending_unknown && (pending_lane == head_lane)));
  assign head_can_push = head_is_data && !head_blocked && !pending_can_push && !head_failed && (head_bound || head_startable) && lane_space[head_lane] && (!head_first || packet_free) && (!head_last || count_free);
  assign head_push = head_can_push && (head_bound || start_ready);
  assign head_drop = head_is_data && !head_blocked && head_failed;
  assign head_park = head_is_data && !pending_valid && !head_failed && !head_can_push;
  assign head_request = head_is_data && !head_failed && !head_bound && !head_startable;

  assign port_pop = (hint_valid && hint_ready) || head_push || head_drop || head_park;

  assign start_valid = (pending_can_push && !pending_bound) || (head_can_push && !head_bound);
  assign start_lane = pending_can_push ? pending_lane : head_lane;

  // The scheduler's lane choice reads lane_in_packet, which shows neither a
  // packet opened by this cycle's push nor one that the waiting beat will
  // open. So only the oldest beat asks for a lane, and never in a cycle that
  // can open a packet.
  assign packet_entering = pending_can_push ? (pending_first && !pending_last) : (head_can_push && head_first && !head_last);
  assign request_valid = (pending_valid ? pending_request : head_request) && !packet_entering;
  assign request_channel = pending_request ? pending_channel : head_channel;

  // waiting beat, for the hints
  assign waiting_valid = pending_valid;
  assign waiting_channel = pending_channel;

  always_ff @(posedge clk) begin
    if (head_park) begin
      pending_data <= head_data;
      pending_bytes <= head_bytes;
      pending_channel <= head_channel;
      pending_last <= head_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (head_park) begin
      pending_valid <= 1'b1;
    end else if (pending_push || pending_drop) begin
      pending_valid <= 1'b0;
    end
  end

  // push to a lane
  assign push_valid = pending_push || head_push;
  assign push_lane = pending_can_push ? pending_lane : head_lane;
  assign push_data = pending_can_push ? pending_data : head_data;
  assign push_bytes = pending_can_push ? pending_bytes : head_bytes;
  assign push_channel = pending_can_push ? pending_channel : head_channel;
  assign push_last = pending_can_push ? pending_last : head_last;
  assign push_first = pending_can_push ? pending_first : head_first;
  assign push_start = pending_can_push ? !pending_bound : !head_bound;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_space[lane] = buffer_count[lane] != 2'd2;
      packet_sum[lane] = packet_bytes[lane] + {28'd0, push_bytes};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (push_valid && (push_lane == LANE_INDEX_BITS'(lane))) begin
        buffer_data[lane][buffer_write[lane]] <= push_data;
        buffer_bytes[lane][buffer_write[lane]] <= push_bytes;
        buffer_last[lane][buffer_write[lane]] <= push_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_start <= '0;
      buffer_read <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
      packet_bytes <= '0;
      lane_in_packet <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic pushed;
        logic popped;
        pushed = push_valid && (push_lane == LANE_INDEX_BITS'(lane));
        popped = lane_send[lane] && lane_final[lane];
        // a grant clears the head entry, never the entry being written
        if (bind_grant[lane]) begin
          buffer_start[lane][buffer_read[lane]] <= 1'b0;
        end
        if (pushed) begin
          buffer_start[lane][buffer_write[lane]] <= push_start;
          lane_in_packet[lane] <= !push_last;
          packet_bytes[lane] <= push_last ? 32'd0 : packet_sum[lane];
        end
        buffer_write[lane] <= buffer_write[lane] ^ pushed;
        buffer_read[lane] <= buffer_read[lane] ^ popped;
        buffer_count[lane] <= buffer_count[lane] + {1'b0, pushed} - {1'b0, popped};
      end
    end
  end

  // packet starts to the egress, packet ends to the byte counters
  always_ff @(posedge clk) begin
    if (push_valid && push_first) begin
      packet_lane <= push_lane;
      packet_channel <= push_channel;
    end
    if (push_valid && push_last) begin
      count_channel <= push_channel;
      count_bytes <= packet_sum[push_lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      if (push_valid && push_first) begin
        packet_valid <= 1'b1;
      end else if (packet_ready) begin
        packet_valid <= 1'b0;
      end
      if (push_valid && push_last) begin
        count_valid <= 1'b1;
      end else if (count_ready) begin
        count_valid <= 1'b0;
      end
    end
  end

  // lane heads
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_head_data[lane] = buffer_data[lane][buffer_read[lane]];
      lane_head_bytes[lane] = buffer_bytes[lane][buffer_read[lane]];
      lane_head_last[lane] = buffer_last[lane][buffer_read[lane]];
      lane_head_start[lane] = buffer_start[lane][buffer_read[lane]];
      lane_remaining[lane] = lane_head_bytes[lane] - {1'b0, lane_transfer[lane], 1'b0};
      lane_final[lane] = lane_remaining[lane] <= 4'd2;
      bind_request[lane] = (buffer_count[lane] != 2'd0) && lane_head_start[lane];
      lane_ready[lane] = (buffer_count[lane] != 2'd0) && !lane_head_start[lane] && (lane_credit[lane] != 5'd0);
    end
  end

  // transfer arbitration, round robin within a partition
  always_comb begin
    lane_send = '0;
    partition_send = '0;
    partition_lane = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int step = LANES_PER_PARTITION - 1; step >= 0; step--) begin
        int local_lane;
        local_lane = (int'(partition_priority[partition]) + step) % LANES_PER_PARTITION;
        if (lane_ready[partition * LANES_PER_PARTITION + local_lane]) begin
          partition_send[partition] = 1'b1;
          partition_lane[partition] = LANE_BITS'(local_lane);
        end
      end
      if (partition_send[partition]) begin
        lane_send[partition * LANES_PER_PARTITION + int'(partition_lane[partition])] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      int lane;
      lane = partition * LANES_PER_PARTITION + int'(partition_lane[partition]);
      if (partition_send[partition]) begin
        ing_lane[partition] <= partition_lane[partition];
        ing_data[partition] <= lane_head_data[lane][16 * lane_transfer[lane] +: 16];
        ing_keep[partition] <= lane_final[lane] && (lane_remaining[lane] == 4'd1) ? 2'b01 : 2'b11;
        ing_last[partition] <= lane_head_last[lane] && lane_final[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_valid <= '0;
      partition_priority <= '0;
      lane_transfer <= '0;
      lane_credit_return <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_credit[lane] <= 5'(INGRESS_CREDITS);
      end
    end else begin
      ing_valid <= partition_send;
      lane_credit_return <= ing_credit;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (partition_send[partition]) begin
          partition_priority[partition] <= LANE_BITS'((int'(partition_lane[partition]) + 1) % LANES_PER_PARTITION);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_send[lane]) begin
          lane_transfer[lane] <= lane_final[lane] ? 2'd0 : lane_transfer[lane] + 2'd1;
        end
        lane_credit[lane] <= lane_credit[lane] - {4'd0, lane_send[lane]} + {4'd0, lane_credit_return[lane]};
      end
    end
  end

`ifndef SYNTHESIS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_checks
    ingress_credit_range : assert property (@(posedge clk) disable iff (!rst_n) lane_credit[lane] <= 5'(INGRESS_CREDITS));
    ingress_credit_underflow : assert property (@(posedge clk) disable iff (!rst_n) !(lane_send[lane] && (lane_credit[lane] == 5'd0)));
    ingress_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(lane_credit_return[lane] && !lane_send[lane] && (lane_credit[lane] == 5'(INGRESS_CREDITS))));
    ingress_buffer_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(push_valid && (push_lane == LANE_INDEX_BITS'(lane)) && (buffer_count[lane] == 2'd2)));
  end

  ingress_port_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(port_push && (port_count == PORT_INDEX_BITS'(PORT_ENTRIES))));
`endif

endmodule
