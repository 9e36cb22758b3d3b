module ingress_stall (
  input  logic clock,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_ready
);

  localparam int WINDOW = 4;
  localparam int SPAN = 2 * WINDOW + 1;
  localparam logic [11:0] REGISTER_CONTROL = 12'h004;
  localparam int FIRST_CHANNEL = 240;
  localparam int LAST_CHANNEL = 255;

  // port history, bit k from k + 1 cycles before the current one
  bit [2*WINDOW-1:0] arrival_history = '0;
  bit [WINDOW-1:0] fall_history = '0;
  bit [WINDOW-1:0] rise_history = '0;
  bit valid_before = 1'b0;
  bit ready_before = 1'b0;
  bit taken_before = 1'b0;
  bit watching = 1'b0;
  int fall_offsets [SPAN];
  int rise_offsets [SPAN];
  int falls = 0;
  int rises = 0;
  int arrivals = 0;

  // A beat arrives when in_valid rises or a new beat follows a taken one.
  // Each fall and rise of in_ready counts the arrivals from WINDOW cycles
  // before it to WINDOW cycles after it, once the later ones are known.
  always @(posedge clock) begin
    bit arrival;
    arrival = in_valid && (!valid_before || taken_before);
    if (!watching || !rst_n) begin
      arrival_history <= '0;
      fall_history <= '0;
      rise_history <= '0;
    end else begin
      arrival_history <= {arrival_history[2*WINDOW-2:0], arrival};
      fall_history <= {fall_history[WINDOW-2:0], ready_before && !in_ready};
      rise_history <= {rise_history[WINDOW-2:0], !ready_before && in_ready};
      if (arrival) arrivals = arrivals + 1;
      if (fall_history[WINDOW - 1]) falls = falls + 1;
      if (rise_history[WINDOW - 1]) rises = rises + 1;
      for (int offset = -WINDOW; offset <= WINDOW; offset++) begin
        bit seen;
        seen = (offset == WINDOW) ? arrival : arrival_history[WINDOW - 1 - offset];
        if (fall_history[WINDOW - 1] && seen) fall_offsets[offset + WINDOW] = fall_offsets[offset + WINDOW] + 1;
        if (rise_history[WINDOW - 1] && seen) rise_offsets[offset + WINDOW] = rise_offsets[offset + WINDOW] + 1;
      end
    end
    valid_before = in_valid;
    ready_before = in_ready;
    taken_before = in_valid && in_ready;
  end

  // paced beats
  // The staged streams give a beat each in turn, after a gap of cycles with
  // in_valid low. A gap of 0 queues the next beat behind the one offered.
  bit pacing = 1'b0;
  int gap_least = 0;
  int gap_most = 0;
  int gap = 0;
  int idle = 0;
  int next_stream = 0;
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit staged_left();
    for (int stream = 0; stream < 8; stream++) begin
      if (langholm_cmp_tb.u_ingress.staged[stream].size() > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void release_beat();
    int stream;
    for (int step = 0; step < 8; step++) begin
      stream = (next_stream + step) % 8;
      if (langholm_cmp_tb.u_ingress.staged[stream].size() > 0) begin
        langholm_cmp_tb.u_ingress.beats.push_back(langholm_cmp_tb.u_ingress.staged[stream].pop_front());
        next_stream = (stream + 1) % 8;
        gap = gap_least + int'(next_random() % (gap_most - gap_least + 1));
        idle = 0;
        return;
      end
    end
  endfunction

  always @(negedge clock) begin
    if (pacing && langholm_cmp_tb.u_ingress.beats.size() == 0 && staged_left()) begin
      if (langholm_cmp_tb.u_ingress.presenting) begin
        if (gap == 0) release_beat();
      end else begin
        idle = idle + 1;
        if (idle >= gap) release_beat();
      end
    end
  end

  function automatic void gaps(int least, int most);
    gap_least = least;
    gap_most = most;
    gap = least;
  endfunction

  task automatic wait_staged();
    while (staged_left() || !langholm_cmp_tb.u_ingress.idle()) @(posedge clock);
  endtask

  task automatic send(int channel, int length, int style, int stream);
    langholm_cmp_tb.send_new(channel, length, style, stream);
  endtask

  task automatic run();
    string fall_text;
    string rise_text;
    int missing;

    langholm_cmp_tb.drain();
    foreach (fall_offsets[index]) begin
      fall_offsets[index] = 0;
      rise_offsets[index] = 0;
    end
    watching = 1'b1;
    pacing = 1'b1;

    // one channel, so that its lane holds the port back
    langholm_cmp_tb.note("ingress stalls: one channel, beats at random gaps of 0 to 3 cycles");
    langholm_cmp_tb.u_egress.ready_percent = 100;
    gaps(0, 3);
    for (int count = 0; count < 3; count++) send(240, 400 + 9 * count, 0, 0);
    wait_staged();
    langholm_cmp_tb.drain();

    // every gap from 0 to 6 cycles in turn, on two lanes
    langholm_cmp_tb.note("ingress stalls: two channels, each gap from 0 to 6 cycles");
    for (int cycles = 0; cycles <= 6; cycles++) begin
      gaps(cycles, cycles);
      for (int stream = 0; stream < 2; stream++) send(241 + stream, 120 + 13 * cycles + stream, stream, stream);
      wait_staged();
    end
    langholm_cmp_tb.drain();

    // four channels under egress backpressure
    langholm_cmp_tb.note("ingress stalls: four channels, out_ready high 60% of cycles, gaps of 0 to 2");
    langholm_cmp_tb.u_egress.ready_percent = 60;
    gaps(0, 2);
    for (int round = 0; round < 2; round++) begin
      for (int stream = 0; stream < 4; stream++) send(243 + stream, 150 + 37 * stream + round, 0, stream);
    end
    wait_staged();
    langholm_cmp_tb.drain();
    langholm_cmp_tb.u_egress.ready_percent = 100;

    // eight channels against a stopped egress
    langholm_cmp_tb.note("ingress stalls: eight channels, out_ready held low, back-to-back beats");
    gaps(0, 0);
    for (int stream = 0; stream < 8; stream++) send(247 + stream, 300 + 5 * stream, 0, stream);
    repeat (100) @(posedge clock);
    langholm_cmp_tb.u_egress.hold_low = 1'b1;
    repeat (700) @(posedge clock);
    langholm_cmp_tb.u_egress.hold_low = 1'b0;
    wait_staged();
    langholm_cmp_tb.drain();

    // ENABLE cleared and set while beats stream in
    langholm_cmp_tb.note("ingress stalls: CONTROL.ENABLE cleared and set again under traffic, gaps of 0 to 8");
    gaps(0, 8);
    for (int stream = 0; stream < 2; stream++) send(254 + stream, 1200, 0, stream);
    for (int pulse = 0; pulse < 16; pulse++) begin
      repeat (40 + 7 * pulse) @(posedge clock);
      langholm_cmp_tb.enable_state = 1;
      langholm_cmp_tb.register_write(REGISTER_CONTROL, 32'd0);
      repeat (pulse) @(posedge clock);
      langholm_cmp_tb.register_write(REGISTER_CONTROL, 32'd1);
      langholm_cmp_tb.enable_state = 2;
    end
    wait_staged();
    langholm_cmp_tb.drain();

    // short packets on every lane, so that packet ends wait in the egress word queues
    langholm_cmp_tb.note("ingress stalls: short packets on eight channels, out_ready high 30% of cycles, gaps of 0 to 2");
    langholm_cmp_tb.u_egress.ready_percent = 30;
    gaps(0, 2);
    for (int round = 0; round < 24; round++) begin
      for (int stream = 0; stream < 8; stream++) send(247 + stream, 1 + (5 * round + 3 * stream) % 29, round % 2, stream);
    end
    wait_staged();
    langholm_cmp_tb.drain();
    langholm_cmp_tb.u_egress.ready_percent = 100;

    pacing = 1'b0;
    watching = 1'b0;
    langholm_cmp_tb.check_counters(FIRST_CHANNEL, LAST_CHANNEL);

    // every offset of an arrival from a fall and a rise of in_ready
    fall_text = "";
    rise_text = "";
    missing = 0;
    for (int index = 0; index < SPAN; index++) begin
      fall_text = {fall_text, $sformatf(" %0d", fall_offsets[index])};
      rise_text = {rise_text, $sformatf(" %0d", rise_offsets[index])};
      if (fall_offsets[index] == 0) missing = missing + 1;
      if (rise_offsets[index] == 0) missing = missing + 1;
    end
    langholm_cmp_tb.note($sformatf("ingress stalls: %0d beats arrived, in_ready fell %0d and rose %0d times", arrivals, falls, rises));
    langholm_cmp_tb.note($sformatf("arrivals %0d to %0d cycles from a fall:%s", -WINDOW, WINDOW, fall_text));
    langholm_cmp_tb.note($sformatf("arrivals %0d to %0d cycles from a rise:%s", -WINDOW, WINDOW, rise_text));
    if (missing > 0) begin
      langholm_cmp_tb.error($sformatf("ingress stalls: %0d offsets from an edge of in_ready saw no arriving beat", missing));
    end
  endtask

endmodule
