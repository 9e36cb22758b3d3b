module cmp_scheduler
  import lzjh_pkg::*;
#(
  parameter int LANE_INDEX_BITS = $clog2(LANES),
  parameter int PARTITION_INDEX_BITS = $clog2(PARTITIONS)
) (
  input  logic                                          clk,
  input  logic                                          rst_n,

  output logic [LANES-1:0]                              lane_bound,
  output logic [LANES-1:0][7:0]                         lane_channel,
  output logic [LANES-1:0]                              successor_valid,
  output logic [LANES-1:0][7:0]                         successor_channel,
  output logic [LANES-1:0]                              successor_loaded,
  output logic [255:0]                                  channel_failed,
  input  logic [LANES-1:0]                              lane_in_packet,
  input  logic                                          waiting_valid,
  input  logic [7:0]                                    waiting_channel,
  input  logic                                          start_note_valid,
  input  logic [7:0]                                    start_note_channel,
  input  logic [LANES-1:0][3:0]                         queued_packet_valid,
  input  logic [LANES-1:0][3:0][7:0]                    queued_packet_channel,

  input  logic                                          hint_valid,
  input  logic [7:0]                                    hint_channel,
  input  logic [7:0]                                    hint_predecessor,
  output logic                                          hint_ready,

  input  logic                                          request_valid,
  input  logic [7:0]                                    request_channel,

  input  logic                                          start_valid,
  input  logic [LANE_INDEX_BITS-1:0]                    start_lane,
  output logic                                          start_ready,

  input  logic [LANES-1:0]                              bind_request,
  output logic [LANES-1:0]                              bind_grant,

  output logic [PARTITIONS-1:0]                         ctl_bind_valid,
  output logic [LANE_BITS-1:0]                          ctl_bind_lane,
  output logic [31:0]                                   ctl_bind_state,
  input  logic [PARTITIONS-1:0]                         ctl_end_valid,
  input  logic [PARTITIONS-1:0][LANE_BITS-1:0]          ctl_end_lane,
  input  logic [PARTITIONS-1:0][31:0]                   ctl_end_state,

  output logic                                          command_valid,
  input  logic                                          command_ready,
  output logic [PARTITION_INDEX_BITS-1:0]               command_partition,
  output logic                                          command_unload,
  output logic [7:0]                                    command_unload_channel,
  output logic                                          command_load,
  output logic                                          command_clear,
  output logic [7:0]                                    command_load_channel,
  input  logic                                          done_valid,
  input  logic                                          done_read_error,
  input  logic                                          unload_done_valid,
  input  logic                                          unload_done_error,

  input  logic                                          channel_reset_valid,
  input  logic [7:0]                                    channel_reset_channel,

  output logic [PARTITIONS-1:0]                         shadow_busy
);

  localparam logic [1:0] SUCCESSOR_NONE = 2'd0;
  localparam logic [1:0] SUCCESSOR_WAITING = 2'd1;
  localparam logic [1:0] SUCCESSOR_LOADING = 2'd2;
  localparam logic [1:0] SUCCESSOR_LOADED = 2'd3;

  localparam logic [2:0] SHADOW_EMPTY = 3'd0;
  localparam logic [2:0] SHADOW_BUSY = 3'd1;
  localparam logic [2:0] SHADOW_LOADED = 3'd2;
  localparam logic [2:0] SHADOW_BINDING = 3'd3;
  localparam logic [2:0] SHADOW_DIRTY = 3'd4;

  // lane table
  logic [LANES-1:0]                  lane_binding;
  logic [LANES-1:0][1:0]             successor_state;
  logic [LANES-1:0]                  successor_beat_waiting;

  // shadow table
  logic [PARTITIONS-1:0][2:0]                shadow_state;
  logic [PARTITIONS-1:0]                     shadow_incoming;
  logic [PARTITIONS-1:0][7:0]                shadow_channel;
  logic [PARTITIONS-1:0][LANE_BITS-1:0]      shadow_lane;
  logic [PARTITIONS-1:0][31:0]               shadow_encoder;
  logic [PARTITIONS-1:0]                     outgoing_valid;
  logic [PARTITIONS-1:0][7:0]                outgoing_channel;
  logic [PARTITIONS-1:0][LANE_BITS-1:0]      successor_preference;

  logic [255:0] channel_valid;

  // held inputs
  logic                               hint_pending;
  logic [7:0]                         hint_channel_held;
  logic [7:0]                         hint_predecessor_held;
  logic                               reset_pending;
  logic [7:0]                         reset_channel_held;
  logic                               done_pending;
  logic                               unload_pending;
  logic                               unload_error_held;
  logic                               done_read_error_held;
  logic [PARTITIONS-1:0]              end_pending;
  logic [PARTITIONS-1:0][LANE_BITS-1:0] end_lane_held;
  logic [PARTITIONS-1:0][31:0]        end_state_held;
  logic                               mover_active;
  logic [PARTITION_INDEX_BITS-1:0]    active_partition;
  logic [PARTITION_INDEX_BITS-1:0]    command_priority;
  logic [LANE_INDEX_BITS-1:0]         request_priority;

  // descriptor table
  logic        descriptor_enable;
  logic        descriptor_write;
  logic [7:0]  descriptor_address;
  logic [63:0] descriptor_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] descriptor_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] descriptor_state;
  logic                             read_stage1;
  logic                             read_stage2;
  logic [PARTITION_INDEX_BITS-1:0]  read_partition1;
  logic [PARTITION_INDEX_BITS-1:0]  read_partition2;

  // events
  logic                              take_unload;
  logic                              take_done;
  logic                              take_grant;
  logic                              take_start;
  logic                              take_end;
  logic                              take_discard;
  logic                              take_command;
  logic                              take_reset;
  logic                              take_hint;
  logic                              take_request;
  logic [LANE_INDEX_BITS-1:0]        grant_lane;
  logic [PARTITION_INDEX_BITS-1:0]   end_partition;
  logic [LANE_INDEX_BITS-1:0]        end_lane;
  logic [PARTITION_INDEX_BITS-1:0]   grant_partition;
  logic [PARTITION_INDEX_BITS-1:0]   start_partition;
  logic [LANE_INDEX_BITS-1:0]        done_lane;
  logic [LANE_INDEX_BITS-1:0]        command_lane;
  logic [PARTITION_INDEX_BITS-1:0]   command_choice;
  logic [LANE_BITS-1:0]              command_local_lane;
  logic                              command_has_successor;
  logic                              command_possible;
  logic [LANES-1:0]                  successor_eligible;
  logic [LANES-1:0]                  successor_leaving;
  logic [LANES-1:0]                  successor_written;
  logic [LANES-1:0]                  successor_requested;
  logic [LANES-1:0][1:0]             successor_state_unrequested;
  logic [LANES-1:0][7:0]             successor_channel_unrequested;
  logic [PARTITIONS-1:0]             partition_needs_command;
  logic [PARTITIONS-1:0]             partition_has_successor;
  logic [PARTITIONS-1:0]             partition_urgent;
  logic [PARTITIONS-1:0][LANE_BITS-1:0] partition_successor_lane;
  logic [PARTITIONS-1:0]             partition_needs_discard;
  logic [PARTITION_INDEX_BITS-1:0]   discard_partition;
  logic [LANE_INDEX_BITS-1:0]        discard_lane;

  logic                              hint_dropped;
  logic                              hint_found;
  logic [LANE_INDEX_BITS-1:0]        hint_lane;
  logic                              request_refused;
  logic                              request_found;
  logic                              request_waiting;
  logic [LANE_INDEX_BITS-1:0]        request_successor_lane;
  logic [LANE_INDEX_BITS-1:0]        request_lane;
  logic [PARTITION_INDEX_BITS-1:0]   request_partition;
  logic [LANE_INDEX_BITS-1:0]        request_position;
  logic                              reset_refused;

  // next state
  logic [LANES-1:0]                  lane_bound_next;
  logic [LANES-1:0][7:0]             lane_channel_next;
  logic [LANES-1:0]                  lane_binding_next;
  logic [LANES-1:0][1:0]             successor_state_next;
  logic [LANES-1:0]                  successor_beat_waiting_next;
  logic [LANES-1:0][7:0]             successor_channel_next;
  logic [PARTITIONS-1:0][2:0]        shadow_state_next;
  logic [PARTITIONS-1:0]             shadow_incoming_next;
  logic [PARTITIONS-1:0][7:0]        shadow_channel_next;
  logic [PARTITIONS-1:0][LANE_BITS-1:0] shadow_lane_next;
  logic [PARTITIONS-1:0]             outgoing_valid_next;
  logic [PARTITIONS-1:0][7:0]        outgoing_channel_next;
  logic [PARTITIONS-1:0][LANE_BITS-1:0] successor_preference_next;
  logic [255:0]                      channel_valid_next;
  logic [255:0]                      channel_failed_next;

  function automatic logic [LANE_INDEX_BITS-1:0] lane_at(input logic [LANE_INDEX_BITS-1:0] position);
    lane_at = LANE_INDEX_BITS'((int'(position) % PARTITIONS) * LANES_PER_PARTITION + int'(position) / PARTITIONS);
  endfunction

  function automatic logic is_resident(input logic [7:0] channel,
                                       input logic [LANES-1:0] bound,
                                       input logic [LANES-1:0][7:0] bound_channel,
                                       input logic [LANES-1:0][1:0] state,
                                       input logic [LANES-1:0][7:0] waiting_channel,
                                       input logic [PARTITIONS-1:0] incoming,
                                       input logic [PARTITIONS-1:0][7:0] incoming_channel);
    is_resident = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (bound[lane] && (bound_channel[lane] == channel)) begin
        is_resident = 1'b1;
      end
      if ((state[lane] != SUCCESSOR_NONE) && (waiting_channel[lane] == channel)) begin
        is_resident = 1'b1;
      end
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (incoming[partition] && (incoming_channel[partition] == channel)) begin
        is_resident = 1'b1;
      end
    end
  endfunction

  function automatic logic is_outgoing(input logic [7:0] channel,
                                       input logic [PARTITIONS-1:0] valid,
                                       input logic [PARTITIONS-1:0][7:0] leaving);
    is_outgoing = 1'b0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (valid[partition] && (leaving[partition] == channel)) begin
        is_outgoing = 1'b1;
      end
    end
  endfunction

  // A channel's packets still queued at the egress, or whose start the egress
  // has not yet taken. The port keeps order only within a lane, so a channel
  // with such packets is given no lane, as successor or as unannounced run.
  function automatic logic output_queued(input logic [7:0] channel,
                                         input logic note_valid,
                                         input logic [7:0] note_channel,
                                         input logic [LANES-1:0][3:0] queued_valid,
                                         input logic [LANES-1:0][3:0][7:0] queued_channel);
    output_queued = note_valid && (note_channel == channel);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (queued_valid[lane][entry] && (queued_channel[lane][entry] == channel)) begin
          output_queued = 1'b1;
        end
      end
    end
  endfunction

  // table outputs
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      successor_valid[lane] = successor_state[lane] != SUCCESSOR_NONE;
      successor_loaded[lane] = successor_state[lane] == SUCCESSOR_LOADED;
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      shadow_busy[partition] = shadow_state[partition] != SHADOW_EMPTY;
    end
  end

  assign hint_ready = !hint_pending;

  // candidates
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      successor_eligible[lane] = (successor_state[lane] == SUCCESSOR_WAITING) && !successor_leaving[lane] && !successor_written[lane];
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      partition_has_successor[partition] = 1'b0;
      partition_urgent[partition] = 1'b0;
      partition_successor_lane[partition] = '0;
      for (int step = LANES_PER_PARTITION - 1; step >= 0; step--) begin
        int lane;
        lane = partition * LANES_PER_PARTITION + (int'(successor_preference[partition]) + step) % LANES_PER_PARTITION;
        if (successor_eligible[lane] && (successor_beat_waiting[lane] || !partition_urgent[partition])) begin
          partition_has_successor[partition] = 1'b1;
          partition_urgent[partition] = successor_beat_waiting[lane];
          partition_successor_lane[partition] = LANE_BITS'(lane % LANES_PER_PARTITION);
        end
      end
      partition_needs_command[partition] = (shadow_state[partition] == SHADOW_DIRTY) || ((shadow_state[partition] == SHADOW_EMPTY) && partition_has_successor[partition]);
    end
  end

  // A loaded successor whose run has not started gives the shadow to a run of
  // the other lane whose first beat waits at the ingress. Its own beats may
  // lie behind that beat, so waiting for it could stall the ingress for good.
  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      partition_needs_discard[partition] = 1'b0;
      for (int local_lane = 0; local_lane < LANES_PER_PARTITION; local_lane++) begin
        int lane;
        lane = partition * LANES_PER_PARTITION + local_lane;
        if ((successor_state[lane] == SUCCESSOR_WAITING) && successor_beat_waiting[lane] && (LANE_BITS'(local_lane) != shadow_lane[partition])) begin
          partition_needs_discard[partition] = 1'b1;
        end
      end
      partition_needs_discard[partition] = partition_needs_discard[partition] && (shadow_state[partition] == SHADOW_LOADED) && (successor_state[partition * LANES_PER_PARTITION + int'(shadow_lane[partition])] == SUCCESSOR_LOADED);
    end
    discard_partition = '0;
    for (int partition = PARTITIONS - 1; partition >= 0; partition--) begin
      if (partition_needs_discard[partition]) begin
        discard_partition = PARTITION_INDEX_BITS'(partition);
      end
    end
    discard_lane = LANE_INDEX_BITS'(int'(discard_partition) * LANES_PER_PARTITION + int'(shadow_lane[discard_partition]));
  end

  // a load whose run's first beat waits goes ahead of the others
  always_comb begin
    logic command_urgent;
    command_possible = 1'b0;
    command_urgent = 1'b0;
    command_choice = '0;
    for (int step = PARTITIONS - 1; step >= 0; step--) begin
      logic [PARTITION_INDEX_BITS-1:0] partition;
      partition = command_priority + PARTITION_INDEX_BITS'(step);
      if (partition_needs_command[partition] && (partition_urgent[partition] || !command_urgent)) begin
        command_possible = 1'b1;
        command_urgent = partition_urgent[partition];
        command_choice = partition;
      end
    end
    command_possible = command_possible && !mover_active && !command_valid;
    command_has_successor = partition_has_successor[command_choice];
    command_local_lane = partition_successor_lane[command_choice];
  end

  always_comb begin
    grant_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (bind_request[lane]) begin
        grant_lane = LANE_INDEX_BITS'(lane);
      end
    end
    end_partition = '0;
    for (int partition = PARTITIONS - 1; partition >= 0; partition--) begin
      if (end_pending[partition]) begin
        end_partition = PARTITION_INDEX_BITS'(partition);
      end
    end
  end

  // hint: the predecessor's lane takes the successor if it has none
  always_comb begin
    hint_dropped = channel_failed[hint_channel_held] || is_resident(hint_channel_held, lane_bound, lane_channel, successor_state, successor_channel, shadow_incoming, shadow_channel)
                || (waiting_valid && (waiting_channel == hint_channel_held))
                || output_queued(hint_channel_held, start_note_valid, start_note_channel, queued_packet_valid, queued_packet_channel);
    hint_found = 1'b0;
    hint_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_bound[lane] && (lane_channel[lane] == hint_predecessor_held) && (successor_state[lane] == SUCCESSOR_NONE)) begin
        hint_found = 1'b1;
        hint_lane = LANE_INDEX_BITS'(lane);
      end
    end
  end

  // Unannounced run: an unbound lane first, else a lane between packets, round
  // robin across partitions. Within each group a lane whose partition has no
  // successor comes first, so that a loaded successor seldom gives way. Only
  // when every lane between packets has a successor does the run take a lane
  // whose successor has not started and is not being loaded; that lane loses
  // its successor, because hinted lanes could otherwise leave the run without
  // a lane for good.
  always_comb begin
    logic [LANE_INDEX_BITS-1:0] position;
    logic [LANE_INDEX_BITS-1:0] lane;
    logic partition_free;
    logic [2:0] rank;
    logic [2:0] best_rank;
    logic [LANE_INDEX_BITS-1:0] best_position;
    best_rank = '0;
    best_position = '0;
    for (int step = LANES - 1; step >= 0; step--) begin
      position = LANE_INDEX_BITS'((int'(request_priority) + step) % LANES);
      lane = lane_at(position);
      partition_free = 1'b1;
      for (int local_lane = 0; local_lane < LANES_PER_PARTITION; local_lane++) begin
        if (successor_state[(int'(lane) / LANES_PER_PARTITION) * LANES_PER_PARTITION + local_lane] != SUCCESSOR_NONE) begin
          partition_free = 1'b0;
        end
      end
      rank = '0;
      if (!lane_bound[lane]) begin
        rank = partition_free ? 3'd6 : 3'd5;
      end else if (!lane_in_packet[lane] && !lane_binding[lane]) begin
        if (successor_state[lane] == SUCCESSOR_NONE) begin
          rank = partition_free ? 3'd4 : 3'd3;
        end else if ((successor_state[lane] == SUCCESSOR_WAITING) && !successor_beat_waiting[lane]) begin
          rank = 3'd2;
        end else if ((successor_state[lane] == SUCCESSOR_LOADED) && !successor_beat_waiting[lane]) begin
          rank = 3'd1;
        end
      end
      if ((rank != 3'd0) && (rank >= best_rank)) begin
        best_rank = rank;
        best_position = position;
      end
    end
    request_waiting = 1'b0;
    request_successor_lane = '0;
    for (int index = 0; index < LANES; index++) begin
      if ((successor_state[index] == SUCCESSOR_WAITING) && (successor_channel[index] == request_channel)) begin
        request_waiting = 1'b1;
        request_successor_lane = LANE_INDEX_BITS'(index);
      end
    end
    request_refused = channel_failed[request_channel] || is_resident(request_channel, lane_bound, lane_channel, successor_state, successor_channel, shadow_incoming, shadow_channel) || is_outgoing(request_channel, outgoing_valid, outgoing_channel)
                    || output_queued(request_channel, start_note_valid, start_note_channel, queued_packet_valid, queued_packet_channel);
    request_found = best_rank != 3'd0;
    request_position = best_position;
    request_lane = lane_at(request_position);
  end

  // a successor still waiting for the shadow has no copy yet, so a reset of it applies
  always_comb begin
    logic [LANES-1:0][1:0] shadow_successor_state;
    for (int lane = 0; lane < LANES; lane++) begin
      shadow_successor_state[lane] = (successor_state[lane] == SUCCESSOR_WAITING) ? SUCCESSOR_NONE : successor_state[lane];
    end
    reset_refused = is_resident(reset_channel_held, lane_bound, lane_channel, shadow_successor_state, successor_channel, shadow_incoming, shadow_channel) || is_outgoing(reset_channel_held, outgoing_valid, outgoing_channel);
  end

  // event targets
  assign grant_partition = PARTITION_INDEX_BITS'(int'(grant_lane) / LANES_PER_PARTITION);
  assign start_partition = PARTITION_INDEX_BITS'(int'(start_lane) / LANES_PER_PARTITION);
  assign request_partition = PARTITION_INDEX_BITS'(int'(request_lane) / LANES_PER_PARTITION);
  assign end_lane = LANE_INDEX_BITS'(int'(end_partition) * LANES_PER_PARTITION + int'(end_lane_held[end_partition]));
  assign done_lane = LANE_INDEX_BITS'(int'(active_partition) * LANES_PER_PARTITION + int'(shadow_lane[active_partition]));
  assign command_lane = LANE_INDEX_BITS'(int'(command_choice) * LANES_PER_PARTITION + int'(command_local_lane));

  // one table event a cycle, by priority
  assign take_unload = unload_pending;
  assign take_done = !take_unload && done_pending;
  assign take_grant = !take_unload && !take_done && (|bind_request);
  assign take_start = !take_unload && !take_done && !take_grant && start_valid;
  assign take_end = !take_unload && !take_done && !take_grant && !take_start && (|end_pending);
  assign take_discard = !take_unload && !take_done && !take_grant && !take_start && !take_end && (|partition_needs_discard);
  assign take_command = !take_unload && !take_done && !take_grant && !take_start && !take_end && !take_discard && command_possible;
  assign take_reset = !take_unload && !take_done && !take_grant && !take_start && !take_end && !take_discard && !take_command && reset_pending;
  assign take_hint = !take_unload && !take_done && !take_grant && !take_start && !take_end && !take_discard && !take_command && !take_reset && hint_pending;
  assign take_request = !take_unload && !take_done && !take_grant && !take_start && !take_end && !take_discard && !take_command && !take_reset && !take_hint && request_valid;

  assign start_ready = take_start;

  always_comb begin
    bind_grant = '0;
    if (take_grant) begin
      bind_grant[grant_lane] = 1'b1;
    end
  end

  // table updates
  always_comb begin
    lane_bound_next = lane_bound;
    lane_channel_next = lane_channel;
    lane_binding_next = lane_binding;
    successor_state_next = successor_state;
    successor_beat_waiting_next = successor_beat_waiting;
    successor_channel_next = successor_channel;
    shadow_state_next = shadow_state;
    shadow_incoming_next = shadow_incoming;
    shadow_channel_next = shadow_channel;
    shadow_lane_next = shadow_lane;
    outgoing_valid_next = outgoing_valid;
    outgoing_channel_next = outgoing_channel;
    successor_preference_next = successor_preference;
    channel_valid_next = channel_valid;
    channel_failed_next = channel_failed;

    descriptor_enable = 1'b0;
    descriptor_write = 1'b0;
    descriptor_address = '0;
    descriptor_wdata = '0;

    // The write-back ends with its last write response, before the load that
    // shares its turnaround, so that a reset after that response applies.
    if (take_unload) begin
      if (unload_error_held) begin
        channel_failed_next[outgoing_channel[active_partition]] = 1'b1;
        for (int other = 0; other < LANES; other++) begin
          if ((successor_state[other] == SUCCESSOR_WAITING) && (successor_channel[other] == outgoing_channel[active_partition])) begin
            successor_state_next[other] = SUCCESSOR_NONE;
          end
        end
      end else begin
        channel_valid_next[outgoing_channel[active_partition]] = 1'b1;
      end
      outgoing_valid_next[active_partition] = 1'b0;
    end

    if (take_done) begin
      if (shadow_incoming[active_partition] && !done_read_error_held) begin
        successor_state_next[done_lane] = SUCCESSOR_LOADED;
        shadow_state_next[active_partition] = SHADOW_LOADED;
      end else begin
        if (shadow_incoming[active_partition]) begin
          channel_failed_next[shadow_channel[active_partition]] = 1'b1;
          successor_state_next[done_lane] = SUCCESSOR_NONE;
        end
        shadow_incoming_next[active_partition] = 1'b0;
        shadow_state_next[active_partition] = SHADOW_EMPTY;
      end
    end

    if (take_grant) begin
      shadow_state_next[grant_partition] = SHADOW_BINDING;
    end

    // the old channel stays in the lane's slot until the partition reports the rebind
    if (take_start) begin
      outgoing_valid_next[start_partition] = lane_bound[start_lane];
      outgoing_channel_next[start_partition] = lane_channel[start_lane];
      lane_bound_next[start_lane] = 1'b1;
      lane_channel_next[start_lane] = successor_channel[start_lane];
      lane_binding_next[start_lane] = 1'b1;
      successor_state_next[start_lane] = SUCCESSOR_NONE;
    end

    if (take_end) begin
      lane_binding_next[end_lane] = 1'b0;
      shadow_incoming_next[end_partition] = 1'b0;
      if (outgoing_valid[end_partition]) begin
        shadow_state_next[end_partition] = SHADOW_DIRTY;
        descriptor_enable = 1'b1;
        descriptor_write = 1'b1;
        descriptor_address = outgoing_channel[end_partition];
        descriptor_wdata = {32'd0, end_state_held[end_partition]};
      end else begin
        shadow_state_next[end_partition] = SHADOW_EMPTY;
      end
    end

    // The shadow's copy is unchanged since its load, so it is dropped without a
    // write-back, and its lane keeps the successor for a later load.
    if (take_discard) begin
      successor_state_next[discard_lane] = SUCCESSOR_WAITING;
      shadow_incoming_next[discard_partition] = 1'b0;
      shadow_state_next[discard_partition] = SHADOW_EMPTY;
    end

    // a write-back takes the waiting load or clear into the same turnaround
    if (take_command) begin
      shadow_state_next[command_choice] = SHADOW_BUSY;
      shadow_incoming_next[command_choice] = command_has_successor;
      if (command_has_successor) begin
        shadow_channel_next[command_choice] = successor_channel[command_lane];
        shadow_lane_next[command_choice] = command_local_lane;
        successor_state_next[command_lane] = SUCCESSOR_LOADING;
        successor_preference_next[command_choice] = LANE_BITS'((int'(command_local_lane) + 1) % LANES_PER_PARTITION);
        descriptor_enable = channel_valid[successor_channel[command_lane]];
        descriptor_address = successor_channel[command_lane];
      end
    end

    if (take_reset && !reset_refused) begin
      channel_valid_next[reset_channel_held] = 1'b0;
      channel_failed_next[reset_channel_held] = 1'b0;
    end

    if (take_hint && !hint_dropped && hint_found) begin
      successor_state_next[hint_lane] = SUCCESSOR_WAITING;
      successor_beat_waiting_next[hint_lane] = 1'b0;
      successor_channel_next[hint_lane] = hint_channel_held;
    end

    // a loaded successor that loses its lane leaves the shadow without a write-back
    successor_state_unrequested = successor_state_next;
    successor_channel_unrequested = successor_channel_next;
    successor_requested = '0;
    if (take_request && !request_refused && request_found) begin
      successor_requested[request_lane] = 1'b1;
      if (successor_state[request_lane] == SUCCESSOR_LOADED) begin
        shadow_incoming_next[request_partition] = 1'b0;
        shadow_state_next[request_partition] = SHADOW_EMPTY;
      end
      successor_state_next[request_lane] = SUCCESSOR_WAITING;
      successor_beat_waiting_next[request_lane] = 1'b1;
      successor_channel_next[request_lane] = request_channel;
    end

    if (take_request && request_waiting) begin
      successor_beat_waiting_next[request_successor_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_bound <= '0;
      lane_channel <= '0;
      lane_binding <= '0;
      successor_state <= '0;
      successor_beat_waiting <= '0;
      successor_channel <= '0;
      shadow_state <= '0;
      shadow_incoming <= '0;
      shadow_channel <= '0;
      shadow_lane <= '0;
      outgoing_valid <= '0;
      outgoing_channel <= '0;
      successor_preference <= '0;
      channel_valid <= '0;
      channel_failed <= '0;
    end else begin
      lane_bound <= lane_bound_next;
      lane_channel <= lane_channel_next;
      lane_binding <= lane_binding_next;
      successor_state <= successor_state_next;
      successor_beat_waiting <= successor_beat_waiting_next;
      successor_channel <= successor_channel_next;
      shadow_state <= shadow_state_next;
      shadow_incoming <= shadow_incoming_next;
      shadow_channel <= shadow_channel_next;
      shadow_lane <= shadow_lane_next;
      outgoing_valid <= outgoing_valid_next;
      outgoing_channel <= outgoing_channel_next;
      successor_preference <= successor_preference_next;
      channel_valid <= channel_valid_next;
      channel_failed <= channel_failed_next;
    end
  end

  // Whether a successor's channel is still being written back, a cycle late to
  // keep the comparison off the path into the descriptor table. A successor
  // written in the cycle before waits a cycle, since its flag is not yet valid.
  // A channel becomes outgoing only while bound, never while a successor, so
  // the late flag can only hold a successor back. A lane request always
  // changes the successor it writes, since a resident channel is refused, so
  // its write counts without a comparison, which would lengthen the request's
  // path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      successor_leaving <= '0;
      successor_written <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        successor_leaving[lane] <= is_outgoing(successor_channel[lane], outgoing_valid, outgoing_channel);
        successor_written[lane] <= successor_requested[lane] || (successor_channel_unrequested[lane] != successor_channel[lane])
                                   || (successor_state_unrequested[lane] != successor_state[lane]);
      end
    end
  end

  // held inputs and sequencing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hint_pending <= 1'b0;
      reset_pending <= 1'b0;
      done_pending <= 1'b0;
      unload_pending <= 1'b0;
      end_pending <= '0;
      mover_active <= 1'b0;
      active_partition <= '0;
      command_priority <= '0;
      request_priority <= '0;
      command_valid <= 1'b0;
      ctl_bind_valid <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      if (hint_valid && hint_ready) begin
        hint_pending <= 1'b1;
      end else if (take_hint) begin
        hint_pending <= 1'b0;
      end
      if (channel_reset_valid) begin
        reset_pending <= 1'b1;
      end else if (take_reset) begin
        reset_pending <= 1'b0;
      end
      if (unload_done_valid) begin
        unload_pending <= 1'b1;
      end else if (take_unload) begin
        unload_pending <= 1'b0;
      end
      if (done_valid) begin
        done_pending <= 1'b1;
      end else if (take_done) begin
        done_pending <= 1'b0;
      end
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (ctl_end_valid[partition]) begin
          end_pending[partition] <= 1'b1;
        end else if (take_end && (end_partition == PARTITION_INDEX_BITS'(partition))) begin
          end_pending[partition] <= 1'b0;
        end
      end
      if (take_command) begin
        mover_active <= 1'b1;
        active_partition <= command_choice;
        command_priority <= command_choice + 1'b1;
      end else if (take_done) begin
        mover_active <= 1'b0;
      end
      if (take_request && !request_refused && request_found) begin
        request_priority <= request_position + 1'b1;
      end
      if (take_command) begin
        command_valid <= 1'b1;
      end else if (command_ready) begin
        command_valid <= 1'b0;
      end
      ctl_bind_valid <= '0;
      if (take_grant) begin
        ctl_bind_valid[grant_partition] <= 1'b1;
      end
      read_stage1 <= take_command && descriptor_enable;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk) begin
    if (hint_valid && hint_ready) begin
      hint_channel_held <= hint_channel;
      hint_predecessor_held <= hint_predecessor;
    end
    if (channel_reset_valid) begin
      reset_channel_held <= channel_reset_channel;
    end
    if (done_valid) begin
      done_read_error_held <= done_read_error;
    end
    if (unload_done_valid) begin
      unload_error_held <= unload_done_error;
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (ctl_end_valid[partition]) begin
        end_lane_held[partition] <= ctl_end_lane[partition];
        end_state_held[partition] <= ctl_end_state[partition];
      end
    end
    if (take_command) begin
      command_partition <= command_choice;
      command_unload <= shadow_state[command_choice] == SHADOW_DIRTY;
      command_unload_channel <= outgoing_channel[command_choice];
      command_load <= command_has_successor && descriptor_enable;
      command_clear <= command_has_successor && !descriptor_enable;
      command_load_channel <= shadow_channel_next[command_choice];
    end
    if (take_grant) begin
      ctl_bind_lane <= LANE_BITS'(int'(grant_lane) % LANES_PER_PARTITION);
      ctl_bind_state <= shadow_encoder[grant_partition];
    end
    read_partition1 <= command_choice;
    read_partition2 <= read_partition1;
  end

  // encoder state for the next bind
  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (take_command && command_has_successor && !descriptor_enable && (command_choice == PARTITION_INDEX_BITS'(partition))) begin
        shadow_encoder[partition] <= ENCODER_STATE_INITIAL;
      end else if (read_stage2 && (read_partition2 == PARTITION_INDEX_BITS'(partition))) begin
        shadow_encoder[partition] <= descriptor_state;
      end
    end
  end

  // descriptor table, encoder state in [31:0]
  sram_256x64 u_descriptor (
    .clk(clk),
    .enable(descriptor_enable),
    .write(descriptor_write),
    .address(descriptor_address),
    .wdata(descriptor_wdata),
    .mask({64{1'b1}}),
    .rdata(descriptor_rdata)
  );

  always_ff @(posedge clk) begin
    descriptor_state <= descriptor_rdata[31:0];
  end

`ifndef SYNTHESIS
  // ownership: a context is in one lane slot, shadow or write-back at most
  logic ownership_clash;
  logic successor_clash;
  always_comb begin
    logic [2*PARTITIONS+LANES-1:0]       place_valid;
    logic [2*PARTITIONS+LANES-1:0][7:0]  place_channel;
    for (int lane = 0; lane < LANES; lane++) begin
      place_valid[lane] = lane_bound[lane] && !lane_binding[lane];
      place_channel[lane] = lane_channel[lane];
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      place_valid[LANES + partition] = shadow_incoming[partition];
      place_channel[LANES + partition] = shadow_channel[partition];
      place_valid[LANES + PARTITIONS + partition] = outgoing_valid[partition];
      place_channel[LANES + PARTITIONS + partition] = outgoing_channel[partition];
    end
    ownership_clash = 1'b0;
    for (int first = 0; first < 2 * PARTITIONS + LANES; first++) begin
      for (int second = first + 1; second < 2 * PARTITIONS + LANES; second++) begin
        if (place_valid[first] && place_valid[second] && (place_channel[first] == place_channel[second])) begin
          ownership_clash = 1'b1;
        end
      end
    end
    successor_clash = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (successor_state[lane] != SUCCESSOR_NONE) begin
        for (int other = 0; other < LANES; other++) begin
          if ((other != lane) && (successor_state[other] != SUCCESSOR_NONE) && (successor_channel[other] == successor_channel[lane])) begin
            successor_clash = 1'b1;
          end
          if (lane_bound[other] && (lane_channel[other] == successor_channel[lane])) begin
            successor_clash = 1'b1;
          end
        end
      end
    end
  end

  scheduler_ownership : assert property (@(posedge clk) disable iff (!rst_n) !ownership_clash);
  scheduler_successor : assert property (@(posedge clk) disable iff (!rst_n) !successor_clash);
  scheduler_bind_loaded : assert property (@(posedge clk) disable iff (!rst_n) take_grant |-> (shadow_state[grant_partition] == SHADOW_LOADED));
  scheduler_end_binding : assert property (@(posedge clk) disable iff (!rst_n) take_end |-> (shadow_state[end_partition] == SHADOW_BINDING) && (end_lane_held[end_partition] == shadow_lane[end_partition]));
  scheduler_start_loaded : assert property (@(posedge clk) disable iff (!rst_n) take_start |-> (successor_state[start_lane] == SUCCESSOR_LOADED));
  scheduler_discard_unstarted : assert property (@(posedge clk) disable iff (!rst_n) take_discard |-> (successor_state[discard_lane] == SUCCESSOR_LOADED));
  scheduler_unload_outgoing : assert property (@(posedge clk) disable iff (!rst_n) take_unload |-> outgoing_valid[active_partition] && mover_active);
  scheduler_request_shadow : assert property (@(posedge clk) disable iff (!rst_n) take_request && !request_refused && request_found && (successor_state[request_lane] == SUCCESSOR_LOADED) |-> (shadow_state[request_partition] == SHADOW_LOADED) && (LANE_BITS'(int'(request_lane) % LANES_PER_PARTITION) == shadow_lane[request_partition]));
  scheduler_request_changes : assert property (@(posedge clk) disable iff (!rst_n) take_request && !request_refused && request_found |-> (successor_state[request_lane] != SUCCESSOR_WAITING) || (successor_channel[request_lane] != request_channel));
  scheduler_load_written_back : assert property (@(posedge clk) disable iff (!rst_n) take_command && command_has_successor |-> !is_outgoing(successor_channel[command_lane], outgoing_valid, outgoing_channel));
  scheduler_done_busy : assert property (@(posedge clk) disable iff (!rst_n) take_done |-> (shadow_state[active_partition] == SHADOW_BUSY));
`endif

endmodule
