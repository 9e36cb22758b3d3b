module lzjh_partition_tb;

  import lzjh_pkg::*;
  import lzjh_encoder_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int SYNC_EDGES = 2;

  // clock and reset
  real period_ns = 6.667;
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'd0;
  logic [3:0] scan_out;

  // links
  logic ing_valid = 1'b0;
  logic ing_lane = 1'b0;
  logic [15:0] ing_data = 16'd0;
  logic [1:0] ing_keep = 2'b00;
  logic ing_last = 1'b0;
  logic [1:0] ing_credit;
  logic egr_valid;
  logic egr_lane;
  logic [15:0] egr_data;
  logic [1:0] egr_keep;
  logic egr_last;
  logic [1:0] egr_credit = 2'b00;
  logic ctx_cmd_valid = 1'b0;
  logic ctx_cmd_unload = 1'b0;
  logic ctx_cmd_load = 1'b0;
  logic ctx_cmd_clear = 1'b0;
  logic ctx_load_valid = 1'b0;
  logic [63:0] ctx_load_data = 64'd0;
  logic ctx_load_credit;
  logic ctx_unload_valid;
  logic [63:0] ctx_unload_data;
  logic ctx_unload_credit = 1'b0;
  logic ctx_done;
  logic ctl_bind_valid = 1'b0;
  logic ctl_bind_lane = 1'b0;
  logic [31:0] ctl_bind_state = 32'd0;
  logic ctl_end_valid;
  logic ctl_end_lane;
  logic [31:0] ctl_end_state;

  lzjh_partition dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing_valid(ing_valid),
    .ing_lane(ing_lane),
    .ing_data(ing_data),
    .ing_keep(ing_keep),
    .ing_last(ing_last),
    .ing_credit(ing_credit),
    .egr_valid(egr_valid),
    .egr_lane(egr_lane),
    .egr_data(egr_data),
    .egr_keep(egr_keep),
    .egr_last(egr_last),
    .egr_credit(egr_credit),
    .ctx_cmd_valid(ctx_cmd_valid),
    .ctx_cmd_unload(ctx_cmd_unload),
    .ctx_cmd_load(ctx_cmd_load),
    .ctx_cmd_clear(ctx_cmd_clear),
    .ctx_load_valid(ctx_load_valid),
    .ctx_load_data(ctx_load_data),
    .ctx_load_credit(ctx_load_credit),
    .ctx_unload_valid(ctx_unload_valid),
    .ctx_unload_data(ctx_unload_data),
    .ctx_unload_credit(ctx_unload_credit),
    .ctx_done(ctx_done),
    .ctl_bind_valid(ctl_bind_valid),
    .ctl_bind_lane(ctl_bind_lane),
    .ctl_bind_state(ctl_bind_state),
    .ctl_end_valid(ctl_end_valid),
    .ctl_end_lane(ctl_end_lane),
    .ctl_end_state(ctl_end_state)
  );

  string test = "resets";
  longint cycle = 0;
  longint watchdog_cycles = 100000;
  int errors = 0;
  int unsigned random_state = 32'd1;
  bit checks_on = 1'b0;

  // the bench drives 1 ns after each rising edge and samples just before the next
  always #(period_ns / 2.0) core_clk = ~core_clk;

  task automatic step(int count = 1);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  function void error(string text);
    errors = errors + 1;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == 50) begin
      $display("errors: %0d, test %s stopped", errors, test);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic int unsigned xorshift(int unsigned value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  // credit stalls draw from their own sequence, so that they leave the data alone
  int unsigned stall_state = 32'd7;

  function automatic bit stalled(int percent);
    if (percent == 0) return 1'b0;
    stall_state = xorshift(stall_state);
    return stall_state % 100 < percent;
  endfunction

  // every valid and credit output is 0 while the partition is in reset
  function automatic bit outputs_quiet();
    return ing_credit == 2'b00 && !egr_valid && !ctx_load_credit && !ctx_unload_valid && !ctx_done && !ctl_end_valid;
  endfunction

  int reset_edges = 0;
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_edges <= 0;
    end else if (reset_edges < 1000) begin
      reset_edges <= reset_edges + 1;
    end
  end

  always @(posedge core_clk) begin
    if (checks_on && (!rst_n || reset_edges <= SYNC_EDGES) && !outputs_quiet()) begin
      error($sformatf("partition output active in reset: ing_credit %b egr_valid %b load_credit %b unload_valid %b done %b end_valid %b",
                      ing_credit, egr_valid, ctx_load_credit, ctx_unload_valid, ctx_done, ctl_end_valid));
    end
  end

  always @(negedge rst_n) begin
    #(period_ns / 10.0);
    if (checks_on && !outputs_quiet()) begin
      error($sformatf("partition output still active %0.2f ns after rst_n fell: load_credit %b unload_valid %b done %b end_valid %b",
                      period_ns / 10.0, ctx_load_credit, ctx_unload_valid, ctx_done, ctl_end_valid));
    end
  end

  // link credits kept by the bench as sender
  int ingress_credits [2];
  int load_credits;

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_n && ing_credit[lane]) begin
        ingress_credits[lane] = ingress_credits[lane] + 1;
        if (ingress_credits[lane] > INGRESS_CREDITS) error($sformatf("lane %0d returned an ingress credit that it did not hold", lane));
      end
    end
    if (rst_n && ctx_load_credit) begin
      load_credits = load_credits + 1;
      if (load_credits > CONTEXT_CREDITS) error("a load credit came back that the partition did not hold");
    end
  end

  // egress words are taken at once, and their credits go back in the next
  // cycle unless a stall or a hold keeps them
  byte unsigned egress_bytes [2][$];
  int egress_packets [2];
  bit egress_seen = 1'b0;
  logic [21:0] egress_held;
  int egress_owed [2];
  int egress_outstanding [2];
  int egress_stall_percent = 0;
  longint egress_hold_until [2];

  // output expected by the traffic run, packet by packet
  bit scoring = 1'b0;
  byte unsigned expected_bytes [2][$];
  int expected_sizes [2][$];
  int output_packets [2] = '{0, 0};
  int output_position [2] = '{0, 0};
  longint output_bytes [2] = '{0, 0};

  function automatic void score_word(int lane, logic [15:0] data, logic [1:0] keep, logic last);
    bit ended;
    ended = 1'b0;
    if (keep != 2'b01 && keep != 2'b11) error($sformatf("lane %0d sent a word with egr_keep %b", lane, keep));
    for (int index = 0; index < (keep[1] ? 2 : 1); index++) begin
      if (ended) begin
        error($sformatf("lane %0d packet %0d: a word runs on past the packet's last byte", lane, output_packets[lane] - 1));
        return;
      end
      if (expected_sizes[lane].size() == 0) begin
        error($sformatf("lane %0d sent byte %02x with no output pending", lane, data[8 * index +: 8]));
        return;
      end
      if (data[8 * index +: 8] !== expected_bytes[lane][0]) begin
        error($sformatf("lane %0d packet %0d: output byte %0d is %02x, the encoder gives %02x", lane, output_packets[lane],
                        output_position[lane], data[8 * index +: 8], expected_bytes[lane][0]));
      end
      void'(expected_bytes[lane].pop_front());
      output_bytes[lane] = output_bytes[lane] + 1;
      output_position[lane] = output_position[lane] + 1;
      if (output_position[lane] == expected_sizes[lane][0]) begin
        ended = 1'b1;
        void'(expected_sizes[lane].pop_front());
        output_packets[lane] = output_packets[lane] + 1;
        output_position[lane] = 0;
      end
    end
    if (ended != last) begin
      error($sformatf("lane %0d packet %0d: egr_last %b on a word that %s the packet", lane, output_packets[lane] - int'(ended),
                      last, ended ? "ends" : "does not end"));
    end
  endfunction

  always @(posedge core_clk) begin
    logic [1:0] returned;
    returned = 2'b00;
    if (rst_n && egr_valid) begin
      egress_owed[egr_lane] = egress_owed[egr_lane] + 1;
      egress_outstanding[egr_lane] = egress_outstanding[egr_lane] + 1;
      if (egress_outstanding[egr_lane] > EGRESS_CREDITS) error($sformatf("lane %0d sent a word with no egress credit", egr_lane));
      if (scoring) begin
        score_word(int'(egr_lane), egr_data, egr_keep, egr_last);
      end else begin
        egress_bytes[egr_lane].push_back(egr_data[7:0]);
        if (egr_keep[1]) egress_bytes[egr_lane].push_back(egr_data[15:8]);
      end
      if (egr_last) egress_packets[egr_lane] = egress_packets[egr_lane] + 1;
      egress_seen = 1'b1;
    end else if (rst_n && egress_seen && {egr_lane, egr_data, egr_keep, egr_last} !== egress_held) begin
      // the egress link signals keep the last word's values until the next word
      error($sformatf("egress link changed with egr_valid low: lane %0d data %04x keep %b last %b, word was %06x",
                      egr_lane, egr_data, egr_keep, egr_last, egress_held));
    end
    egress_held = {egr_lane, egr_data, egr_keep, egr_last};
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_n && egress_owed[lane] > 0 && cycle >= egress_hold_until[lane] && !stalled(egress_stall_percent)) begin
        returned[lane] = 1'b1;
        egress_owed[lane] = egress_owed[lane] - 1;
        egress_outstanding[lane] = egress_outstanding[lane] - 1;
      end
    end
    egr_credit <= #1 returned;
  end

  // unload words are taken at once, with credits as for egress words
  logic [63:0] unloaded [$];
  int unload_owed;
  int unload_outstanding;
  int unload_stall_percent = 0;

  always @(posedge core_clk) begin
    logic returned;
    returned = 1'b0;
    if (rst_n && ctx_unload_valid) begin
      unloaded.push_back(ctx_unload_data);
      unload_owed = unload_owed + 1;
      unload_outstanding = unload_outstanding + 1;
      if (unload_outstanding > CONTEXT_CREDITS) error("an unload word came with no unload credit");
    end
    if (rst_n && unload_owed > 0 && !stalled(unload_stall_percent)) begin
      returned = 1'b1;
      unload_owed = unload_owed - 1;
      unload_outstanding = unload_outstanding - 1;
    end
    ctx_unload_credit <= #1 returned;
  end

  int done_count = 0;
  int end_count = 0;
  logic end_lane_seen;
  logic [31:0] end_state_seen;
  always @(posedge core_clk) begin
    if (rst_n && ctx_done) done_count = done_count + 1;
    if (rst_n && ctl_end_valid) begin
      end_count = end_count + 1;
      end_lane_seen = ctl_end_lane;
      end_state_seen = ctl_end_state;
    end
  end

  function void forget_links();
    ingress_credits = '{INGRESS_CREDITS, INGRESS_CREDITS};
    load_credits = CONTEXT_CREDITS;
    egress_bytes[0].delete();
    egress_bytes[1].delete();
    egress_packets = '{0, 0};
    egress_seen = 1'b0;
    egress_owed = '{0, 0};
    egress_outstanding = '{0, 0};
    egress_hold_until = '{0, 0};
    unloaded.delete();
    unload_owed = 0;
    unload_outstanding = 0;
    done_count = 0;
    end_count = 0;
  endfunction

  // rst_n falls and rises 1 ns after an edge, as the top's registered reset does
  task automatic reset(int cycles = RESET_CYCLES);
    rst_n = 1'b0;
    ing_valid = 1'b0;
    ctx_cmd_valid = 1'b0;
    ctx_load_valid = 1'b0;
    ctl_bind_valid = 1'b0;
    forget_links();
    step(cycles);
    rst_n = 1'b1;
  endtask

  // commands
  task automatic send_bind(int lane, logic [31:0] state);
    ctl_bind_valid = 1'b1;
    ctl_bind_lane = 1'(lane);
    ctl_bind_state = state;
    step();
    ctl_bind_valid = 1'b0;
  endtask

  task automatic command(bit unload, bit load, bit clear);
    ctx_cmd_valid = 1'b1;
    ctx_cmd_unload = unload;
    ctx_cmd_load = load;
    ctx_cmd_clear = clear;
    step();
    ctx_cmd_valid = 1'b0;
  endtask

  task automatic wait_done(string what, int limit = 3000);
    int waited;
    waited = 0;
    while (done_count == 0 && waited < limit) begin
      step();
      waited = waited + 1;
    end
    if (done_count == 0) error($sformatf("%s: no ctx_done within %0d cycles", what, limit));
    done_count = 0;
  endtask

  task automatic wait_end(int lane, string what, int limit = 200);
    int waited;
    waited = 0;
    while (end_count == 0 && waited < limit) begin
      step();
      waited = waited + 1;
    end
    if (end_count == 0) begin
      error($sformatf("%s: no ctl_end_valid within %0d cycles", what, limit));
    end else if (end_lane_seen !== 1'(lane)) begin
      error($sformatf("%s: ctl_end_lane %0d, lane %0d was bound", what, end_lane_seen, lane));
    end
    end_count = 0;
  endtask

  // load words follow their credits; between words the bus carries other data
  task automatic send_load(input logic [63:0] words [$]);
    foreach (words[index]) begin
      while (load_credits == 0) step();
      load_credits = load_credits - 1;
      ctx_load_valid = 1'b1;
      ctx_load_data = words[index];
      step();
      ctx_load_valid = 1'b0;
      ctx_load_data = {next_random(), next_random()};
    end
  endtask

  // one packet to a lane, two bytes a transfer
  task automatic send_packet(int lane, input byte unsigned data [$]);
    int index;
    index = 0;
    while (index < data.size()) begin
      while (ingress_credits[lane] == 0) step();
      ingress_credits[lane] = ingress_credits[lane] - 1;
      ing_valid = 1'b1;
      ing_lane = 1'(lane);
      ing_data[7:0] = data[index];
      ing_keep = (index + 1 < data.size()) ? 2'b11 : 2'b01;
      ing_data[15:8] = ing_keep[1] ? data[index + 1] : 8'd0;
      ing_last = index + 2 >= data.size();
      index = index + 2;
      step();
      ing_valid = 1'b0;
    end
  endtask

  task automatic expect_output(int lane, input byte unsigned expected [$], input int packets, string what);
    int waited;
    waited = 0;
    while (egress_packets[lane] < packets && waited < 5000) begin
      step();
      waited = waited + 1;
    end
    if (egress_packets[lane] < packets) begin
      error($sformatf("%s: %0d of %0d packets left lane %0d", what, egress_packets[lane], packets, lane));
    end else if (egress_bytes[lane] != expected) begin
      error($sformatf("%s: lane %0d sent %0d bytes, the encoder %0d, or they differ", what, lane,
                      egress_bytes[lane].size(), expected.size()));
    end
  endtask

  task automatic check_unload(input logic [63:0] expected [$], string what);
    if (unloaded.size() != expected.size()) begin
      error($sformatf("%s: %0d unload words, %0d expected", what, unloaded.size(), expected.size()));
      return;
    end
    foreach (expected[index]) begin
      if (unloaded[index] !== expected[index]) begin
        error($sformatf("%s: unload word %0d is %016x, %016x expected", what, index, unloaded[index], expected[index]));
        return;
      end
    end
  endtask

  function automatic void make_text(int length, ref byte unsigned data [$]);
    string words [8] = '{"session ", "queue ", "tunnel ", "rx_pkts=", "drops=0 ", "10.1.", "port ", "flow "};
    string word;
    data.delete();
    while (data.size() < length) begin
      word = words[next_random() % 8];
      for (int index = 0; index < word.len() && data.size() < length; index++) data.push_back(word[index]);
    end
  endfunction

  // tests

  // a binding sent in either cycle of the reset synchronizer is lost, and one in
  // the first cycle after it is taken
  task automatic test_resets();
    logic [63:0] words [$];

    for (int edge_count = 1; edge_count <= SYNC_EDGES + 1; edge_count++) begin
      note($sformatf("bind %0d edges after rst_n rises", edge_count));
      reset();
      step(edge_count - 1);
      send_bind(0, ENCODER_STATE_INITIAL);
      if (edge_count <= SYNC_EDGES) begin
        step(40);
        if (end_count != 0) error($sformatf("a bind %0d edges after rst_n rose was taken", edge_count));
      end else begin
        wait_end(0, "bind in the first cycle after the reset ends");
      end
    end

    // reset in a cycle with a load credit
    note("reset during a load, in a cycle with a load credit");
    reset();
    step(4);
    command(1'b0, 1'b1, 1'b0);
    for (int index = 0; index < CONTEXT_WORDS; index++) words.push_back({next_random(), next_random()});
    fork
      send_load(words);
    join_none
    while (!ctx_load_credit) step();
    disable fork;
    reset();
    step(8);

    // reset in a cycle with an unload word
    note("reset during an unload, in a cycle with an unload word");
    command(1'b1, 1'b0, 1'b0);
    while (!ctx_unload_valid) step();
    reset();
    step(8);
  endtask

  // load and unload return the same words through each slot in turn, a cleared
  // slot unloads as zeros, and the packets of the lane that takes the slot are
  // encoded as the bench's encoder does
  task automatic test_links();
    lzjh_encoder encoder;
    logic [63:0] words [$];
    logic [63:0] zeros [$];
    byte unsigned data [$];
    byte unsigned expected [2][$];
    int packets [2];
    int lane;

    encoder = new();
    packets = '{0, 0};
    for (int index = 0; index < CONTEXT_WORDS; index++) zeros.push_back(64'd0);
    reset();
    step(4);
    for (int round = 0; round < SLOTS; round++) begin
      lane = (round + 1) % 2;

      // random words, so that every bit of a row takes both values
      words.delete();
      for (int index = 0; index < CONTEXT_WORDS; index++) words.push_back({next_random(), next_random()});
      note($sformatf("round %0d: load and unload of the shadow", round));
      command(1'b0, 1'b1, 1'b0);
      send_load(words);
      wait_done("load");

      // even rounds clear in the turnaround, odd rounds after an unload alone
      unloaded.delete();
      command(1'b1, 1'b0, round % 2 == 0);
      wait_done("unload");
      check_unload(words, $sformatf("round %0d unload", round));
      if (round % 2 != 0) begin
        command(1'b0, 1'b0, 1'b1);
        wait_done("clear");
      end

      // the shadow held random words before the clear, so every zero here was
      // written by the clear
      note($sformatf("round %0d: unload of the cleared shadow", round));
      unloaded.delete();
      command(1'b1, 1'b0, 1'b0);
      wait_done("unload after the clear");
      check_unload(zeros, $sformatf("round %0d unload after the clear", round));

      // the cleared shadow goes to the lane
      send_bind(lane, ENCODER_STATE_INITIAL);
      wait_end(lane, $sformatf("round %0d bind", round));
      encoder.restart();
      for (int packet = 0; packet < 2; packet++) begin
        make_text(40 + 17 * packet, data);
        encoder.encode(data);
        foreach (encoder.result[index]) expected[lane].push_back(encoder.result[index]);
        send_packet(lane, data);
        packets[lane] = packets[lane] + 1;
      end
      expect_output(lane, expected[lane], packets[lane], $sformatf("round %0d", round));
    end

    // With test_mode at 1 and scan_en at 0, as in a scan capture cycle, every
    // clock gate passes the clock, so no register of the load path holds a word
    // between transfers. A shadow step then writes its history row and its trie
    // row from one and the same link value.
    note("load and unload of the shadow in test mode");
    test_mode = 1'b1;
    reset();
    step(4);
    words.delete();
    for (int index = 0; index < CONTEXT_WORDS; index++) words.push_back({next_random(), next_random()});
    command(1'b0, 1'b1, 1'b0);
    send_load(words);
    wait_done("load in test mode");
    unloaded.delete();
    command(1'b1, 1'b0, 1'b0);
    wait_done("unload in test mode");
    if (unloaded.size() != CONTEXT_WORDS) begin
      error($sformatf("test mode: %0d unload words, %0d expected", unloaded.size(), CONTEXT_WORDS));
    end else begin
      for (int j = 0; j < CONTEXT_WORDS / 3; j++) begin
        if (unloaded[3 * j][31:0] !== unloaded[3 * j + 1][31:0] || unloaded[3 * j + 1][63:32] !== unloaded[3 * j + 2][63:32]) begin
          error($sformatf("test mode: rows %0d and %0d were not written from one link value: %016x %016x %016x",
                          2 * j, 2 * j + 1, unloaded[3 * j], unloaded[3 * j + 1], unloaded[3 * j + 2]));
        end
      end
    end
    test_mode = 1'b0;
    reset();
  endtask

  // sustained traffic

  typedef struct packed {
    logic [15:0] data;
    logic [1:0] keep;
    logic last;
  } transfer_t;

  localparam int CHANNELS = 6;
  localparam int TRAFFIC_REBINDS = 36;
  localparam int STALL_LIMIT = 8000;

  transfer_t transfers [2][$];
  bit feeding = 1'b0;
  int ingress_gap_percent = 0;
  longint input_bytes [2] = '{0, 0};
  longint progress_cycle = 0;

  lzjh_encoder models [CHANNELS];
  int lane_channel [2];
  int shadow_channel;
  int traffic_reinits = 0;
  bit generation_wrapped = 1'b0;

  always @(posedge core_clk) begin
    if (egr_valid || ctx_unload_valid || ctx_load_credit || ctx_done || ctl_end_valid || ing_valid) progress_cycle = cycle;
    if (feeding && cycle - progress_cycle > STALL_LIMIT) begin
      $display("ERROR cycle %0d: no transfer, word, credit or command end for %0d cycles", cycle, STALL_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // encoder state word: C1 [8:0], C2 [12:9], W [22:13], G [30:23]
  function automatic logic [31:0] state_of(lzjh_encoder model);
    return {1'b0, 8'(model.generation), 10'(model.write_pointer), 4'(model.codeword_size), 9'(model.next_codeword)};
  endfunction

  // words 3j and 3j + 2 hold trie rows 2j and 2j + 1, word 3j + 1 history rows 2j and 2j + 1
  function automatic void context_of(lzjh_encoder model, ref logic [63:0] words [$]);
    logic [63:0] history_word;
    words.delete();
    for (int j = 0; j < CONTEXT_WORDS / 3; j++) begin
      for (int k = 0; k < 8; k++) history_word[8 * k +: 8] = model.history[8 * j + k];
      words.push_back(model.rows[2 * j]);
      words.push_back(history_word);
      words.push_back(model.rows[2 * j + 1]);
    end
  endfunction

  // the input byte that lies back bytes before the end of data, in data or in the history
  function automatic byte unsigned earlier(lzjh_encoder model, const ref byte unsigned data [$], input int back);
    if (back <= data.size()) return data[data.size() - back];
    return model.history[(model.write_pointer + 2048 - (back - data.size())) % 1024];
  endfunction

  // text, random bytes, a run of one byte, or a copy of earlier input with a
  // changed bit now and then
  function automatic void add_segment(lzjh_encoder model, int style, int length, ref byte unsigned data [$]);
    string words [12] = '{"session ", "queue ", "tunnel ", "rx_pkts=", "drops=0 ", "10.1.", "port ", "flow ",
                          "established ", "eth0 ", "id=", "\n"};
    string word;
    byte unsigned value;
    int target;
    int distance;
    target = data.size() + length;
    case (style)
      0: begin
        while (data.size() < target) begin
          word = (next_random() % 4 == 0) ? $sformatf("%0d ", next_random() % 5000) : words[next_random() % 12];
          for (int index = 0; index < word.len() && data.size() < target; index++) data.push_back(word[index]);
        end
      end
      1: while (data.size() < target) data.push_back(8'(next_random()));
      2: begin
        value = 8'(next_random());
        while (data.size() < target) data.push_back(value);
      end
      default: begin
        distance = (next_random() % 2 == 0) ? 1 + int'(next_random() % 24) : 1 + int'(next_random() % 1024);
        while (data.size() < target) begin
          value = earlier(model, data, distance);
          if (next_random() % 61 == 0) value = value ^ (8'd1 << (next_random() % 8));
          data.push_back(value);
        end
      end
    endcase
  endfunction

  function automatic void make_packet(lzjh_encoder model, ref byte unsigned data [$]);
    int length;
    int style;
    int longest [4] = '{200, 300, 300, 400};
    data.delete();
    case (next_random() % 8)
      0: length = 1 + int'(next_random() % 4);
      1: length = 600 + int'(next_random() % 900);
      default: length = 16 + int'(next_random() % 300);
    endcase
    while (data.size() < length) begin
      style = int'(next_random() % 4);
      add_segment(model, style, 1 + int'(next_random() % longest[style]), data);
    end
    while (data.size() > length) void'(data.pop_back());
  endfunction

  function automatic void queue_packet(int lane, const ref byte unsigned data [$]);
    transfer_t transfer;
    for (int index = 0; index < data.size(); index += 2) begin
      transfer.keep = (index + 1 < data.size()) ? 2'b11 : 2'b01;
      transfer.data = {transfer.keep[1] ? data[index + 1] : 8'd0, data[index]};
      transfer.last = index + 2 >= data.size();
      transfers[lane].push_back(transfer);
    end
    input_bytes[lane] = input_bytes[lane] + data.size();
  endfunction

  // the bench's encoder gives each packet's output as it is queued
  function automatic void queue_encoded(int lane, const ref byte unsigned data [$]);
    lzjh_encoder model;
    int generation;
    model = models[lane_channel[lane]];
    generation = model.generation;
    traffic_reinits = traffic_reinits - model.reinits;
    model.encode(data);
    traffic_reinits = traffic_reinits + model.reinits;
    if (model.generation < generation) generation_wrapped = 1'b1;
    foreach (model.result[index]) expected_bytes[lane].push_back(model.result[index]);
    expected_sizes[lane].push_back(model.result.size());
    queue_packet(lane, data);
  endfunction

  function automatic void queue_run(int lane, int packets);
    lzjh_encoder model;
    byte unsigned data [$];
    model = models[lane_channel[lane]];
    for (int packet = 0; packet < packets; packet++) begin
      make_packet(model, data);
      queue_encoded(lane, data);
    end
  endfunction

  // a run of one value, whose extensions reach the 255-byte limit, packets of
  // one to three bytes, and a copy of input from 1000 bytes back
  function automatic void queue_directed(int lane);
    lzjh_encoder model;
    byte unsigned data [$];
    model = models[lane_channel[lane]];
    add_segment(model, 2, 520, data);
    queue_encoded(lane, data);
    for (int length = 1; length <= 3; length++) begin
      data.delete();
      add_segment(model, 1, length, data);
      queue_encoded(lane, data);
    end
    data.delete();
    while (data.size() < 400) data.push_back(earlier(model, data, 1000));
    queue_encoded(lane, data);
  endfunction

  // both lanes share the link, and the link carries other values between transfers
  task automatic feed();
    transfer_t transfer;
    int lane;
    while (feeding) begin
      lane = int'(next_random() % 2);
      if (transfers[lane].size() == 0 || ingress_credits[lane] == 0) lane = 1 - lane;
      if (transfers[lane].size() > 0 && ingress_credits[lane] > 0 && next_random() % 100 >= ingress_gap_percent) begin
        transfer = transfers[lane].pop_front();
        ingress_credits[lane] = ingress_credits[lane] - 1;
        ing_valid = 1'b1;
        ing_lane = 1'(lane);
        {ing_data, ing_keep, ing_last} = transfer;
      end
      step();
      ing_valid = 1'b0;
      {ing_lane, ing_data, ing_keep, ing_last} = 20'(next_random());
    end
  endtask

  // a bind follows the old run's last transfer by at least one cycle
  task automatic wait_sent(int lane);
    while (transfers[lane].size() > 0) step();
    step();
  endtask

  // every load credit is back soon after ctx_done
  task automatic check_load_credits(string what);
    step(8);
    if (load_credits != CONTEXT_CREDITS) error($sformatf("%s: %0d of %0d load credits back after the operation", what, load_credits, CONTEXT_CREDITS));
  endtask

  task automatic load_shadow(int channel, string what);
    logic [63:0] words [$];
    context_of(models[channel], words);
    command(1'b0, 1'b1, 1'b0);
    send_load(words);
    wait_done(what, 100000);
    check_load_credits(what);
  endtask

  // after a rebind the shadow holds the old channel; it is unloaded, and the
  // next channel is loaded, or is a new one that a clear starts
  task automatic turn_shadow(int operation, int old, int next);
    logic [63:0] expected [$];
    logic [63:0] words [$];
    string what;
    what = $sformatf("channel %0d out, channel %0d in", old, next);
    context_of(models[old], expected);
    unloaded.delete();
    case (operation)
      0: begin
        context_of(models[next], words);
        command(1'b1, 1'b1, 1'b0);
        send_load(words);
        wait_done({what, ", unload with load"}, 100000);
      end
      1: begin
        models[next].restart();
        command(1'b1, 1'b0, 1'b1);
        wait_done({what, ", unload with clear"}, 100000);
      end
      2: begin
        command(1'b1, 1'b0, 1'b0);
        wait_done({what, ", unload"}, 100000);
        load_shadow(next, {what, ", load"});
      end
      default: begin
        command(1'b1, 1'b0, 1'b0);
        wait_done({what, ", unload"}, 100000);
        models[next].restart();
        command(1'b0, 1'b0, 1'b1);
        wait_done({what, ", clear"}, 100000);
      end
    endcase
    check_unload(expected, what);
    check_load_credits(what);
  endtask

  // six channels take turns on the two lanes. Every rebind is checked by its
  // ctl_end state and by the unloaded context of the channel that left, and
  // every packet by its output bytes. Channel 2 is two misses short of a
  // reinitialization that wraps its generation tag from 255 to 0, and its
  // first run starts with random bytes. Channel 3 starts with a full history.
  task automatic test_traffic();
    // stall and gap percentages, one set per rebind in turn
    int egress_stalls [6] = '{0, 40, 0, 80, 10, 0};
    int ingress_gaps [6] = '{0, 0, 60, 20, 85, 0};
    int unload_stalls [6] = '{0, 60, 0, 30, 90, 0};
    byte unsigned data [$];
    logic [31:0] state;
    int lane;
    int old;
    int next;
    int idle [$];

    watchdog_cycles = 250000;

    // channels that ran before
    foreach (models[channel]) models[channel] = new();
    make_text(700, data);
    models[1].encode(data);
    data.delete();
    models[2].generation = 254;
    while (models[2].generation != 255 || models[2].next_codeword < 400) begin
      add_segment(models[2], 1, 16, data);
      models[2].encode(data);
      data.delete();
    end
    while (models[2].next_codeword < CODEWORD_LIMIT - 1) begin
      add_segment(models[2], 1, 2, data);
      models[2].encode(data);
      data.delete();
    end
    for (int packet = 0; packet < 10; packet++) begin
      make_packet(models[3], data);
      models[3].encode(data);
    end
    add_segment(models[5], 1, 200, data);
    models[5].encode(data);

    reset();
    step(4);
    scoring = 1'b1;
    feeding = 1'b1;
    fork
      feed();
    join_none

    // first binds, whose ctl_end state is meaningless
    for (lane = 0; lane < 2; lane++) begin
      note($sformatf("lane %0d takes channel %0d", lane, lane));
      load_shadow(lane, $sformatf("channel %0d load", lane));
      send_bind(lane, state_of(models[lane]));
      lane_channel[lane] = lane;
      queue_directed(lane);
      queue_run(lane, 2);
      wait_end(lane, $sformatf("first bind of lane %0d", lane), 100000);
    end
    shadow_channel = 2;
    load_shadow(2, "channel 2 load");

    // rebinds
    for (int rebind = 0; rebind < TRAFFIC_REBINDS; rebind++) begin
      egress_stall_percent = egress_stalls[rebind % 6];
      ingress_gap_percent = ingress_gaps[rebind % 6];
      unload_stall_percent = unload_stalls[rebind % 6];
      lane = (rebind % 5 == 4) ? 1 - lane : int'(next_random() % 2);

      // every fourth rebind holds the lane's egress credits, so that the old
      // run's last short packets are still queued when the bind arrives
      if (rebind % 4 == 1) begin
        egress_hold_until[lane] = cycle + 300;
        for (int packet = 0; packet < 3; packet++) begin
          data.delete();
          add_segment(models[lane_channel[lane]], packet, 2 + packet, data);
          queue_encoded(lane, data);
        end
      end
      wait_sent(lane);
      step(int'(next_random() % 3));

      old = lane_channel[lane];
      note($sformatf("rebind %0d: lane %0d from channel %0d to channel %0d", rebind, lane, old, shadow_channel));
      send_bind(lane, state_of(models[shadow_channel]));
      lane_channel[lane] = shadow_channel;
      if (rebind == 0) begin
        data.delete();
        add_segment(models[shadow_channel], 1, 16, data);
        queue_encoded(lane, data);
      end
      queue_run(lane, 1 + int'(next_random() % 4));
      state = state_of(models[old]);
      wait_end(lane, $sformatf("rebind %0d", rebind), 100000);
      if (end_state_seen !== state) error($sformatf("rebind %0d: ctl_end_state %08x, channel %0d left in state %08x", rebind, end_state_seen, old, state));

      idle.delete();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel != old && channel != lane_channel[0] && channel != lane_channel[1]) idle.push_back(channel);
      end
      next = idle[next_random() % idle.size()];
      turn_shadow(rebind % 4, old, next);
      shadow_channel = next;
    end

    // drain
    egress_stall_percent = 0;
    ingress_gap_percent = 0;
    while (transfers[0].size() > 0 || transfers[1].size() > 0 || expected_sizes[0].size() > 0 || expected_sizes[1].size() > 0) step();
    step(20);
    feeding = 1'b0;
    for (lane = 0; lane < 2; lane++) begin
      if (ingress_credits[lane] != INGRESS_CREDITS) error($sformatf("lane %0d holds %0d of %0d ingress credits when idle", lane, ingress_credits[lane], INGRESS_CREDITS));
    end
    note($sformatf("input %0d and %0d bytes, output %0d and %0d bytes, %0d reinitializations", input_bytes[0], input_bytes[1],
                   output_bytes[0], output_bytes[1], traffic_reinits));
    if (traffic_reinits == 0) error("the traffic reached no reinitialization");
    if (!generation_wrapped) error("the traffic did not wrap a generation tag");
    $display("FIGURE cycles %0d", cycle);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", random_state)) random_state = xorshift(xorshift(2 * random_state + 1));
    $display("test %s, core_clk %0.3f ns", test, period_ns);
    forget_links();
    #(period_ns / 4.0);
    rst_n = 1'b0;
    step(2);
    checks_on = 1'b1;
    case (test)
      "resets": test_resets();
      "links": test_links();
      "traffic": test_traffic();
      default: error($sformatf("unknown test %s", test));
    endcase
    step(20);
    $display("errors: %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
