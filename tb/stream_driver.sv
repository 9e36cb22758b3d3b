module stream_driver
  import scoreboard_pkg::*;
(
  input  logic        clock,
  output logic        in_valid,
  input  logic        in_ready,
  output logic [63:0] in_data,
  output logic [7:0]  in_keep,
  output logic [7:0]  in_channel,
  output logic        in_last,
  output logic        in_hint
);

  // outputs change 1 ns after the core_clk edge
  logic drive_in_valid;
  logic [63:0] drive_in_data;
  logic [7:0] drive_in_keep;
  logic [7:0] drive_in_channel;
  logic drive_in_last;
  logic drive_in_hint;

  assign #2 in_valid = drive_in_valid;
  assign #2 in_data = drive_in_data;
  assign #2 in_keep = drive_in_keep;
  assign #2 in_channel = drive_in_channel;
  assign #2 in_last = drive_in_last;
  assign #2 in_hint = drive_in_hint;

  typedef struct {
    bit hint;
    bit [7:0] channel;
    bit [63:0] data;
    bit [7:0] keep;
    bit last;
    int packet;
    int length;
    int mark;
  } beat_t;

  scoreboard board;
  beat_t beats [$];
  beat_t staged [8][$];
  beat_t current;
  bit presenting = 1'b0;
  int gap_percent = 0;
  longint cycle = 0;
  longint accepted_bytes = 0;
  longint accepted_beats = 0;
  longint mark_cycle [int];
  longint mark_bytes [int];
  longint stalled = 0;
  longint longest_stall = 0;

  function automatic int keep_bytes(bit [7:0] keep);
    int count;
    count = 0;
    for (int index = 0; index < 8; index++) begin
      if (keep[index]) count = count + 1;
    end
    return count;
  endfunction

  function void add(int stream, beat_t beat);
    if (stream < 0) begin
      beats.push_back(beat);
    end else begin
      staged[stream].push_back(beat);
    end
  endfunction

  function void push_hint(int channel, int predecessor, int stream = -1);
    beat_t beat;
    beat.hint = 1'b1;
    beat.channel = 8'(channel);
    beat.data = 64'(predecessor) | 64'hA5A5_A5A5_A5A5_0000;
    beat.keep = 8'h00;
    beat.last = 1'b0;
    beat.packet = -1;
    beat.length = 0;
    beat.mark = 0;
    add(stream, beat);
  endfunction

  // a hint placed among the beats already staged for a stream
  function void insert_hint(int channel, int predecessor, int stream, int position);
    beat_t beat;
    push_hint(channel, predecessor, stream);
    beat = staged[stream].pop_back();
    staged[stream].insert(position, beat);
  endfunction

  function automatic void push_packet(int channel, int packet, const ref byte unsigned bytes [$], input int stream = -1);
    beat_t beat;
    int length;
    length = bytes.size();
    for (int start = 0; start < length; start += 8) begin
      beat.hint = 1'b0;
      beat.channel = 8'(channel);
      beat.data = 64'd0;
      beat.keep = 8'h00;
      for (int index = 0; index < 8 && start + index < length; index++) begin
        beat.data[8 * index +: 8] = bytes[start + index];
        beat.keep[index] = 1'b1;
      end
      beat.last = start + 8 >= length;
      beat.packet = packet;
      beat.length = length;
      beat.mark = 0;
      add(stream, beat);
    end
  endfunction

  // one beat of each started stream in turn; mark 1 is the first beat of the
  // last stream to start, mark 2 the last beat of the first stream to end
  function void interleave(int start_round [8]);
    int round;
    int latest;
    int left;
    bit ended;
    beat_t beat;
    latest = 0;
    for (int stream = 0; stream < 8; stream++) begin
      if (staged[stream].size() > 0 && start_round[stream] > start_round[latest]) latest = stream;
    end
    ended = 1'b0;
    round = 0;
    left = 0;
    for (int stream = 0; stream < 8; stream++) left = left + staged[stream].size();
    while (left > 0) begin
      for (int stream = 0; stream < 8; stream++) begin
        if (round >= start_round[stream] && staged[stream].size() > 0) begin
          beat = staged[stream].pop_front();
          if (stream == latest && round == start_round[stream]) beat.mark = 1;
          if (staged[stream].size() == 0 && !ended) begin
            beat.mark = 2;
            ended = 1'b1;
          end
          beats.push_back(beat);
          left = left - 1;
        end
      end
      round = round + 1;
    end
  endfunction

  function void mark_now(int mark);
    mark_cycle[mark] = cycle;
    mark_bytes[mark] = accepted_bytes;
  endfunction

  function void flush();
    beats.delete();
    for (int stream = 0; stream < 8; stream++) staged[stream].delete();
    presenting = 1'b0;
  endfunction

  function bit idle();
    return beats.size() == 0 && !presenting;
  endfunction

  always @(posedge clock) begin
    cycle <= cycle + 1;

    // accepted beat
    if (in_valid && in_ready && presenting) begin
      accepted_beats = accepted_beats + 1;
      if (!current.hint) begin
        accepted_bytes = accepted_bytes + keep_bytes(current.keep);
        if (current.last && board != null) begin
          board.ingress_done(current.channel, current.packet, current.length, cycle);
        end
      end
      if (current.mark != 0) begin
        mark_cycle[current.mark] = cycle;
        mark_bytes[current.mark] = accepted_bytes;
      end
      presenting = 1'b0;
    end

    // stall length
    if (in_valid && !in_ready && presenting) begin
      stalled = stalled + 1;
      if (stalled > longest_stall) longest_stall = stalled;
    end else begin
      stalled = 0;
    end

    // next beat
    if (!presenting && beats.size() > 0 && ($urandom_range(99) >= gap_percent)) begin
      current = beats.pop_front();
      presenting = 1'b1;
    end
    if (presenting) begin
      drive_in_valid <= 1'b1;
      drive_in_data <= current.data;
      drive_in_keep <= current.keep;
      drive_in_channel <= current.channel;
      drive_in_last <= current.last;
      drive_in_hint <= current.hint;
    end else begin
      drive_in_valid <= 1'b0;
      drive_in_data <= 64'd0;
      drive_in_keep <= 8'h00;
      drive_in_channel <= 8'd0;
      drive_in_last <= 1'b0;
      drive_in_hint <= 1'b0;
    end
  end

  initial begin
    drive_in_valid = 1'b0;
    drive_in_data = 64'd0;
    drive_in_keep = 8'h00;
    drive_in_channel = 8'd0;
    drive_in_last = 1'b0;
    drive_in_hint = 1'b0;
  end

endmodule
