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

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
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
      if (rst_n && ing_credit[lane]) ingress_credits[lane] = ingress_credits[lane] + 1;
    end
    if (rst_n && ctx_load_credit) load_credits = load_credits + 1;
  end

  // egress words are taken at once and their credits returned in the next cycle
  byte unsigned egress_bytes [2][$];
  int egress_packets [2];
  bit egress_seen = 1'b0;
  logic [21:0] egress_held;

  always @(posedge core_clk) begin
    logic [1:0] returned;
    returned = 2'b00;
    if (rst_n && egr_valid) begin
      returned[egr_lane] = 1'b1;
      egress_bytes[egr_lane].push_back(egr_data[7:0]);
      if (egr_keep[1]) egress_bytes[egr_lane].push_back(egr_data[15:8]);
      if (egr_last) egress_packets[egr_lane] = egress_packets[egr_lane] + 1;
      egress_seen = 1'b1;
    end else if (rst_n && egress_seen && {egr_lane, egr_data, egr_keep, egr_last} !== egress_held) begin
      // the egress link signals keep the last word's values until the next word
      error($sformatf("egress link changed with egr_valid low: lane %0d data %04x keep %b last %b, word was %06x",
                      egr_lane, egr_data, egr_keep, egr_last, egress_held));
    end
    egress_held = {egr_lane, egr_data, egr_keep, egr_last};
    egr_credit <= #1 returned;
  end

  // unload words are taken at once and their credits returned in the next cycle
  logic [63:0] unloaded [$];

  always @(posedge core_clk) begin
    ctx_unload_credit <= #1 rst_n && ctx_unload_valid;
    if (rst_n && ctx_unload_valid) begin
      unloaded.push_back(ctx_unload_data);
    end
  end

  int done_count = 0;
  int end_count = 0;
  logic end_lane_seen;
  always @(posedge core_clk) begin
    if (rst_n && ctx_done) done_count = done_count + 1;
    if (rst_n && ctl_end_valid) begin
      end_count = end_count + 1;
      end_lane_seen = ctl_end_lane;
    end
  end

  function void forget_links();
    ingress_credits = '{INGRESS_CREDITS, INGRESS_CREDITS};
    load_credits = CONTEXT_CREDITS;
    egress_bytes[0].delete();
    egress_bytes[1].delete();
    egress_packets = '{0, 0};
    egress_seen = 1'b0;
    unloaded.delete();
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
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("test %s, core_clk %0.3f ns", test, period_ns);
    forget_links();
    #(period_ns / 4.0);
    rst_n = 1'b0;
    step(2);
    checks_on = 1'b1;
    case (test)
      "resets": test_resets();
      "links": test_links();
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
