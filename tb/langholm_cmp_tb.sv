module langholm_cmp_tb;

  import lzjh_pkg::*;
  import lzjh_encoder_pkg::*;
  import scoreboard_pkg::*;

  localparam logic [11:0] REGISTER_ID = 12'h000;
  localparam logic [11:0] REGISTER_CONTROL = 12'h004;
  localparam logic [11:0] REGISTER_CTX_BASE = 12'h008;
  localparam logic [11:0] REGISTER_STATUS = 12'h00C;
  localparam logic [11:0] REGISTER_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REGISTER_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REGISTER_ERROR_INFO = 12'h018;
  localparam logic [11:0] REGISTER_CHANNEL_RESET = 12'h01C;
  localparam logic [11:0] REGISTER_INPUT_COUNT = 12'h800;
  localparam logic [11:0] REGISTER_OUTPUT_COUNT = 12'hC00;
  localparam logic [31:0] ID_VALUE = 32'h4C43_0100;

  localparam int RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int COUNTER_CLEAR_CYCLES = 256;
  localparam int STALL_LIMIT = 6000;
  localparam int CASE_PACKETS = 1024;
  localparam int CASE_BYTES = 262144;

  // clock and reset
  real period_ns = 6.667;
  logic bench_clk = 1'b0;
  logic core_clk;
  logic rst_n = 1'b1;
  logic s_axil_aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  // streams
  logic in_valid;
  logic in_ready;
  logic [63:0] in_data;
  logic [7:0] in_keep;
  logic [7:0] in_channel;
  logic in_last;
  logic in_hint;
  logic out_valid;
  logic out_ready;
  logic [63:0] out_data;
  logic [7:0] out_keep;
  logic [7:0] out_channel;
  logic out_last;
  logic ready_was_low;

  // context port
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [31:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [63:0] m_axi_wdata;
  logic [7:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [1:0] m_axi_bresp;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [63:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;

  // register port
  logic s_axil_aclk;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_irq;

  langholm_cmp dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_channel(in_channel),
    .in_last(in_last),
    .in_hint(in_hint),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_channel(out_channel),
    .out_last(out_last),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .s_axil_aclk(s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_irq(s_axil_irq)
  );

  stream_driver u_ingress (
    .clock(bench_clk),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_channel(in_channel),
    .in_last(in_last),
    .in_hint(in_hint)
  );

  stream_monitor u_egress (
    .clock(bench_clk),
    .rst_n(rst_n),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_channel(out_channel),
    .out_last(out_last),
    .ready_was_low(ready_was_low)
  );

  axi_memory u_memory (
    .clock(bench_clk),
    .rst_n(rst_n),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .bresp(m_axi_bresp),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast)
  );

  axil_driver u_registers (
    .clock(bench_clk),
    .aclk(s_axil_aclk),
    .rst_n(rst_n),
    .aresetn(s_axil_aresetn),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .awaddr(s_axil_awaddr),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .wdata(s_axil_wdata),
    .wstrb(s_axil_wstrb),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .bresp(s_axil_bresp),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .araddr(s_axil_araddr),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready),
    .rdata(s_axil_rdata),
    .rresp(s_axil_rresp)
  );

  ingress_stall u_ingress_stall (
    .clock(bench_clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready)
  );

  egress_queues u_egress_queues (
    .clock(bench_clk)
  );

  scoreboard board;
  lzjh_encoder encoders [256];
  string test = "workload";
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  int enable_state = 0;
  int packet_count = 0;
  int max_packet = 65536;
  int model_errors = 0;
  int unsigned random_state = 32'd1;
  logic [31:0] context_base = 32'h0010_0000;
  bit failed [256];
  int last_of_stream [8];
  bit checks_on = 1'b0;

  // measured window, and the point where bound probes print their figures
  bit measuring = 1'b0;
  string window_name = "";
  event report_figures;

  // case files
  logic [159:0] case_packets [0:CASE_PACKETS - 1];
  logic [7:0] case_input [0:CASE_BYTES - 1];
  logic [7:0] case_expect [0:CASE_BYTES - 1];
  logic [31:0] case_count [0:0];
  string case_name = "";
  string case_folder = "tests/cases";

  // the bench acts 1 ns ahead of each core_clk edge and drives 1 ns after it
  always #(period_ns / 2.0) bench_clk = ~bench_clk;
  assign #1 core_clk = bench_clk;

  always @(posedge bench_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test);
      $display("ingress: %0d beats and %0d bytes taken, %0d beats queued, channel %0d hint %0d waiting %0d cycles",
               u_ingress.accepted_beats, u_ingress.accepted_bytes, u_ingress.beats.size(), u_ingress.current.channel,
               u_ingress.current.hint, u_ingress.stalled);
      $display("egress: %0d beats taken, %0d packets checked, %0d owed; context port: %0d read and %0d write bursts",
               u_egress.accepted_beats, board.packets_checked, board.owed(), u_memory.read_bursts, u_memory.write_bursts);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function void error(string text);
    board.error(cycle, text);
  endfunction

  function void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // nothing is accepted while the core is in reset
  int core_release_edges = 0;
  always @(posedge bench_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_release_edges <= 0;
    end else if (core_release_edges < 100000) begin
      core_release_edges <= core_release_edges + 1;
    end
  end

  int quiet_failures = 0;
  function void check_quiet(string when);
    if (in_ready || out_valid || m_axi_awvalid || m_axi_wvalid || m_axi_bready || m_axi_arvalid || m_axi_rready
        || s_axil_awready || s_axil_wready || s_axil_arready) begin
      quiet_failures = quiet_failures + 1;
      if (quiet_failures == 1) begin
        error($sformatf("%s: in_ready %0d out_valid %0d m_axi aw/w/b/ar/r %0d%0d%0d%0d%0d s_axil aw/w/ar %0d%0d%0d",
                        when, in_ready, out_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready,
                        s_axil_awready, s_axil_wready, s_axil_arready));
      end else begin
        board.errors = board.errors + 1;
      end
    end
  endfunction

  always @(posedge bench_clk) begin
    if (checks_on) begin
      if (!rst_n || core_release_edges < 2) begin
        check_quiet("core reset");
      end else if (in_ready && (core_release_edges < 2 + COUNTER_CLEAR_CYCLES || enable_state == 0)) begin
        error($sformatf("in_ready high %0d cycles after rst_n rose, enable state %0d", core_release_edges, enable_state));
      end
    end
  end

  always @(negedge rst_n) begin
    #(period_ns / 10.0);
    if (checks_on && !rst_n) check_quiet("rst_n asserted");
  end

  // divided clock pulses are never cut short
  realtime aclk_edge = 0.0;
  bit aclk_checked = 1'b0;
  always @(s_axil_aclk) begin
    if (aclk_checked && $realtime - aclk_edge < 0.99 * period_ns) begin
      error($sformatf("s_axil_aclk phase of %0.3f ns, core_clk period %0.3f ns", $realtime - aclk_edge, period_ns));
    end
    aclk_edge = $realtime;
  end

  // a waiting beat is taken in time
  bit stall_reported = 1'b0;
  always @(posedge bench_clk) begin
    if (u_ingress.stalled > STALL_LIMIT && !ready_was_low && rst_n && enable_state == 2 && !stall_reported) begin
      error($sformatf("in_ready low for %0d cycles with a beat of channel %0d waiting (hint %0d)",
                      u_ingress.stalled, u_ingress.current.channel, u_ingress.current.hint));
      stall_reported = 1'b1;
    end
    if (u_ingress.stalled == 0) stall_reported = 1'b0;
  end

  // generated data
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void make_data(int length, int style, ref byte unsigned data [$]);
    string words [16] = '{"session ", "queue ", "tunnel ", "up ", "down ", "eth0 ", "rx_pkts=", "drops=0 ",
                          "10.1.", "192.168.", "established ", "port ", "\n", "flow ", "id=", "len="};
    string word;
    data.delete();
    while (data.size() < length) begin
      case (style)
        0: begin
          word = words[next_random() % 16];
          for (int index = 0; index < word.len() && data.size() < length; index++) data.push_back(word[index]);
          if (next_random() % 3 == 0) begin
            word = $sformatf("%0d ", next_random() % 5000);
            for (int index = 0; index < word.len() && data.size() < length; index++) data.push_back(word[index]);
          end
        end
        1: data.push_back(8'(next_random()));
        default: data.push_back(8'(style));
      endcase
    end
  endfunction

  // register access
  task automatic register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit done;
    u_registers.write(address, data, strobe, done);
    if (!done) error($sformatf("register write to %03x got no response", address));
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    bit done;
    u_registers.read(address, data, done);
    if (!done) error($sformatf("register read from %03x got no response", address));
  endtask

  task automatic register_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) error($sformatf("%s reads %08x, expected %08x", name, data, expected));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge bench_clk);
  endtask

  // the bench's view of a core reset
  function void forget_all();
    u_ingress.flush();
    u_egress.forget();
    board.forget();
    board.clear_counts();
    for (int channel = 0; channel < 256; channel++) begin
      encoders[channel].restart();
      failed[channel] = 1'b0;
    end
    enable_state = 0;
    u_memory.base = 32'd0;
    u_memory.old_base = 32'd0;
  endfunction

  task automatic assert_core_reset(real offset);
    @(posedge bench_clk);
    #(offset);
    rst_n = 1'b0;
    forget_all();
  endtask

  task automatic release_core_reset(real offset);
    repeat (RESET_CYCLES) @(posedge bench_clk);
    #(offset);
    if (s_axil_aclk !== 1'b0) error("s_axil_aclk is not low at the end of rst_n");
    rst_n = 1'b1;
    aclk_checked = 1'b1;
  endtask

  task automatic core_reset(real offset);
    assert_core_reset(offset);
    release_core_reset(offset);
  endtask

  task automatic register_port_reset(int length);
    @(posedge s_axil_aclk);
    #(period_ns / 2.0);
    s_axil_aresetn = 1'b0;
    repeat (length) @(posedge s_axil_aclk);
    #(period_ns / 2.0);
    s_axil_aresetn = 1'b1;
  endtask

  task automatic start_engine();
    if (!s_axil_aresetn) begin
      repeat (REGISTER_RESET_CYCLES + 1) @(posedge s_axil_aclk);
      #(period_ns / 2.0);
      s_axil_aresetn = 1'b1;
    end
    repeat (3) @(posedge s_axil_aclk);
    register_write(REGISTER_CTX_BASE, context_base);
    u_memory.base = context_base;
    u_memory.old_base = context_base;
    register_write(REGISTER_IRQ_ENABLE, 32'd1);
    enable_state = 1;
    register_write(REGISTER_CONTROL, 32'd1);
    enable_state = 2;
  endtask

  // packets
  function automatic int send_packet(int channel, const ref byte unsigned data [$], input int stream = -1);
    int packet;
    packet = packet_count;
    packet_count = packet_count + 1;
    encoders[channel].encode(data);
    if (!failed[channel]) board.expect_packet(channel, packet, encoders[channel].result);
    u_ingress.push_packet(channel, packet, data, stream);
    return packet;
  endfunction

  function automatic void send_new(int channel, int length, int style, int stream = -1);
    byte unsigned data [$];
    make_data(length < max_packet ? length : max_packet, style, data);
    void'(send_packet(channel, data, stream));
  endfunction

  task automatic load_case(string name);
    case_name = name;
    $readmemh({case_folder, "/", name, ".count.hex"}, case_count);
    $readmemh({case_folder, "/", name, ".packets.hex"}, case_packets);
    $readmemh({case_folder, "/", name, ".input.hex"}, case_input);
    $readmemh({case_folder, "/", name, ".expect.hex"}, case_expect);
    $display("case %s: %0d packets", name, case_count[0]);
  endtask

  function automatic int case_channel(int index);
    return int'(case_packets[index][135:128]);
  endfunction

  // the bench's encoder must agree with the case file, which comes from the reference model
  function automatic int send_case_packet(int index, int stream = -1);
    logic [159:0] entry;
    byte unsigned data [$];
    byte unsigned expected [$];
    int channel;
    int packet;
    bit same;
    entry = case_packets[index];
    channel = int'(entry[135:128]);
    for (int offset = 0; offset < int'(entry[95:64]); offset++) data.push_back(case_input[int'(entry[127:96]) + offset]);
    for (int offset = 0; offset < int'(entry[31:0]); offset++) expected.push_back(case_expect[int'(entry[63:32]) + offset]);
    if (entry[136]) encoders[channel].restart();
    encoders[channel].encode(data);
    same = encoders[channel].result.size() == expected.size();
    foreach (expected[position]) begin
      if (same && encoders[channel].result[position] != expected[position]) same = 1'b0;
    end
    if (!same) begin
      model_errors = model_errors + 1;
      error($sformatf("bench encoder differs from case %s packet %0d (channel %0d): %0d bytes against %0d",
                      case_name, index, channel, encoders[channel].result.size(), expected.size()));
    end
    packet = packet_count;
    packet_count = packet_count + 1;
    if (!failed[channel]) board.expect_packet(channel, packet, expected);
    u_ingress.push_packet(channel, packet, data, stream);
    return packet;
  endfunction

  // waits until every packet has left the egress, or until nothing moves for limit cycles
  task automatic drain(int limit = 30000);
    int waited;
    longint beats;
    waited = 0;
    beats = 0;
    while ((!u_ingress.idle() || board.owed() > 0) && waited < limit) begin
      @(posedge bench_clk);
      waited = waited + 1;
      if (u_ingress.accepted_beats + u_egress.accepted_beats != beats) begin
        beats = u_ingress.accepted_beats + u_egress.accepted_beats;
        waited = 0;
      end
    end
    if (waited >= limit) begin
      error($sformatf("drain: nothing moved for %0d cycles, %0d beats not taken, %0d packets owed",
                      limit, u_ingress.beats.size(), board.owed()));
      board.report_owed(cycle);
    end
  endtask

  task automatic wait_mover_idle();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      wait_cycles(64);
      register_read(REGISTER_STATUS, status);
      tries = tries + 1;
    end while ((status[24] || status[19:16] != 4'd0) && tries < 200);
    if (tries >= 200) error($sformatf("context mover still busy, STATUS %08x", status));
  endtask

  task automatic check_counters(int first, int last, bit inputs = 1'b1);
    logic [31:0] value;
    for (int channel = first; channel <= last; channel++) begin
      if (inputs && !failed[channel]) begin
        register_read(REGISTER_INPUT_COUNT + 12'(4 * channel), value);
        if (value != board.input_total[channel][31:0]) begin
          error($sformatf("INPUT_COUNT of channel %0d is %0d, %0d bytes were sent", channel, value, board.input_total[channel]));
        end
      end
      register_read(REGISTER_OUTPUT_COUNT + 12'(4 * channel), value);
      if (value != board.output_total[channel][31:0]) begin
        error($sformatf("OUTPUT_COUNT of channel %0d is %0d, %0d bytes were received", channel, value, board.output_total[channel]));
      end
    end
  endtask

  function automatic int rate(longint bytes, longint cycles);
    if (cycles <= 0) return 0;
    return int'((bytes * 1000) / cycles);
  endfunction

  // throughput over the marks of an interleave
  task automatic measure(string figure, string egress_figure = "");
    longint egress_start;
    longint egress_end;
    u_ingress.mark_cycle.delete();
    u_ingress.mark_bytes.delete();
    egress_start = 0;
    egress_end = 0;
    while (!u_ingress.mark_cycle.exists(1)) @(posedge bench_clk);
    egress_start = u_egress.accepted_bytes;
    window_name = figure.substr(0, figure.len() - 18);
    measuring = 1'b1;
    while (!u_ingress.mark_cycle.exists(2)) @(posedge bench_clk);
    egress_end = u_egress.accepted_bytes;
    measuring = 1'b0;
    -> report_figures;
    $display("FIGURE %s %0d", figure,
             rate(u_ingress.mark_bytes[2] - u_ingress.mark_bytes[1], u_ingress.mark_cycle[2] - u_ingress.mark_cycle[1]));
    if (egress_figure != "") begin
      $display("FIGURE %s %0d", egress_figure,
               rate(egress_end - egress_start, u_ingress.mark_cycle[2] - u_ingress.mark_cycle[1]));
    end
  endtask

  // runs of the case on eight streams; a stream's next channel is hinted a quarter into the run before
  task automatic stage_case_streams(int stagger);
    int channels [$];
    int runs [int][$];
    int first [int][$];
    int stream_of [int];
    int members [$];
    int slots [$];
    int order [8][$];
    int start_round [8];
    int run_bytes;
    int sent;
    int previous;
    int channel;
    bit hinted;

    // run starts per channel
    for (int index = 0; index < int'(case_count[0]); index++) begin
      channel = case_channel(index);
      if (!runs.exists(channel)) channels.push_back(channel);
      if (case_packets[index][137]) first[channel].push_back(index);
      runs[channel].push_back(index);
    end

    // channel k and k + 8 share a stream
    foreach (channels[position]) stream_of[channels[position]] = position % 8;

    // run order per stream: each run of one channel, then of the other
    for (int stream = 0; stream < 8; stream++) begin
      for (int run = 0; run < 4; run++) begin
        foreach (channels[position]) begin
          if (stream_of[channels[position]] == stream && position / 8 == run % 2 && first[channels[position]].size() > run / 2) begin
            order[stream].push_back(channels[position] + 256 * (run / 2));
          end
        end
      end
    end

    for (int stream = 0; stream < 8; stream++) begin
      previous = -1;
      slots = order[stream];
      foreach (slots[slot]) begin
        int run;
        int next_channel;
        channel = slots[slot] % 256;
        run = slots[slot] / 256;
        next_channel = (slot + 1 < slots.size()) ? slots[slot + 1] % 256 : -1;
        run_bytes = 0;
        members = runs[channel];
        foreach (members[position]) begin
          int index;
          index = members[position];
          if (index >= first[channel][run] && (run + 1 >= first[channel].size() || index < first[channel][run + 1])) begin
            run_bytes = run_bytes + int'(case_packets[index][95:64]);
          end
        end
        sent = 0;
        hinted = 1'b0;
        foreach (members[position]) begin
          int index;
          index = members[position];
          if (index >= first[channel][run] && (run + 1 >= first[channel].size() || index < first[channel][run + 1])) begin
            void'(send_case_packet(index, stream));
            sent = sent + int'(case_packets[index][95:64]);
            if (!hinted && next_channel >= 0 && 4 * sent >= run_bytes) begin
              u_ingress.push_hint(next_channel, channel, stream);
              hinted = 1'b1;
            end
          end
        end
        previous = channel;
      end
      last_of_stream[stream] = previous;
      start_round[stream] = stagger * stream;
    end
    u_ingress.interleave(start_round);
  endtask

  // flush latency

  // The last transfer of a one-beat packet reaches an idle lane through an
  // empty ingress INGRESS_PATH_CYCLES after the pin registers take the beat,
  // plus one cycle for each 16-bit transfer on the partition's link: the
  // mouth registers, the port buffer and the lane buffer of cmp_ingress, then
  // the link register of each transfer, the partition's input register and
  // the lane's lookahead.
  localparam int INGRESS_PATH_CYCLES = 5;
  localparam int HARD_PACKETS = 4;

  function automatic int take_bits(const ref byte unsigned bytes [$], ref int position, input int width);
    int value;
    value = 0;
    for (int index = 0; index < width; index++) begin
      if (position / 8 < bytes.size() && bytes[position / 8][position % 8]) value = value | (1 << index);
      position = position + 1;
    end
    return value;
  endfunction

  // tokens of an encoded packet read back from codeword size `size`, with
  // the number of extensions and of extended bytes
  // The packet is taken by value: with a const ref queue argument the
  // simulator's split output declared this function outside its class.
  function automatic void read_tokens(input byte unsigned bytes [$], input int size, output int extensions,
                                      output int extended, output int tokens, output string text);
    int position;
    int value;
    int length;
    position = 0;
    extensions = 0;
    extended = 0;
    tokens = 0;
    text = "";
    while (position < 8 * bytes.size()) begin
      tokens = tokens + 1;
      if (take_bits(bytes, position, 1) == 0) begin
        text = {text, $sformatf(" o%0d", take_bits(bytes, position, 8))};
        continue;
      end
      value = take_bits(bytes, position, size);
      if (value == int'(CODE_FLUSH)) begin
        text = {text, " flush"};
        return;
      end else if (value == int'(CODE_STEPUP)) begin
        size = size + 1;
        text = {text, " stepup"};
      end else if (value == int'(CODE_REINIT)) begin
        size = CODEWORD_SIZE_INITIAL;
        text = {text, " reinit"};
      end else if (take_bits(bytes, position, 1) != 0) begin
        length = take_bits(bytes, position, 8);
        text = {text, $sformatf(" c%0d+%0d", value, length)};
        extensions = extensions + 1;
        extended = extended + length;
      end else begin
        text = {text, $sformatf(" c%0d", value)};
      end
    end
    text = {text, " (no flush)"};
  endfunction

  // The packet is two 3-byte pieces of the channel's history, each chosen by
  // the channel's reference encoder for the most extensions and then the
  // fewest extended bytes, and two bytes with bit 7 inverted, which go out as
  // ordinals. Short extensions with more tokens after them are the slowest
  // packets to flush.
  function automatic void choose_hard_packet(int channel, ref byte unsigned data [$]);
    lzjh_encoder probe;
    byte unsigned candidate [$];
    byte unsigned chosen [$];
    int best [3];
    int score [3];
    string tokens_text;
    int pointer;
    probe = new();
    pointer = encoders[channel].write_pointer;
    chosen.delete();
    for (int piece = 0; piece < 2; piece++) begin
      best = '{-1, 0, 0};
      for (int distance = 16; distance < 16 + 256; distance++) begin
        candidate = chosen;
        for (int index = 0; index < 5; index++) begin
          candidate.push_back(encoders[channel].history[(pointer + 1024 - distance + index) % 1024] ^ (index < 3 ? 8'h00 : 8'h80));
        end
        if (piece == 0) candidate = candidate[0:3];
        probe.copy_state(encoders[channel]);
        probe.encode(candidate);
        read_tokens(probe.result, encoders[channel].codeword_size, score[0], score[1], score[2], tokens_text);
        if (score[0] > best[0] || (score[0] == best[0] && (score[1] < best[1] || (score[1] == best[1] && score[2] > best[2])))) begin
          best = score;
          data = candidate;
        end
      end
      chosen = data[0:2];
    end
  endfunction

  // text packets on each channel's own lane until its codewords are 9 bits
  // wide with room for the measured packets before REINIT, ending with the
  // write pointer at the channel's position modulo 4
  task automatic grow_dictionaries(int channels [$]);
    int rounds;
    bit grown;
    rounds = 0;
    do begin
      grown = 1'b1;
      foreach (channels[position]) begin
        int channel;
        channel = channels[position];
        if (encoders[channel].codeword_size < CODEWORD_SIZE_MAX || encoders[channel].next_codeword > CODEWORD_LIMIT - 64) begin
          send_new(channel, 256, 0);
          grown = 1'b0;
        end
      end
      rounds = rounds + 1;
    end while (!grown && rounds < 40);
    foreach (channels[position]) begin
      send_new(channels[position], 16 + (position - encoders[channels[position]].write_pointer % 4 + 4) % 4, 0);
    end
    drain();
    wait_mover_idle();
  endtask

  task automatic flush_packet(int channel, const ref byte unsigned data [$], input bit hard);
    int packet;
    int size;
    int extensions;
    int extended;
    int tokens;
    string text;
    drain();
    wait_cycles(100);
    size = encoders[channel].codeword_size;
    packet = send_packet(channel, data);
    board.lane_path[packet] = INGRESS_PATH_CYCLES + (data.size() + 1) / 2;
    read_tokens(encoders[channel].result, size, extensions, extended, tokens, text);
    drain();
    if (hard && (size != CODEWORD_SIZE_MAX || extensions == 0 || data.size() != 8)) begin
      error($sformatf("flush latency packet %0d on channel %0d has %0d-bit codewords, %0d bytes and tokens%s",
                      packet, channel, size, data.size(), text));
    end
    if (!board.latency.exists(packet)) begin
      error($sformatf("flush latency packet %0d on channel %0d was not timed", packet, channel));
    end else begin
      note($sformatf("flush latency of channel %0d, %0d bytes, %0d-bit codewords, W %0d, tokens%s: %0d cycles from the pin, %0d from the lane",
                     channel, data.size(), size, (encoders[channel].write_pointer + 1024 - data.size()) % 1024, text,
                     board.latency[packet], board.latency[packet] - board.lane_path[packet]));
    end
  endtask

  // short packets, then 8-byte packets with extensions on grown dictionaries,
  // one at a time on idle lanes
  task automatic measure_flush_latency(int easy [$], int hard [$]);
    byte unsigned data [$];
    foreach (easy[position]) begin
      make_data(1 + (position * 3) % 8, 0, data);
      flush_packet(easy[position], data, 1'b0);
    end
    grow_dictionaries(hard);
    for (int round = 0; round < HARD_PACKETS; round++) begin
      foreach (hard[position]) begin
        choose_hard_packet(hard[position], data);
        flush_packet(hard[position], data, 1'b1);
      end
    end
    $display("FIGURE flush_latency_cycles %0d", board.worst_latency);
    $display("FIGURE flush_latency_pin_cycles %0d", board.worst_pin_latency);
  endtask

  // tests

  task automatic test_workload();
    int last_channels [$];
    int hard_channels [$];
    load_case("workload");
    u_egress.ready_percent = 95;
    u_memory.read_latency = 8;
    u_memory.ready_percent = 90;
    stage_case_streams(64);
    measure("ingress_bytes_per_kcycle", "egress_bytes_per_kcycle");
    drain();
    for (int stream = 0; stream < 4; stream++) last_channels.push_back(last_of_stream[stream]);
    for (int stream = 0; stream < 8; stream++) hard_channels.push_back(last_of_stream[stream]);
    u_egress.ready_percent = 100;
    measure_flush_latency(last_channels, hard_channels);
    check_counters(0, 255);
  endtask

  task automatic test_incompressible();
    int start_round [8];
    byte unsigned data [$];

    // incompressible case, one run a channel
    note("incompressible case, one run a channel");
    load_case("incompressible");
    u_egress.ready_percent = 100;
    begin
      int stream_of [int];
      int streams;
      streams = 0;
      for (int index = 0; index < int'(case_count[0]); index++) begin
        if (!stream_of.exists(case_channel(index))) begin
          stream_of[case_channel(index)] = streams;
          streams = streams + 1;
        end
        void'(send_case_packet(index, stream_of[case_channel(index)] % 8));
      end
    end
    foreach (start_round[stream]) start_round[stream] = 0;
    u_ingress.interleave(start_round);
    measure("incompressible_bytes_per_kcycle", "incompressible_egress_bytes_per_kcycle");
    drain();
    check_counters(0, 255);

    // aligned run ends: both lanes of every partition end together
    note("aligned run ends: both lanes of every partition end together");
    for (int stream = 0; stream < 8; stream++) begin
      int channels [3];
      channels = '{16 + stream, 24 + stream, 16 + stream};
      for (int run = 0; run < 3; run++) begin
        for (int part = 0; part < 4; part++) begin
          make_data(1024, 0, data);
          void'(send_packet(channels[run], data, stream));
          if (part == 0 && run < 2) u_ingress.push_hint(channels[run + 1], channels[run], stream);
        end
      end
    end
    u_ingress.interleave(start_round);
    measure("aligned_bytes_per_kcycle");
    drain();
  endtask

  // The channel nears the end of its generation, is written back when the
  // evictor takes its lane, and comes back as the successor of the host. Its
  // saved context and the bench's encoder get a row that matches the first
  // lookup after the next reinitialization and must not hit: the row that
  // the reinitialization clears, holding the new generation, or another row,
  // holding the new generation with bit 4 inverted.
  task automatic reinit_over_stale_row(int channel, int evictor, int host, bit other_generation);
    lzjh_encoder probe;
    byte unsigned data [$];
    logic [63:0] row;
    logic [7:0] generation;
    logic [7:0] tag;
    logic [7:0] address;
    int stale_clears;
    while (encoders[channel].next_codeword < CODEWORD_LIMIT - 8) send_new(channel, 16, 1);
    while (encoders[channel].next_codeword < CODEWORD_LIMIT - 2) send_new(channel, 2, 1);
    u_ingress.push_hint(evictor, channel);
    send_new(evictor, 64, 0);
    drain();
    wait_mover_idle();
    make_data(64, 1, data);
    probe = new();
    probe.copy_state(encoders[channel]);
    probe.encode(data);
    generation = 8'(encoders[channel].generation + 1);
    tag = other_generation ? generation ^ 8'h10 : generation;
    address = other_generation ? generation ^ 8'h80 : generation;
    if (probe.reinit_index < 0) begin
      error($sformatf("channel %0d: the packet after the saved context has no reinitialization", channel));
    end else if (other_generation && generation[4]) begin
      error($sformatf("channel %0d: generation %0d already has bit 4 set", channel, generation));
    end else begin
      data[probe.reinit_index] = trie_hash(10'(probe.reinit_parent), address);
      row = {1'b1, tag, 10'(probe.reinit_parent), data[probe.reinit_index], 9'(FIRST_CODEWORD), 10'd0, 18'd0};
      encoders[channel].rows[address] = row;
      u_memory.memory[(context_base + 32'(4096 * channel)) / 8 + 32'(3) * 32'(address[7:1]) + 32'(2) * 32'(address[0])] = row;
    end
    stale_clears = encoders[channel].stale_clears;
    u_ingress.push_hint(channel, host);
    void'(send_packet(channel, data));
    drain();
    if (!other_generation && encoders[channel].stale_clears == stale_clears) begin
      error($sformatf("channel %0d: the reinitialization found no row of its new generation", channel));
    end
  endtask

  task automatic test_tagwrap();
    int channel;
    load_case("tagwrap");
    u_egress.ready_percent = 100;

    // a first run takes lane 0, so that the wrap runs on lane 2, the first lane of partition 1
    channel = case_channel(0);
    send_new((channel + 1) % 256, 64, 0);
    drain();
    for (int index = 0; index < int'(case_count[0]); index++) void'(send_case_packet(index));
    drain();
    if (encoders[channel].reinits < 257) error($sformatf("tag wrap case has %0d reinitializations", encoders[channel].reinits));
    check_counters(channel, channel);

    // reinitializations over planted rows, on lane 2 and then on lane 5, the
    // second lane of partition 2, which the fifth of five new runs takes
    note("a reinitialization clears a row of its new generation");
    reinit_over_stale_row(channel, (channel + 2) % 256, (channel + 2) % 256, 1'b0);
    for (int run = 0; run < 5; run++) send_new((channel + 3 + run) % 256, 64, 0);
    drain();
    note("a reinitialization ignores a row of another generation");
    reinit_over_stale_row(channel, (channel + 8) % 256, (channel + 7) % 256, 1'b1);
  endtask

  function automatic int stream_of(const ref int channels [$], input int channel);
    foreach (channels[position]) begin
      if (channels[position] == channel) return position % 8;
    end
    return 0;
  endfunction

  // the directed case: first runs side by side, then each channel leaves its
  // lane, and second runs start unannounced, cleared by CHANNEL_RESET where the case restarts
  task automatic directed_case();
    int channels [$];
    int second [int];
    int filler;
    int start_round [8];
    foreach (start_round[stream]) start_round[stream] = 0;
    load_case("directed");
    for (int index = 0; index < int'(case_count[0]); index++) begin
      int channel;
      channel = case_channel(index);
      if (case_packets[index][137] && index > 0 && channels.size() > 0 && channels[channels.size() - 1] == channel) begin
        second[channel] = index;
      end else if (case_packets[index][137]) begin
        channels.push_back(channel);
      end
    end
    for (int index = 0; index < int'(case_count[0]); index++) begin
      if (!second.exists(case_channel(index)) || index < second[case_channel(index)]) begin
        void'(send_case_packet(index, stream_of(channels, case_channel(index))));
      end
    end
    u_ingress.interleave(start_round);
    drain();

    // every channel leaves its lane
    note("every channel leaves its lane");
    filler = 200;
    foreach (channels[position]) begin
      u_ingress.push_hint(filler + position, channels[position]);
      send_new(filler + position, 64, 0);
    end
    drain();
    wait_mover_idle();
    foreach (channels[position]) begin
      if (second.exists(channels[position]) && case_packets[second[channels[position]]][136]) begin
        register_write(REGISTER_CHANNEL_RESET, 32'(channels[position]));
      end
    end
    for (int index = 0; index < int'(case_count[0]); index++) begin
      if (second.exists(case_channel(index)) && index >= second[case_channel(index)]) begin
        void'(send_case_packet(index, stream_of(channels, case_channel(index))));
      end
    end
    u_ingress.interleave(start_round);
    drain();
  endtask

  task automatic test_directed();
    byte unsigned pattern [$];
    int start_round [8];
    logic [31:0] value;
    u_egress.ready_percent = 80;
    directed_case();
    check_counters(0, 255);

    // a dirty slot: channels with equal data follow each other on one lane
    note("a dirty slot: channels with equal data follow each other on one lane");
    make_data(2000, 0, pattern);
    void'(send_packet(100, pattern));
    u_ingress.push_hint(101, 100);
    void'(send_packet(101, pattern));
    u_ingress.push_hint(102, 101);
    void'(send_packet(102, pattern));
    u_ingress.push_hint(103, 102);
    void'(send_packet(103, pattern));
    drain();

    // requests that meet: a second hint, a hint for a bound channel, a hint after an unbound channel
    note("requests that meet: a second hint, a hint for a bound channel, a hint after an unbound channel");
    u_ingress.push_hint(104, 103);
    u_ingress.push_hint(104, 103);
    u_ingress.push_hint(102, 103);
    u_ingress.push_hint(105, 99);
    void'(send_packet(104, pattern));
    void'(send_packet(105, pattern));

    // a beat for a channel being written back
    note("a beat for a channel being written back");
    void'(send_packet(103, pattern));
    drain();

    // two hints for the lanes of one partition, and every lane position
    note("two hints for the lanes of one partition, and every lane position");
    for (int stream = 0; stream < 8; stream++) begin
      send_new(110 + stream, 300, 0);
    end
    for (int stream = 0; stream < 8; stream++) begin
      u_ingress.push_hint(120 + stream, 110 + stream);
    end
    for (int stream = 0; stream < 8; stream++) begin
      send_new(120 + stream, 300, 0);
    end
    drain();
    check_counters(100, 127);

    // Eight unannounced runs open at once, each needing a lane of its own,
    // after four runs in turn have moved the round-robin start to lane
    // position 5. The short last run then frees its lane for one more run
    // while the other seven stay open.
    note("eight unannounced runs open at once, each needing a lane of its own");
    for (int channel = 140; channel < 144; channel++) send_new(channel, 64, 0);
    drain();
    for (int stream = 0; stream < 8; stream++) begin
      start_round[stream] = 0;
      send_new(130 + stream, stream == 7 ? 16 : 400, 0, stream);
    end
    send_new(139, 64, 0, 7);
    u_ingress.interleave(start_round);
    drain();
    check_counters(130, 143);

    // first use after reset: the slots still hold the old rows
    note("first use after reset: the slots still hold the old rows");
    core_reset(period_ns / 3.0);
    start_engine();
    for (int channel = 100; channel < 104; channel++) void'(send_packet(channel, pattern));
    drain();
    register_expect(REGISTER_INPUT_COUNT + 12'(4 * 110), 32'd0, "INPUT_COUNT of channel 110 after rst_n");
    check_counters(100, 103);
  endtask

  task automatic test_flow();
    byte unsigned data [$];

    // every packet length from 1 to 24 on eight channels
    note("every packet length from 1 to 24 on eight channels");
    u_egress.ready_percent = 70;
    for (int length = 1; length <= 24; length++) begin
      for (int channel = 50; channel < 58; channel++) send_new(channel, length, (length + channel) % 3 == 1 ? 1 : 0);
    end
    drain();

    // back-to-back short packets to one lane
    note("back-to-back short packets to one lane");
    u_egress.ready_percent = 50;
    for (int count = 0; count < 150; count++) send_new(60, 1 + count % 12, 0);
    drain();

    // long egress stops under load
    note("long egress stops under load");
    u_egress.ready_percent = 100;
    for (int round = 0; round < 3; round++) begin
      for (int channel = 50; channel < 58; channel++) send_new(channel, 700, 0);
      wait_cycles(200);
      u_egress.hold_low = 1'b1;
      wait_cycles(450 + 150 * round);
      u_egress.hold_low = 1'b0;
      drain();
    end

    // rebinding under egress backpressure
    note("rebinding under egress backpressure");
    u_egress.hold_low = 1'b1;
    for (int count = 0; count < 3; count++) send_new(5, 100, 0);
    u_ingress.push_hint(9, 5);
    for (int count = 0; count < 3; count++) send_new(9, 100, 0);
    u_ingress.push_hint(5, 9);
    for (int count = 0; count < 2; count++) send_new(5, 60, 0);
    wait_cycles(1500);
    u_egress.hold_low = 1'b0;
    drain();
    check_counters(0, 63);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    int injected;
    u_egress.ready_percent = 90;
    u_memory.read_latency = 6;

    // background channels
    note("background channels");
    for (int channel = 40; channel < 44; channel++) send_new(channel, 400, 0);

    // SLVERR on a write-back of channel 10
    note("SLVERR on a write-back of channel 10");
    send_new(10, 600, 0);
    send_new(10, 500, 0);
    u_memory.inject_write_channel = 10;
    u_memory.inject_burst = 5;
    u_memory.inject_response = 2'b10;
    u_ingress.push_hint(11, 10);
    send_new(11, 500, 0);
    wait_irq(1'b1);
    register_expect(REGISTER_IRQ_STATUS, 32'd1, "IRQ_STATUS after a write error");
    register_expect(REGISTER_ERROR_INFO, 32'h8000_0000 | 32'h400 | (32'd2 << 8) | 32'd10, "ERROR_INFO after a write error");
    failed[10] = 1'b1;
    send_new(10, 300, 0);
    send_new(11, 300, 0);
    for (int channel = 40; channel < 44; channel++) send_new(channel, 400, 0);

    // DECERR on one beat of a load of channel 12, while the first error is pending
    note("DECERR on one beat of a load of channel 12, while the first error is pending");
    send_new(12, 500, 0);
    u_ingress.push_hint(13, 12);
    send_new(13, 500, 0);
    drain();
    wait_mover_idle();
    injected = u_memory.injected;
    u_memory.inject_read_channel = 12;
    u_memory.inject_burst = 3;
    u_memory.inject_beat = 7;
    u_memory.inject_response = 2'b11;
    u_ingress.push_hint(12, 13);
    while (u_memory.injected == injected) @(posedge bench_clk);
    wait_cycles(400);
    failed[12] = 1'b1;
    send_new(12, 300, 0);
    send_new(13, 200, 0);
    drain();
    register_expect(REGISTER_ERROR_INFO, 32'h8000_0000 | 32'h400 | (32'd2 << 8) | 32'd10, "ERROR_INFO keeps the first error");
    register_expect(REGISTER_IRQ_STATUS, 32'd1, "IRQ_STATUS with two errors");
    register_write(REGISTER_IRQ_STATUS, 32'd1);
    wait_irq(1'b0);
    register_expect(REGISTER_ERROR_INFO, 32'd0, "ERROR_INFO after IRQ_STATUS was cleared");

    // SLVERR on every beat of a load of channel 14
    note("SLVERR on every beat of a load of channel 14");
    send_new(14, 500, 0);
    u_ingress.push_hint(15, 14);
    send_new(15, 500, 0);
    drain();
    wait_mover_idle();
    u_memory.inject_read_channel = 14;
    u_memory.inject_burst = 0;
    u_memory.inject_beat = -1;
    u_memory.inject_response = 2'b10;
    u_ingress.push_hint(14, 15);
    wait_irq(1'b1);
    register_expect(REGISTER_ERROR_INFO, 32'h8000_0000 | (32'd2 << 8) | 32'd14, "ERROR_INFO after a read SLVERR");
    failed[14] = 1'b1;
    send_new(14, 300, 0);
    send_new(15, 300, 0);
    drain();
    register_write(REGISTER_IRQ_STATUS, 32'd1);
    wait_irq(1'b0);

    // DECERR on a write-back of channel 16
    note("DECERR on a write-back of channel 16");
    send_new(16, 500, 0);
    u_memory.inject_write_channel = 16;
    u_memory.inject_burst = 0;
    u_memory.inject_response = 2'b11;
    u_ingress.push_hint(17, 16);
    send_new(17, 500, 0);
    wait_irq(1'b1);
    register_expect(REGISTER_ERROR_INFO, 32'h8000_0000 | 32'h400 | (32'd3 << 8) | 32'd16, "ERROR_INFO after a write DECERR");
    failed[16] = 1'b1;
    send_new(16, 300, 0);
    drain();
    register_write(REGISTER_IRQ_STATUS, 32'd1);
    wait_irq(1'b0);
    wait_mover_idle();

    // restart the failed channels; a resident channel ignores CHANNEL_RESET
    note("restart the failed channels; a resident channel ignores CHANNEL_RESET");
    register_write(REGISTER_CHANNEL_RESET, 32'd17);
    foreach (failed[channel]) begin
      if (failed[channel]) begin
        register_write(REGISTER_CHANNEL_RESET, 32'(channel));
        encoders[channel].restart();
        failed[channel] = 1'b0;
        send_new(channel, 400, 0);
        send_new(channel, 300, 0);
      end
    end
    send_new(17, 300, 0);
    for (int channel = 40; channel < 44; channel++) send_new(channel, 400, 0);
    drain();
    register_expect(REGISTER_IRQ_STATUS, 32'd0, "IRQ_STATUS after the restarts");
    check_counters(40, 43);
    check_counters(10, 17, 1'b0);
  endtask

  task automatic wait_irq(logic level);
    int waited;
    waited = 0;
    while (s_axil_irq !== level && waited < 30000) begin
      @(posedge bench_clk);
      waited = waited + 1;
    end
    if (waited >= 30000) error($sformatf("s_axil_irq did not go to %0d", level));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] read_value;
    bit reading;
    int channel;
    longint beats;

    // fields and reset values
    note("fields and reset values");
    register_expect(REGISTER_ID, ID_VALUE, "ID");
    register_expect(REGISTER_CONTROL, 32'd1, "CONTROL");
    register_expect(REGISTER_CTX_BASE, context_base, "CTX_BASE");
    register_expect(REGISTER_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    register_expect(REGISTER_IRQ_ENABLE, 32'd1, "IRQ_ENABLE");
    register_expect(REGISTER_ERROR_INFO, 32'd0, "ERROR_INFO");
    register_expect(12'h020, 32'd0, "address 020");
    register_expect(12'h7FC, 32'd0, "address 7FC");
    register_write(12'h020, 32'hFFFF_FFFF);
    register_expect(12'h020, 32'd0, "address 020 after a write");
    register_write(REGISTER_ID, 32'h1234_5678);
    register_expect(REGISTER_ID, ID_VALUE, "ID after a write");
    register_write(REGISTER_CTX_BASE, 32'hFFFF_FFFF, 4'b0100);
    register_expect(REGISTER_CTX_BASE, (context_base & 32'hFF0F_FFFF) | 32'h00F0_0000, "CTX_BASE after a one-byte write");
    register_write(REGISTER_CTX_BASE, 32'h2345_6789);
    register_expect(REGISTER_CTX_BASE, 32'h2340_0000, "CTX_BASE");
    register_write(REGISTER_CTX_BASE, context_base);
    register_write(REGISTER_IRQ_ENABLE, 32'hFFFF_FFFE);
    register_expect(REGISTER_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    register_write(REGISTER_IRQ_ENABLE, 32'd1);

    // writes whose strobes leave out every field
    note("writes whose strobes leave out every field");
    register_write(REGISTER_CONTROL, 32'd0, 4'hE);
    register_write(REGISTER_CTX_BASE, 32'd0, 4'h3);
    register_write(REGISTER_IRQ_STATUS, 32'd1, 4'hE);
    register_write(REGISTER_IRQ_ENABLE, 32'd0, 4'hE);
    register_write(REGISTER_CHANNEL_RESET, 32'd0, 4'hE);
    register_expect(REGISTER_CONTROL, 32'd1, "CONTROL after a write without its byte");
    register_expect(REGISTER_CTX_BASE, context_base, "CTX_BASE after a write without its bytes");
    register_expect(REGISTER_IRQ_ENABLE, 32'd1, "IRQ_ENABLE after a write without its byte");

    // a write and a read together
    note("a write and a read together");
    fork
      register_write(REGISTER_IRQ_ENABLE, 32'd1);
      register_read(REGISTER_ID, read_value);
    join
    if (read_value != ID_VALUE) error($sformatf("ID read beside a write gives %08x", read_value));

    // counters read during run ends on every lane
    note("counters read during run ends on every lane");
    u_egress.ready_percent = 85;
    for (int round = 0; round < 3; round++) begin
      for (int stream = 0; stream < 8; stream++) begin
        int previous;
        int next;
        previous = 64 + stream + 8 * ((round + 1) % 2);
        next = 64 + stream + 8 * (round % 2);
        if (round > 0) u_ingress.push_hint(next, previous, stream);
        for (int count = 0; count < 4; count++) begin
          byte unsigned data [$];
          make_data(40 + 37 * count, 0, data);
          void'(send_packet(next, data, stream));
        end
      end
    end
    begin
      int start_round [8];
      foreach (start_round[stream]) start_round[stream] = stream;
      u_ingress.interleave(start_round);
    end
    reading = 1'b1;
    fork
      begin
        drain();
        reading = 1'b0;
      end
      begin
        channel = 64;
        while (reading) begin
          register_read(REGISTER_INPUT_COUNT + 12'(4 * channel), value);
          if (!board.is_step(1'b0, channel, value)) error($sformatf("INPUT_COUNT of channel %0d reads %0d, not a packet boundary", channel, value));
          register_read(REGISTER_OUTPUT_COUNT + 12'(4 * channel), value);
          if (!board.is_step(1'b1, channel, value)) error($sformatf("OUTPUT_COUNT of channel %0d reads %0d, not a packet boundary", channel, value));
          channel = (channel == 79) ? 64 : channel + 1;
        end
      end
    join
    check_counters(0, 255);
    register_read(REGISTER_STATUS, value);
    if (value[15:8] != 8'd0 || value[24] || value[31:25] != 7'd0 || value[23:20] != 4'd0) begin
      error($sformatf("STATUS %08x when idle", value));
    end

    // CONTROL.ENABLE stops the ingress
    note("CONTROL.ENABLE stops the ingress");
    register_write(REGISTER_CONTROL, 32'd0);
    register_expect(REGISTER_CONTROL, 32'd0, "CONTROL");
    enable_state = 0;
    wait_cycles(8);
    beats = u_ingress.accepted_beats;
    send_new(64, 40, 0);
    wait_cycles(200);
    if (u_ingress.accepted_beats != beats) error("a beat was taken while CONTROL.ENABLE was 0");
    enable_state = 1;
    register_write(REGISTER_CONTROL, 32'd1);
    enable_state = 2;
    drain();
  endtask

  // the register reset alone, during moves, with an access right after
  task automatic register_reset_during(bit load);
    int bursts;
    logic [31:0] value;
    bit done;
    bursts = load ? u_memory.read_bursts : u_memory.write_bursts;
    while ((load ? u_memory.read_bursts : u_memory.write_bursts) == bursts) @(posedge bench_clk);
    fork
      u_registers.read(REGISTER_ID, value, done);
      register_port_reset(REGISTER_RESET_CYCLES);
    join
    u_registers.read(REGISTER_CTX_BASE, value, done);
    if (!done || value != context_base) error($sformatf("CTX_BASE after s_axil_aresetn reads %08x (%0d)", value, done));
    register_expect(REGISTER_CONTROL, 32'd1, "CONTROL after s_axil_aresetn");
  endtask

  function automatic void end_register_request();
    u_registers.drive_awvalid <= 1'b0;
    u_registers.drive_wvalid <= 1'b0;
    u_registers.drive_bready <= 1'b0;
    u_registers.drive_arvalid <= 1'b0;
    u_registers.drive_rready <= 1'b0;
  endfunction

  // one register request, driven from the next edge of s_axil_aclk
  task automatic start_register_request(bit write, logic [11:0] address, bit data_valid, bit response_ready);
    @(posedge s_axil_aclk);
    if (write) begin
      u_registers.writes_issued++;
      u_registers.drive_awvalid <= 1'b1;
      u_registers.drive_awaddr <= address;
      u_registers.drive_wvalid <= data_valid;
      u_registers.drive_wdata <= 32'd1;
      u_registers.drive_wstrb <= 4'hF;
      u_registers.drive_bready <= response_ready;
    end else begin
      u_registers.reads_issued++;
      u_registers.drive_arvalid <= 1'b1;
      u_registers.drive_araddr <= address;
      u_registers.drive_rready <= response_ready;
    end
  endtask

  // An ID read, an IRQ_ENABLE write, a counter read or an IRQ_ENABLE write whose data follow the
  // address by two register cycles, from a master that rst_n leaves running, with rst_n asserted
  // delay register cycles after the request, in the first or second core cycle of the register
  // clock. cut is set when rst_n came after a part of the transfer was taken and before its
  // response.
  task automatic register_transfer_over_core_reset(int kind, int delay, int phase, output bit cut);
    logic [11:0] address;
    bit write;
    bit asserted;
    bit address_early;
    bit data_early;
    bit address_taken;
    bit data_taken;
    bit answered;
    bit answered_early;
    logic [31:0] data;
    bit clock_low;
    bit early;
    bit address_handshake;
    bit data_handshake;
    bit response_handshake;
    logic [31:0] response_data;
    case (kind)
      0: address = REGISTER_ID;
      2: address = REGISTER_INPUT_COUNT + 12'(4 * 44);
      default: address = REGISTER_IRQ_ENABLE;
    endcase
    write = kind == 1 || kind == 3;
    asserted = 1'b0;
    address_early = 1'b0;
    data_early = 1'b0;
    address_taken = 1'b0;
    data_taken = write ? 1'b0 : 1'b1;
    answered = 1'b0;
    answered_early = 1'b0;
    data = 32'd0;

    start_register_request(write, address, kind == 1, 1'b1);

    fork
      begin
        repeat (delay) @(posedge s_axil_aclk);
        #(period_ns * (0.3 + phase));
        rst_n = 1'b0;
        asserted = 1'b1;
        forget_all();
        release_core_reset(period_ns * 0.5);
      end
      begin
        for (int waited = 0; waited < 1000 && !answered; waited++) begin
          @(posedge bench_clk);
          if (kind == 3 && waited == 4) u_registers.drive_wvalid <= 1'b1;
          clock_low = s_axil_aclk === 1'b0;
          early = !asserted;
          address_handshake = (s_axil_awvalid && s_axil_awready) || (s_axil_arvalid && s_axil_arready);
          data_handshake = s_axil_wvalid && s_axil_wready;
          response_handshake = write ? s_axil_bvalid && s_axil_bready : s_axil_rvalid && s_axil_rready;
          response_data = s_axil_rdata;

          // the sample counts only if s_axil_aclk rises at this core edge
          #(period_ns / 4.0);
          if (!clock_low || s_axil_aclk !== 1'b1) continue;
          if (address_handshake) begin
            address_taken = 1'b1;
            address_early = early;
            u_registers.drive_awvalid <= 1'b0;
            u_registers.drive_arvalid <= 1'b0;
          end
          if (data_handshake) begin
            data_taken = 1'b1;
            data_early = early;
            u_registers.drive_wvalid <= 1'b0;
          end
          if (response_handshake) begin
            if (!address_taken || !data_taken) error($sformatf("response from %03x before its request was taken", address));
            answered = 1'b1;
            answered_early = early;
            data = response_data;
          end
        end
      end
    join
    end_register_request();

    cut = (address_early || data_early) && !answered_early;
    if (!answered) begin
      error($sformatf("%s %03x, rst_n %0d register cycles after the request in core cycle %0d, got no response",
                      write ? "write to" : "read from", address, delay, phase));
    end else if (kind == 0 && data != ID_VALUE) begin
      error($sformatf("ID read over rst_n gives %08x", data));
    end else if (kind == 2 && data != 32'd0) begin
      error($sformatf("INPUT_COUNT read over rst_n gives %08x", data));
    end
    // a write taken in part before rst_n leaves IRQ_ENABLE at its reset value
    if (write) register_expect(REGISTER_IRQ_ENABLE, address_early || data_early ? 32'd0 : 32'd1, "IRQ_ENABLE after a write over rst_n");
  endtask

  task automatic traffic_chain(int first, int second, int length);
    send_new(first, length, 0);
    send_new(first, length, 0);
    u_ingress.push_hint(second, first);
    send_new(second, length, 0);
    send_new(second, length, 0);
    u_ingress.push_hint(first, second);
    send_new(first, length, 0);
  endtask

  // An ID read or an IRQ_ENABLE write whose master keeps the ready low for 24 edges of s_axil_aclk
  // after the request is taken, with rst_n asserted in the first or second core cycle of the
  // register clock after the response is offered. The port is sampled a core cycle ahead and the
  // sample counts only when s_axil_aclk rises at that core edge, since the clock stops in reset.
  task automatic register_response_over_core_reset(bit write, int phase);
    string name;
    logic [11:0] address;
    bit address_taken;
    bit data_taken;
    bit address_handshake;
    bit data_handshake;
    bit clock_low;
    bit valid;
    bit ready;
    bit offered;
    bit answered;
    bit gave_up;
    int edges;
    logic [33:0] response;
    logic [33:0] offered_response;
    if (write) name = $sformatf("IRQ_ENABLE write, rst_n in core cycle %0d", phase);
    else name = $sformatf("ID read, rst_n in core cycle %0d", phase);
    address = write ? REGISTER_IRQ_ENABLE : REGISTER_ID;
    address_taken = 1'b0;
    data_taken = !write;
    offered = 1'b0;
    answered = 1'b0;
    gave_up = 1'b0;
    edges = -1;
    offered_response = '0;

    start_register_request(write, address, 1'b1, 1'b0);

    fork
      begin
        wait (offered || gave_up);
        if (offered) begin
          @(posedge s_axil_aclk);
          #(period_ns * (0.3 + phase));
          rst_n = 1'b0;
          forget_all();
          release_core_reset(period_ns * 0.5);
        end
      end
      begin
        for (int cycle = 0; cycle < 400 && !answered; cycle++) begin
          @(posedge bench_clk);
          if (!rst_n && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
            error($sformatf("%s: AWREADY, WREADY, ARREADY %0d%0d%0d while rst_n is low", name, s_axil_awready,
                            s_axil_wready, s_axil_arready));
          end
          clock_low = s_axil_aclk === 1'b0;
          valid = write ? s_axil_bvalid : s_axil_rvalid;
          ready = write ? s_axil_bready : s_axil_rready;
          response = write ? {s_axil_bresp, 32'd0} : {s_axil_rresp, s_axil_rdata};
          address_handshake = write ? s_axil_awvalid && s_axil_awready : s_axil_arvalid && s_axil_arready;
          data_handshake = write && s_axil_wvalid && s_axil_wready;
          #(period_ns / 4.0);
          if (!clock_low || s_axil_aclk !== 1'b1) continue;

          // request
          if (edges >= 0) edges++;
          if (address_handshake) begin
            address_taken = 1'b1;
            u_registers.drive_awvalid <= 1'b0;
            u_registers.drive_arvalid <= 1'b0;
          end
          if (data_handshake) begin
            data_taken = 1'b1;
            u_registers.drive_wvalid <= 1'b0;
          end
          if (edges < 0 && address_taken && data_taken) edges = 0;

          // response
          if (offered && !valid) begin
            error($sformatf("%s: %s is 0 at edge %0d after the request, before the handshake", name,
                            write ? "BVALID" : "RVALID", edges));
          end else if (offered && response !== offered_response) begin
            error($sformatf("%s: response changed from %09x to %09x at edge %0d after the request", name,
                            offered_response, response, edges));
          end else if (!offered && valid) begin
            offered = 1'b1;
            offered_response = response;
          end
          if (valid && ready) begin
            answered = 1'b1;
            if (!address_taken || !data_taken) error($sformatf("%s: response before the request was taken", name));
            if (response[33:32] != 2'b00) error($sformatf("%s: response %0d", name, response[33:32]));
            if (!write && response[31:0] != ID_VALUE) error($sformatf("%s: RDATA %08x", name, response[31:0]));
          end

          // ready after 24 edges
          if (edges == 24) begin
            if (write) u_registers.drive_bready <= 1'b1;
            else u_registers.drive_rready <= 1'b1;
          end
        end
        gave_up = !offered;
      end
    join
    end_register_request();
    if (!answered) error($sformatf("%s: no response taken", name));
  endtask

  task automatic test_resets();
    int queued;
    logic [31:0] value;
    byte unsigned data [$];
    bit done;
    bit cut;
    int cut_transfers;

    // rst_n alone in mid-traffic, then a hint and a beat in the first cycle after it
    note("rst_n alone in mid-traffic, then a hint and a beat in the first cycle after it");
    for (int channel = 20; channel < 26; channel++) begin
      send_new(channel, 600, 0);
      send_new(channel, 600, 0);
    end
    queued = u_ingress.beats.size();
    while (u_ingress.beats.size() > queued / 2) @(posedge bench_clk);
    assert_core_reset(period_ns * 0.37);
    u_ingress.push_hint(31, 30);
    send_new(30, 100, 0);
    send_new(31, 100, 0);
    release_core_reset(period_ns * 0.37);
    register_expect(REGISTER_CONTROL, 32'd0, "CONTROL after rst_n");
    register_expect(REGISTER_CTX_BASE, 32'd0, "CTX_BASE after rst_n");
    register_expect(REGISTER_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after rst_n");
    register_expect(REGISTER_IRQ_STATUS, 32'd0, "IRQ_STATUS after rst_n");
    register_expect(REGISTER_ERROR_INFO, 32'd0, "ERROR_INFO after rst_n");
    wait_cycles(COUNTER_CLEAR_CYCLES + 8);
    register_expect(REGISTER_INPUT_COUNT + 12'(4 * 20), 32'd0, "INPUT_COUNT of channel 20 after rst_n");
    register_expect(REGISTER_OUTPUT_COUNT + 12'(4 * 21), 32'd0, "OUTPUT_COUNT of channel 21 after rst_n");
    start_engine();
    drain();
    check_counters(20, 31);

    // s_axil_aresetn alone during a write-back and during a load
    note("s_axil_aresetn alone during a write-back and during a load");
    traffic_chain(40, 41, 500);
    register_reset_during(1'b0);
    register_reset_during(1'b1);
    drain();
    check_counters(40, 41);

    // s_axil_aresetn in each cycle of a register transfer
    note("s_axil_aresetn in each cycle of a register transfer");
    for (int offset = 0; offset < 10; offset++) begin
      fork
        begin
          u_registers.write(REGISTER_CTX_BASE, 32'h0070_0000, 4'hF, done);
        end
        begin
          wait_cycles(offset);
          #(period_ns / 4.0);
          s_axil_aresetn = 1'b0;
          repeat (REGISTER_RESET_CYCLES) @(posedge s_axil_aclk);
          #(period_ns / 2.0);
          s_axil_aresetn = 1'b1;
        end
      join
      u_registers.read(REGISTER_CTX_BASE, value, done);
      if (!done || (value != context_base && value != 32'h0070_0000)) begin
        error($sformatf("CTX_BASE reads %08x after s_axil_aresetn at offset %0d of a write", value, offset));
      end
      register_write(REGISTER_CTX_BASE, context_base);
      fork
        begin
          u_registers.read(REGISTER_INPUT_COUNT + 12'(4 * 40), value, done);
          if (done && value != board.input_total[40][31:0]) error($sformatf("INPUT_COUNT cut by s_axil_aresetn reads %0d", value));
        end
        begin
          wait_cycles(offset);
          #(period_ns / 4.0);
          s_axil_aresetn = 1'b0;
          repeat (REGISTER_RESET_CYCLES) @(posedge s_axil_aclk);
          #(period_ns / 2.0);
          s_axil_aresetn = 1'b1;
        end
      join
      register_expect(REGISTER_INPUT_COUNT + 12'(4 * 40), board.input_total[40][31:0], "INPUT_COUNT after s_axil_aresetn");
    end

    // both resets together
    note("both resets together");
    send_new(42, 800, 0);
    send_new(43, 800, 0);
    wait_cycles(300);
    @(posedge bench_clk);
    #(period_ns / 2.0);
    s_axil_aresetn = 1'b0;
    wait_cycles(3);
    assert_core_reset(period_ns * 0.6);
    release_core_reset(period_ns * 0.6);
    start_engine();
    send_new(42, 300, 0);
    send_new(43, 300, 0);
    drain();
    check_counters(42, 43);

    // rst_n at each phase of the divided clock
    note("rst_n at each phase of the divided clock");
    for (int phase = 0; phase < 4; phase++) begin
      send_new(44 + phase, 400, 0);
      wait_cycles(100 + phase);
      @(posedge s_axil_aclk);
      #(period_ns * (0.1 + phase / 2.0));
      rst_n = 1'b0;
      forget_all();
      release_core_reset(period_ns * 0.3);
      start_engine();
      send_new(44 + phase, 200, 0);
      drain();
    end

    // rst_n alone in each cycle of a register transfer
    note("rst_n alone in each cycle of a register transfer, the master not reset");
    cut_transfers = 0;
    for (int transfer = 0; transfer < 32; transfer++) begin
      register_transfer_over_core_reset(transfer / 8, (transfer / 2) % 4, transfer % 2, cut);
      if (cut) cut_transfers++;
      start_engine();
    end
    note($sformatf("%0d of 32 register transfers cut by rst_n", cut_transfers));
    send_new(44, 200, 0);
    drain();
    check_counters(40, 47);

    // response held over rst_n
    note("a register response offered before rst_n alone, the master slow to take it");
    for (int round = 0; round < 4; round++) begin
      register_response_over_core_reset(round >= 2, round % 2);
      start_engine();
    end

    // counters read during the clearing sweep
    note("counters of the last rows read while the sweep after rst_n clears them");
    send_new(254, 300, 0);
    send_new(255, 300, 0);
    drain();
    check_counters(254, 255);
    core_reset(period_ns * 0.4);
    for (int channel = 255; channel >= 254; channel--) begin
      if (channel == 255 && core_release_edges >= COUNTER_CLEAR_CYCLES) begin
        error($sformatf("the first counter read starts %0d cycles after rst_n rose, after the sweep", core_release_edges));
      end
      register_expect(REGISTER_INPUT_COUNT + 12'(4 * channel), 32'd0, $sformatf("INPUT_COUNT of channel %0d read in the sweep", channel));
      register_expect(REGISTER_OUTPUT_COUNT + 12'(4 * channel), 32'd0, $sformatf("OUTPUT_COUNT of channel %0d read in the sweep", channel));
    end
    start_engine();
    send_new(255, 100, 0);
    drain();
    check_counters(254, 255);
  endtask

  // rst_n in each cycle of a context burst
  task automatic test_reset_bursts();
    int bursts;
    int sweep;
    sweep = 20;
    void'($value$plusargs("sweep=%d", sweep));
    u_memory.read_latency = 2;
    for (int load = 0; load < 2; load++) begin
      for (int offset = 0; offset < sweep; offset++) begin
        int first;
        first = 50 + 2 * (offset % 4);
        traffic_chain(first, first + 1, 200);
        bursts = load ? u_memory.read_bursts : u_memory.write_bursts;
        while ((load ? u_memory.read_bursts : u_memory.write_bursts) == bursts) @(posedge bench_clk);
        wait_cycles(offset);
        assert_core_reset(period_ns * 0.45);
        release_core_reset(period_ns * 0.45);
        start_engine();
      end
    end
    traffic_chain(60, 61, 300);
    drain();
    check_counters(50, 61);
  endtask

  // beats of a staged stream moved to the port in the order the test gives
  function void move_beats(int stream, int count);
    for (int index = 0; index < count && u_ingress.staged[stream].size() > 0; index++) begin
      u_ingress.beats.push_back(u_ingress.staged[stream].pop_front());
    end
  endfunction

  function automatic int single_lane(logic [7:0] lanes);
    int lane;
    lane = -1;
    for (int index = 0; index < 8; index++) begin
      if (lanes[index] && lane >= 0) return -1;
      if (lanes[index]) lane = index;
    end
    return lane;
  endfunction

  // A and B run on the two lanes of one partition. A2 is hinted after A, and
  // B2 after B once the shadow has taken A2. B ends first, and B2's first beat
  // waits at the port with A's remaining beats behind it, so the shadow must
  // give A2 up to B2 and load A2 again later.
  // eight channels, each bound after a run of its own
  task automatic bind_channels(int first);
    for (int channel = first; channel < first + 8; channel++) begin
      send_new(channel, 8, 0);
      drain();
    end
    wait_mover_quiet();
  endtask

  // one packet of length bytes on each channel, one beat of each in turn
  task automatic open_together(int channels [$], int length);
    byte unsigned data [$];
    int start_round [8];
    foreach (channels[position]) begin
      make_data(length, 0, data);
      void'(send_packet(channels[position], data, position));
      start_round[position] = 0;
    end
    for (int stream = channels.size(); stream < 8; stream++) start_round[stream] = 0;
    u_ingress.interleave(start_round);
  endtask

  // A channel's first packet waits at the egress when the channel comes back
  // on another lane; its second packet must not overtake it.
  task automatic egress_order_case();
    byte unsigned data [$];
    note("a channel's packet waits at the egress while it returns on another lane");
    u_egress.hold_low = 1'b1;
    make_data(100, 1, data);
    void'(send_packet(100, data));
    for (int channel = 101; channel < 119; channel++) send_new(channel, 1, 0);
    wait_taken(20000);
    wait_mover_quiet();
    if (u_memory.channel_write_bursts[100] < CONTEXT_WORDS / BURST_BEATS) error("channel 100 was not written back, so the case was not reached");
    make_data(100, 1, data);
    void'(send_packet(100, data));
    wait_taken(20000);
    wait_mover_quiet();
    wait_cycles(3000);
    u_egress.hold_low = 1'b0;
    drain();
  endtask

  // waits until the ingress has taken every beat, or limit cycles
  task automatic wait_taken(int limit);
    int waited;
    waited = 0;
    while (!u_ingress.idle() && waited < limit) begin
      @(posedge bench_clk);
      waited = waited + 1;
    end
  endtask

  // Every lane between packets has a hinted successor that sends nothing, and
  // unannounced runs open packets on the other lanes.
  task automatic reserved_lanes_case();
    int channels [$];
    note("hinted successors on every lane, then eight unannounced runs open packets");
    bind_channels(120);
    for (int lane = 0; lane < 8; lane++) u_ingress.push_hint(130 + lane, 120 + lane);
    drain();
    wait_mover_quiet();
    for (int channel = 140; channel < 148; channel++) channels.push_back(channel);
    open_together(channels, 40);
    drain();
    note("successors on two lanes, six bound channels and two unannounced runs open packets");
    bind_channels(140);
    u_ingress.push_hint(150, 147);
    u_ingress.push_hint(151, 146);
    drain();
    wait_mover_quiet();
    channels = '{140, 141, 142, 143, 144, 145, 152, 153};
    open_together(channels, 40);
    drain();
  endtask

  // Two runs ask for lanes back to back while bound channels open packets,
  // so a lane can be chosen in the cycle its channel's first beat goes in.
  // A channel of the pool is bound while it has had more runs than write-backs.
  task automatic lane_choice_race_case();
    int unbound [$];
    int bound [$];
    byte unsigned data [$];
    int start_round [8];
    int race_rounds;
    int race_first;
    race_rounds = 13;
    race_first = 0;
    void'($value$plusargs("race_first=%d", race_first));
    void'($value$plusargs("race_rounds=%d", race_rounds));
    note("runs ask for lanes as bound channels open packets");
    for (int channel = 160; channel < 170; channel++) begin
      send_new(channel, 8, 0);
      drain();
    end
    wait_mover_quiet();
    for (int round = race_first; round < race_first + race_rounds; round++) begin
      note($sformatf("race round %0d", round));
      unbound.delete();
      bound.delete();
      for (int channel = 160; channel < 170; channel++) begin
        if (u_memory.channel_write_bursts[channel] < u_memory.channel_read_bursts[channel] + CONTEXT_WORDS / BURST_BEATS) begin
          bound.push_back(channel);
        end else begin
          unbound.push_back(channel);
        end
      end
      if (unbound.size() != 2) begin
        error($sformatf("round %0d: %0d channels of the pool are unbound, expected 2", round, unbound.size()));
        return;
      end
      make_data(8, 0, data);
      void'(send_packet(unbound[0], data, 0));
      make_data(40, 0, data);
      void'(send_packet(unbound[1], data, 1));
      for (int index = 0; index < 6; index++) begin
        make_data(40, 0, data);
        void'(send_packet(bound[(index + round) % 8], data, 2 + index));
      end
      for (int stream = 0; stream < 8; stream++) start_round[stream] = (stream < 2) ? 0 : 1;
      u_memory.read_latency = (round % 2 == 0) ? 4 : 40;
      u_ingress.interleave(start_round);
      drain();
      if (board.owed() > 0) return;
      wait_mover_quiet();
    end
    u_memory.read_latency = 6;
  endtask

  // A hint names a channel whose first beat waits for its own write-back.
  task automatic hint_for_waiting_case();
    int channels [$];
    int start_round [8];
    byte unsigned data [$];
    note("a hint names a channel whose beat waits for its own write-back");
    channels = '{170, 171};
    open_together(channels, 40);
    drain();
    wait_mover_quiet();
    u_ingress.push_hint(172, 171);
    drain();
    wait_mover_quiet();
    u_memory.write_latency = 400;
    send_new(172, 8, 0);
    make_data(40, 0, data);
    void'(send_packet(170, data, 0));
    send_new(171, 8, 0, 1);
    u_ingress.push_hint(171, 170, 2);
    start_round = '{0, 0, 0, 0, 0, 0, 0, 0};
    u_ingress.interleave(start_round);
    drain();
    u_memory.write_latency = 4;
  endtask

  // CHANNEL_RESET after the last write response of a write-back whose
  // turnaround still loads, and of a successor that waits for the shadow
  task automatic channel_reset_case();
    int writes;
    int reads [int];
    int waiting;
    note("CHANNEL_RESET after the last write response, while the turnaround's load goes on");
    send_new(189, 100, 0);
    drain();
    u_ingress.push_hint(188, 189);
    send_new(188, 8, 0);
    send_new(180, 300, 0);
    drain();
    u_ingress.push_hint(181, 180);
    drain();
    wait_mover_quiet();
    u_memory.read_latency = 40;
    writes = u_memory.channel_write_bursts[180];
    reads[189] = u_memory.channel_reads_done[189];
    send_new(180, 200, 0);
    wait_taken(5000);
    wait_cycles(150);
    send_new(181, 8, 0);
    u_ingress.push_hint(189, 181);
    while (u_memory.channel_write_bursts[180] < writes + CONTEXT_WORDS / BURST_BEATS || u_memory.outstanding_writes[180] != 0) begin
      @(posedge bench_clk);
    end
    if (u_memory.channel_reads_done[189] == reads[189]) error("the load of channel 189 did not share the write-back's turnaround, so the case was not reached");
    send_new(189, 8, 0);
    wait_cycles(5);
    register_write(REGISTER_CHANNEL_RESET, 32'd180);
    if (u_memory.channel_reads_done[189] - reads[189] >= CONTEXT_WORDS / BURST_BEATS) begin
      error("the load of channel 189 had ended at the reset, so the case was not reached");
    end
    encoders[180].restart();
    drain();
    u_memory.read_latency = 6;
    wait_mover_quiet();
    send_new(180, 200, 0);
    drain();

    note("CHANNEL_RESET of a successor that waits for the shadow");
    bind_channels(120);
    bind_channels(192);
    reads.delete();
    for (int lane = 0; lane < 8; lane++) reads[120 + lane] = u_memory.channel_reads_done[120 + lane];
    for (int lane = 0; lane < 8; lane++) u_ingress.push_hint(120 + lane, 192 + lane);
    drain();
    wait_mover_quiet();
    waiting = -1;
    foreach (reads[channel]) begin
      if (waiting < 0 && u_memory.channel_reads_done[channel] == reads[channel] && u_memory.channel_write_bursts[channel] > 0) waiting = channel;
    end
    if (waiting < 0) begin
      error("no hinted successor with a saved context waits for its shadow, so the case was not reached");
      return;
    end
    note($sformatf("channel %0d waits for its shadow", waiting));
    register_write(REGISTER_CHANNEL_RESET, 32'(waiting));
    encoders[waiting].restart();
    send_new(waiting, 200, 0);
    drain();
  endtask

  // A bound channel's next first beat waits in the ingress for room in its
  // lane while the beat behind it, of a channel with no lane, asks for one.
  task automatic waiting_first_beat_case();
    byte unsigned data [$];
    int base;
    for (int round = 0; round < 2; round++) begin
      base = 200 + 24 * round;
      u_memory.read_latency = (round == 0) ? 6 : 40;
      note($sformatf("a run asks for a lane while that lane's next first beat waits, read latency %0d", u_memory.read_latency));
      bind_channels(base);
      u_ingress.push_hint(base + 10, base + 7);
      drain();
      wait_mover_quiet();

      // six open packets, lane 0's packet and the first beat of its next, then the new run
      for (int index = 0; index < 6; index++) begin
        make_data(32, 0, data);
        void'(send_packet(base + 1 + index, data, index));
      end
      make_data(64, 0, data);
      void'(send_packet(base, data, 6));
      make_data(32, 0, data);
      void'(send_packet(base, data, 6));
      make_data(32, 0, data);
      void'(send_packet(base + 20, data, 7));
      for (int stream = 0; stream < 6; stream++) move_beats(stream, 1);
      move_beats(6, 9);
      move_beats(7, 1);
      for (int beat = 0; beat < 3; beat++) begin
        for (int stream = 0; stream < 8; stream++) move_beats(stream, 1);
      end
      drain();
      if (board.owed() > 0) return;
      wait_mover_quiet();
      check_counters(base, base + 7);
      check_counters(base + 20, base + 20);
    end
    u_memory.read_latency = 6;
  endtask

  // waits until the context mover is idle, with successors left in the shadows
  task automatic wait_mover_quiet();
    logic [31:0] status;
    int tries;
    int quiet;
    tries = 0;
    quiet = 0;
    while (quiet < 2 && tries < 200) begin
      wait_cycles(64);
      register_read(REGISTER_STATUS, status);
      quiet = status[24] ? 0 : quiet + 1;
      tries = tries + 1;
    end
    if (tries >= 200) error($sformatf("context mover still busy, STATUS %08x", status));
  endtask

  // +scheduling_case=NAME runs one case alone
  task automatic scheduling_cases();
    string name;
    name = "all";
    void'($value$plusargs("scheduling_case=%s", name));
    u_egress.ready_percent = 100;
    u_memory.read_latency = 6;
    if (name == "all" || name == "egress_order") egress_order_case();
    if (name == "all" || name == "reserved_lanes") reserved_lanes_case();
    if (name == "all" || name == "lane_choice_race") lane_choice_race_case();
    if (name == "all" || name == "hint_for_waiting") hint_for_waiting_case();
    if (name == "all" || name == "channel_reset") channel_reset_case();
    if (name == "all" || name == "waiting_first_beat") waiting_first_beat_case();
  endtask

  task automatic test_handover();
    logic [31:0] status;
    logic [7:0] bound;
    byte unsigned data [$];
    int lane_a;
    int lane;
    int channel_a;
    int channel_a2;
    int channel_b;
    int channel_b2;
    int loads_before;
    int loads_at_wait;
    int a_beats_behind;
    channel_a2 = 70;
    channel_a = 71;
    channel_b2 = 72;
    channel_b = -1;
    u_egress.ready_percent = 100;
    u_memory.read_latency = 6;

    // A2 leaves a saved context when A takes its lane
    note("A2 runs, then A takes its lane and A2 is written back");
    send_new(channel_a2, 300, 0);
    drain();
    wait_mover_idle();
    register_read(REGISTER_STATUS, status);
    lane_a = single_lane(status[7:0]);
    if (lane_a < 0) begin
      error($sformatf("STATUS %08x after the first run shows no single bound lane", status));
      return;
    end
    u_ingress.push_hint(channel_a, channel_a2);
    send_new(channel_a, 300, 0);
    drain();
    wait_mover_idle();
    register_read(REGISTER_STATUS, status);
    if (status[7:0] != 8'(1 << lane_a)) error($sformatf("STATUS %08x after A took the lane of A2", status));
    if (u_memory.channel_write_bursts[channel_a2] != CONTEXT_WORDS / BURST_BEATS) begin
      error($sformatf("channel %0d left its lane with %0d write bursts", channel_a2, u_memory.channel_write_bursts[channel_a2]));
    end

    // unannounced runs until one takes the other lane of A's partition
    note("unannounced runs until one takes the other lane of A's partition");
    bound = status[7:0];
    for (int channel = 80; channel < 87 && channel_b < 0; channel++) begin
      send_new(channel, 100, 0);
      drain();
      wait_mover_idle();
      register_read(REGISTER_STATUS, status);
      lane = single_lane(status[7:0] & ~bound);
      bound = status[7:0];
      if (lane == (lane_a ^ 1)) channel_b = channel;
    end
    if (channel_b < 0) begin
      error($sformatf("no unannounced run took lane %0d, STATUS %08x", lane_a ^ 1, status));
      return;
    end
    note($sformatf("A is channel %0d on lane %0d, B channel %0d on lane %0d, A2 channel %0d, B2 channel %0d",
                   channel_a, lane_a, channel_b, lane_a ^ 1, channel_a2, channel_b2));

    // A's long packet, B's short one beside it, B2's first beat, then the rest of A and A2
    note("B2's first beat waits while the shadow holds A2, with A's beats behind it");
    make_data(1500, 0, data);
    void'(send_packet(channel_a, data, 0));
    make_data(300, 0, data);
    void'(send_packet(channel_b, data, 1));
    for (int count = 0; count < 2; count++) begin
      make_data(200, 0, data);
      void'(send_packet(channel_b2, data, 2));
      make_data(300, 0, data);
      void'(send_packet(channel_a2, data, 3));
    end
    loads_before = u_memory.channel_reads_done[channel_a2];
    u_ingress.push_hint(channel_a2, channel_a);
    move_beats(0, 60);
    u_ingress.push_hint(channel_b2, channel_b);
    while (u_ingress.staged[1].size() > 0) begin
      move_beats(0, 1);
      move_beats(1, 1);
    end
    move_beats(2, 1);
    a_beats_behind = u_ingress.staged[0].size();
    while (u_ingress.staged[0].size() > 0) begin
      move_beats(0, 1);
      move_beats(2, 1);
    end
    move_beats(2, u_ingress.staged[2].size());
    move_beats(3, u_ingress.staged[3].size());

    // the case holds when B2's first beat reaches the port
    while (!(u_ingress.presenting && !u_ingress.current.hint && u_ingress.current.channel == 8'(channel_b2))) begin
      @(posedge bench_clk);
    end
    loads_at_wait = u_memory.channel_reads_done[channel_a2] - loads_before;
    note($sformatf("B2's first beat at the port with %0d beats of A behind it; A2 has %0d of %0d read bursts done",
                   a_beats_behind, loads_at_wait, CONTEXT_WORDS / BURST_BEATS));
    if (loads_at_wait != CONTEXT_WORDS / BURST_BEATS) begin
      error("the shadow did not hold A2 when B2's first beat came, so the case was not reached");
    end
    drain();
    note($sformatf("A2 was read in %0d bursts in all", u_memory.channel_reads_done[channel_a2] - loads_before));
    if (u_memory.channel_reads_done[channel_a2] - loads_before != 2 * CONTEXT_WORDS / BURST_BEATS) begin
      error($sformatf("A2 was read in %0d bursts, expected two loads: the shadow's copy gives way to B2 and is loaded again",
                      u_memory.channel_reads_done[channel_a2] - loads_before));
    end
    check_counters(channel_a2, channel_b2);
    check_counters(80, 86);
    scheduling_cases();
  endtask

  // whether the output of second depends on bit bit_index of the old byte at
  // address, with second's own byte for that address as the other value
  function automatic bit old_bit_decides(int channel, const ref byte unsigned first [$], const ref byte unsigned second [$],
                                         input int address, input int bit_index);
    lzjh_encoder kept;
    lzjh_encoder changed;
    byte unsigned value;
    kept = new();
    kept.copy_state(encoders[channel]);
    kept.encode(first);
    changed = new();
    changed.copy_state(kept);
    value = changed.history[address];
    value[bit_index] = second[(address - kept.write_pointer + 1024) % 1024][bit_index];
    if (value == kept.history[address]) return 1'b0;
    changed.history[address] = value;
    kept.encode(second);
    changed.encode(second);
    if (kept.result.size() != changed.result.size()) return 1'b1;
    foreach (kept.result[position]) begin
      if (kept.result[position] != changed.result[position]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Every lane runs A, three packets of 1500 bytes, with A2 hinted inside A's
  // first packet and sent after A's last. A2 is the last run on its lane, so
  // its counts must appear without a later rebind.
  task automatic test_long_runs();
    byte unsigned data [$];
    int start_round [8];
    u_egress.ready_percent = 90;
    note("three packets of 1500 bytes a run on every lane, the successor hinted inside the first");
    for (int stream = 0; stream < 8; stream++) begin
      for (int count = 0; count < 3; count++) begin
        make_data(1500, stream % 4 == 3 ? 1 : 0, data);
        void'(send_packet(160 + stream, data, stream));
        if (count == 0) begin
          u_ingress.insert_hint(168 + stream, 160 + stream, stream, 12);
        end
      end
      make_data(1500, 0, data);
      void'(send_packet(168 + stream, data, stream));
      make_data(700, stream % 4 == 1 ? 1 : 0, data);
      void'(send_packet(168 + stream, data, stream));
      start_round[stream] = 3 * stream;
    end
    u_ingress.interleave(start_round);
    drain();
    note("byte counters of every channel, with no run after the last on each lane");
    check_counters(0, 255);

    // A packet that ends one byte into a history word leaves bytes 1 to 3 of
    // the word as they were appended 1024 bytes earlier, and an extension of
    // the next packet reads byte 3 there when a node of the same place 1024
    // bytes back leads to it. Each channel sends 1024 bytes of one value with a
    // random triple at every 64th byte from byte 1, then repeats them in
    // packets that each start at a triple whose third byte has one bit changed.
    // The bench's encoder confirms that the old bit decides the output. Three
    // channels in turn on every lane take each slot of its partition.
    note("history bytes after a packet's last byte keep their values until the next packet appends them");
    begin
      int cases;
      int tried;
      cases = 0;
      tried = 0;
      for (int round = 0; round < 3; round++) begin
        for (int stream = 0; stream < 8; stream++) begin
          int channel;
          byte unsigned period [$];
          byte unsigned first [$];
          channel = 176 + 8 * round + stream;
          if (round > 0) u_ingress.push_hint(channel, channel - 8, stream);
          for (int index = 0; index < 1024; index++) period.push_back(8'h61);
          for (int mark = 1; mark < 1024; mark += 64) begin
            for (int offset = 0; offset < 3; offset++) period[mark + offset] = 8'h80 | 8'(next_random());
          end
          void'(send_packet(channel, period, stream));
          first = period[0:0];
          for (int mark = 1; mark < 1024; mark += 64) begin
            byte unsigned second [$];
            int bit_index;
            bit_index = (mark / 64 + round + stream) % 8;
            for (int index = mark; index < mark + 64 && index < 1024; index++) second.push_back(period[index]);
            second[2][bit_index] = !second[2][bit_index];
            tried = tried + 1;
            if (old_bit_decides(channel, first, second, mark + 2, bit_index)) cases = cases + 1;
            void'(send_packet(channel, first, stream));
            first = second;
          end
          void'(send_packet(channel, first, stream));
        end
      end
      foreach (start_round[stream]) start_round[stream] = 0;
      u_ingress.interleave(start_round);
      drain();
      note($sformatf("the old bit decides the output in %0d of %0d cases", cases, tried));
      if (2 * cases < tried) error($sformatf("the old bit decides the output in only %0d of %0d cases", cases, tried));
    end
  endtask

  // Runs of three channels take turns on every lane, each announced inside
  // the run before it, so that write-backs and loads meet on the context
  // port. The returning runs then start unannounced.
  task automatic test_switching();
    byte unsigned data [$];
    int start_round [8];
    int channel;
    u_egress.ready_percent = 90;
    u_memory.read_latency = 6;
    u_memory.ready_percent = 85;
    note("three channels a lane take turns, each hinted inside the run before it");
    for (int stream = 0; stream < 8; stream++) begin
      for (int run = 0; run < 7; run++) begin
        channel = 200 + stream + 8 * (run % 3);
        make_data(150 + 40 * ((run + stream) % 4), 0, data);
        void'(send_packet(channel, data, stream));
        if (run < 6) u_ingress.push_hint(200 + stream + 8 * ((run + 1) % 3), channel, stream);
        make_data(120 + 30 * ((run + 2 * stream) % 5), 0, data);
        void'(send_packet(channel, data, stream));
      end
      start_round[stream] = 4 * stream;
    end
    u_ingress.interleave(start_round);
    drain();
    note("every channel returns unannounced");
    for (int round = 0; round < 2; round++) begin
      for (int channel = 200; channel < 224; channel++) begin
        make_data(100 + 20 * ((channel + round) % 7), 0, data);
        void'(send_packet(channel, data, (channel + round) % 8));
      end
      foreach (start_round[stream]) start_round[stream] = 0;
      u_ingress.interleave(start_round);
    end
    drain();
    check_counters(200, 223);
  endtask

  // each test runs in a process of its own
  bit go = 1'b0;
  bit finished = 1'b0;

  initial begin
    wait (go);
    if (test == "workload") begin
      test_workload();
      finished = 1'b1;
    end
  end

  initial begin
    wait (go);
    if (test == "incompressible") begin
      test_incompressible();
      finished = 1'b1;
    end
  end

  initial begin
    wait (go);
    if (test == "tagwrap") begin
      test_tagwrap();
      finished = 1'b1;
    end
  end

  initial begin
    wait (go);
    if (test == "directed") begin
      test_directed();
      finished = 1'b1;
    end
  end

  initial begin
    wait (go);
    if (test == "flow") begin
      test_flow();
      finished = 1'b1;
    end
  end

  initial begin
    wait (go);
    if (test == "errors") begin
      test_errors();
      finished = 1'b1;
    end
  end

  initial begin
    wait (go);
    if (test == "registers") begin
      test_registers();
      finished = 1'b1;
    end
  end

  initial begin
    wait (go);
    if (test == "resets") begin
      test_resets();
      finished = 1'b1;
    end
  end

  initial begin
    wait (go);
    if (test == "reset_bursts") begin
      test_reset_bursts();
      finished = 1'b1;
    end
  end

  initial begin
    wait (go);
    if (test == "handover") begin
      test_handover();
      finished = 1'b1;
    end
  end

  initial begin
    wait (go);
    if (test == "long_runs") begin
      test_long_runs();
      finished = 1'b1;
    end
  end

  initial begin
    wait (go);
    if (test == "switching") begin
      test_switching();
      finished = 1'b1;
    end
  end

  initial begin
    wait (go);
    if (test == "ingress_stall") begin
      u_ingress_stall.run();
      finished = 1'b1;
    end
  end

  initial begin
    wait (go);
    if (!(test inside {"workload", "incompressible", "tagwrap", "directed", "flow", "errors", "registers", "resets", "reset_bursts",
                  "handover", "long_runs", "switching", "ingress_stall"})) begin
      error($sformatf("unknown test %s", test));
      finished = 1'b1;
    end
  end

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("max_packet=%d", max_packet));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    board = new();
    u_ingress.board = board;
    u_egress.board = board;
    foreach (encoders[channel]) encoders[channel] = new();
    foreach (failed[channel]) failed[channel] = 1'b0;
    case (test)
      "workload": watchdog_cycles = 200000;
      "tagwrap": watchdog_cycles = 400000;
      "handover": watchdog_cycles = 250000;
      default: watchdog_cycles = 150000;
    endcase
    $display("test %s, core_clk %0.3f ns", test, period_ns);

    // power-up with both resets
    // A random start can hold the partitions' reset low from time zero, which gives their
    // reset registers no falling edge before the first clock, so assertions wait for that clock.
    $assertoff;
    #(period_ns / 4.0);
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    repeat (2) @(posedge bench_clk);
    checks_on = 1'b1;
    $asserton;
    repeat (RESET_CYCLES) @(posedge bench_clk);
    #(period_ns / 3.0);
    rst_n = 1'b1;
    aclk_checked = 1'b1;
    start_engine();
    $display("cycle %0d: engine enabled", cycle);

    go = 1'b1;
    wait (finished);
    // +ingress_stall adds the ingress stall test to the run of another test
    if ($test$plusargs("ingress_stall")) u_ingress_stall.run();
    // +egress_queues adds the egress queue test to the run of another test
    if ($test$plusargs("egress_queues")) u_egress_queues.run();

    drain();
    wait_cycles(50);
    board.report_owed(cycle);
    $display("FIGURE cycles %0d", cycle);
    -> report_figures;
    @(posedge bench_clk);
    if (quiet_failures > 1) $display("ERROR: a port was active in reset in %0d checks, the first is shown above", quiet_failures);
    $display("context port: %0d read and %0d write bursts, %0d errors injected", u_memory.read_bursts, u_memory.write_bursts, u_memory.injected);
    if (u_memory.one_port) $display("context port served one burst at a time");
    $display("checked %0d packets; errors: scoreboard %0d, context port %0d, register port %0d, bench encoder %0d",
             board.packets_checked, board.errors - model_errors, u_memory.errors, u_registers.errors, model_errors);
    if (board.errors + u_memory.errors + u_registers.errors == 0 && board.packets_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
