`timescale 1ns / 1ps

module registers_tb;

  localparam int CORE_PERIOD = 10;

  logic core_clk = 1'b0;
  logic axil_clk;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // reset synchronizers and divider hold as the top builds them
  logic [1:0] core_sync;
  logic       core_rst_n;
  logic       hold_n;
  logic [1:0] axil_sync;
  logic       axil_rst_n;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync <= 2'b00;
    end else begin
      core_sync <= {core_sync[0], 1'b1};
    end
  end

  assign core_rst_n = core_sync[1];

  always_ff @(posedge core_clk) begin
    hold_n <= core_rst_n;
  end

  clock_divider u_divider (
    .core_clk(core_clk),
    .hold_n(hold_n),
    .divided_clk(axil_clk)
  );

  always_ff @(posedge axil_clk or negedge s_axil_aresetn) begin
    if (!s_axil_aresetn) begin
      axil_sync <= 2'b00;
    end else begin
      axil_sync <= {axil_sync[0], 1'b1};
    end
  end

  assign axil_rst_n = axil_sync[1];

  // register port
  logic        awvalid;
  logic        awready;
  logic [11:0] awaddr;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [11:0] araddr;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;

  // core side
  logic        control_enable;
  logic [11:0] ctx_base;
  logic [31:0] status;
  logic        error_valid;
  logic [7:0]  error_channel;
  logic [1:0]  error_response;
  logic        error_write;
  logic        channel_reset_valid;
  logic [7:0]  channel_reset_channel;
  logic        count_read_valid;
  logic        count_read_select;
  logic [7:0]  count_read_channel;
  logic        count_read_ready;
  logic        count_read_done;
  logic [31:0] count_read_data;
  logic        counters_ready;
  logic        input_valid;
  logic [7:0]  input_channel;
  logic [31:0] input_bytes;
  logic        input_ready;
  logic        output_valid;
  logic [7:0]  output_channel;
  logic [31:0] output_bytes;
  logic        output_ready;

  cmp_registers u_registers (
    .axil_clk(axil_clk),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axil_rst_n(axil_rst_n),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_awaddr(awaddr),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(wready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(wstrb),
    .s_axil_bvalid(bvalid),
    .s_axil_bready(bready),
    .s_axil_bresp(bresp),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_araddr(araddr),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(rready),
    .s_axil_rdata(rdata),
    .s_axil_rresp(rresp),
    .s_axil_irq(irq),
    .control_enable(control_enable),
    .ctx_base(ctx_base),
    .status(status),
    .error_valid(error_valid),
    .error_channel(error_channel),
    .error_response(error_response),
    .error_write(error_write),
    .channel_reset_valid(channel_reset_valid),
    .channel_reset_channel(channel_reset_channel),
    .count_read_valid(count_read_valid),
    .count_read_select(count_read_select),
    .count_read_channel(count_read_channel),
    .count_read_ready(count_read_ready),
    .count_read_done(count_read_done),
    .count_read_data(count_read_data)
  );

  cmp_byte_counters u_counters (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ready(counters_ready),
    .input_valid(input_valid),
    .input_channel(input_channel),
    .input_bytes(input_bytes),
    .input_ready(input_ready),
    .output_valid(output_valid),
    .output_channel(output_channel),
    .output_bytes(output_bytes),
    .output_ready(output_ready),
    .read_valid(count_read_valid),
    .read_select(count_read_select),
    .read_channel(count_read_channel),
    .read_ready(count_read_ready),
    .read_done(count_read_done),
    .read_data(count_read_data)
  );

  // random numbers
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic check(string name, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) begin
      fail($sformatf("%s is %h, expected %h", name, value, expected));
    end
  endtask

  // master with random delays; delay_limit 0 gives back-to-back transfers.
  // Valid and ready are raised on the falling edge of axil_clk and dropped
  // just after the rising edge that takes them.
  int delay_limit = 3;

  function automatic int delay();
    return delay_limit > 0 ? random_below(delay_limit + 1) : 0;
  endfunction

  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int   address_delay;
    int   data_delay;
    int   response_delay;
    logic address_done;
    logic data_done;
    logic response_done;
    address_delay = delay();
    data_delay = delay();
    response_delay = delay();
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    while (!response_done) begin
      @(negedge axil_clk);
      awvalid = !address_done && address_delay == 0;
      awaddr = awvalid ? address : 12'(random_next());
      wvalid = !data_done && data_delay == 0;
      wdata = wvalid ? data : random_next();
      wstrb = wvalid ? strobe : 4'(random_next());
      bready = response_delay == 0 || random_below(4) == 0;
      address_delay = address_delay > 0 ? address_delay - 1 : 0;
      data_delay = data_delay > 0 ? data_delay - 1 : 0;
      response_delay = response_delay > 0 ? response_delay - 1 : 0;
      @(posedge axil_clk);
      if (awvalid && awready) begin
        address_done = 1'b1;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
      end
      if (bvalid && bready) begin
        response_done = 1'b1;
        if (!address_done || !data_done) begin
          fail("write response before address and data");
        end
        if (bresp != 2'b00) begin
          fail($sformatf("write response %b", bresp));
        end
      end
    end
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    int   address_delay;
    int   response_delay;
    logic address_done;
    logic response_done;
    address_delay = delay();
    response_delay = delay();
    address_done = 1'b0;
    response_done = 1'b0;
    while (!response_done) begin
      @(negedge axil_clk);
      arvalid = !address_done && address_delay == 0;
      araddr = arvalid ? address : 12'(random_next());
      rready = response_delay == 0 || random_below(4) == 0;
      address_delay = address_delay > 0 ? address_delay - 1 : 0;
      response_delay = response_delay > 0 ? response_delay - 1 : 0;
      @(posedge axil_clk);
      if (arvalid && arready) begin
        address_done = 1'b1;
      end
      if (rvalid && rready) begin
        response_done = 1'b1;
        data = rdata;
        if (!address_done) begin
          fail("read data before address");
        end
        if (rresp != 2'b00) begin
          fail($sformatf("read response %b", rresp));
        end
      end
    end
    #1;
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  // a second master thread for writes alongside reads
  int          writer_rounds = 0;

  initial begin
    forever begin
      wait (writer_rounds > 0);
      writer_step();
      writer_rounds--;
    end
  end

  task automatic expect_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    axil_read(address, value);
    check($sformatf("register %h", address), value, expected);
  endtask

  // handshake rules and reset blocking
  logic        last_bvalid;
  logic        last_bready;
  logic        last_rvalid;
  logic        last_rready;
  logic [31:0] last_rdata;
  int          handshakes_in_reset = 0;

  always @(posedge axil_clk) begin
    if (last_bvalid && !last_bready && !bvalid && axil_rst_n) begin
      fail("bvalid dropped before bready");
    end
    if (last_rvalid && !last_rready && axil_rst_n && (!rvalid || rdata != last_rdata)) begin
      fail("read data changed before rready");
    end
    last_bvalid <= bvalid;
    last_bready <= bready;
    last_rvalid <= rvalid;
    last_rready <= rready;
    last_rdata <= rdata;
  end

  // a response stays offered through rst_n, and only the port reset withdraws it
  always @(posedge core_clk) begin
    if ((!axil_rst_n || !core_rst_n) && (awready || wready || arready)) begin
      handshakes_in_reset++;
      fail("port ready while a reset is asserted");
    end
    if (!axil_rst_n && (bvalid || rvalid)) begin
      handshakes_in_reset++;
      fail("response valid while the port reset is asserted");
    end
  end

  // divided clock: every high phase is exactly one core period
  realtime rise_time;
  realtime fall_time;
  int      clock_phases = 0;

  always @(posedge axil_clk) begin
    rise_time = $realtime;
    if (clock_phases > 0 && rise_time - fall_time < CORE_PERIOD) begin
      fail("divided clock low phase shorter than a core period");
    end
  end

  always @(negedge axil_clk) begin
    fall_time = $realtime;
    clock_phases++;
    if (fall_time - rise_time != CORE_PERIOD) begin
      fail($sformatf("divided clock high for %0t", fall_time - rise_time));
    end
  end

  // the divided clock stops low while the divider is held
  logic [2:0] hold_history;

  always @(posedge core_clk) begin
    hold_history <= {hold_history[1:0], hold_n};
    if (hold_history == 3'b000 && axil_clk) begin
      fail("divided clock running while the divider is held");
    end
  end

  // channel reset pulses
  int          channel_reset_pulses = 0;
  logic [7:0]  channel_reset_seen [$];

  always @(posedge core_clk) begin
    if (core_rst_n && channel_reset_valid) begin
      channel_reset_pulses++;
      channel_reset_seen.push_back(channel_reset_channel);
    end
  end

  // core-side stimulus changes on the falling edge
  logic       error_request = 1'b0;
  logic [7:0] request_channel;
  logic [1:0] request_response;
  logic       request_write;
  logic       error_at_clear = 1'b0;
  logic [7:0] error_at_clear_channel;

  // the second source is an error in the core cycle of the clear pulse
  always @(negedge core_clk) begin
    error_valid = 1'b0;
    if (error_request) begin
      error_valid = 1'b1;
      error_channel = request_channel;
      error_response = request_response;
      error_write = request_write;
      error_request = 1'b0;
    end else if (error_at_clear && u_registers.irq_clear) begin
      error_valid = 1'b1;
      error_channel = error_at_clear_channel;
      error_response = 2'd3;
      error_write = 1'b0;
      error_at_clear = 1'b0;
    end
  end

  task automatic core_error(logic [7:0] channel, logic [1:0] response, logic write);
    request_channel = channel;
    request_response = response;
    request_write = write;
    error_request = 1'b1;
    wait (!error_request);
    @(negedge core_clk);
  endtask

  // counter updates and the values each counter held
  logic [31:0] input_total [256];
  logic [31:0] output_total [256];
  logic [31:0] input_history [$];
  logic [31:0] output_history [$];
  logic [7:0]  watched_channel;
  int          update_rate = 0;
  logic        input_ready_seen;
  logic        output_ready_seen;
  int          input_accepted = 0;

  always @(negedge core_clk) begin
    if (input_valid && input_ready_seen) begin
      input_valid = 1'b0;
    end
    if (output_valid && output_ready_seen) begin
      output_valid = 1'b0;
    end
    if (!input_valid && update_rate > 0 && random_below(100) < update_rate) begin
      input_valid = 1'b1;
      input_channel = random_below(3) == 0 ? watched_channel + 8'd1 : watched_channel;
      input_bytes = 32'(1 + random_below(2000));
    end
    if (!output_valid && update_rate > 0 && random_below(100) < update_rate) begin
      output_valid = 1'b1;
      output_channel = random_below(3) == 0 ? watched_channel - 8'd1 : watched_channel;
      output_bytes = 32'(1 + random_below(2000));
    end
  end

  always @(posedge core_clk) begin
    input_ready_seen = 1'b0;
    output_ready_seen = 1'b0;
    if (core_rst_n && input_valid && input_ready) begin
      input_ready_seen = 1'b1;
      input_accepted++;
      input_total[input_channel] = input_total[input_channel] + input_bytes;
      if (input_channel == watched_channel) begin
        input_history.push_back(input_total[input_channel]);
      end
    end
    if (core_rst_n && output_valid && output_ready) begin
      output_ready_seen = 1'b1;
      output_total[output_channel] = output_total[output_channel] + output_bytes;
      if (output_channel == watched_channel) begin
        output_history.push_back(output_total[output_channel]);
      end
    end
  end

  function automatic bit held(logic [31:0] history [$], logic [31:0] value);
    if (value == 32'd0) begin
      return 1'b1;
    end
    foreach (history[index]) begin
      if (history[index] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // reference values of the read-write registers
  logic        model_enable;
  logic [11:0] model_base;
  logic        model_irq_enable;

  task automatic wait_ready();
    while (!counters_ready || !axil_rst_n) begin
      @(posedge core_clk);
    end
    repeat (4) @(posedge axil_clk);
  endtask

  task automatic core_reset(int offset);
    repeat (offset) #1;
    rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    repeat (offset) #1;
    rst_n = 1'b1;
    for (int channel = 0; channel < 256; channel++) begin
      input_total[channel] = 32'd0;
      output_total[channel] = 32'd0;
    end
    model_enable = 1'b0;
    model_base = 12'd0;
    model_irq_enable = 1'b0;
  endtask

  // port reset pulse, asserted and released asynchronously between edges
  task automatic axil_reset(int cycles);
    @(posedge axil_clk);
    #3;
    s_axil_aresetn = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    repeat (cycles) @(posedge axil_clk);
    #3;
    s_axil_aresetn = 1'b1;
  endtask

  // offer an address or data until taken, without waiting for the response
  task automatic offer_write_address(logic [11:0] address);
    @(negedge axil_clk);
    awvalid = 1'b1;
    awaddr = address;
    do @(posedge axil_clk); while (!awready);
    #1;
    awvalid = 1'b0;
  endtask

  task automatic offer_write_data(logic [31:0] data, logic [3:0] strobe);
    @(negedge axil_clk);
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    do @(posedge axil_clk); while (!wready);
    #1;
    wvalid = 1'b0;
  endtask

  task automatic offer_read_address(logic [11:0] address);
    @(negedge axil_clk);
    arvalid = 1'b1;
    araddr = address;
    do @(posedge axil_clk); while (!arready);
    #1;
    arvalid = 1'b0;
  endtask

  // every register after reset
  task automatic test_reset_values();
    logic [11:0] zero_addresses [$] = '{12'h004, 12'h008, 12'h00c, 12'h010, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h024,
                                        12'h100, 12'h7fc, 12'h800, 12'h804, 12'hbfc, 12'hc00, 12'hc04, 12'hffc};
    status = 32'd0;
    expect_read(12'h000, 32'h4c43_0100);
    foreach (zero_addresses[index]) begin
      expect_read(zero_addresses[index], 32'd0);
    end
    for (int channel = 0; channel < 256; channel += 17) begin
      expect_read(12'h800 + 12'(4 * channel), 32'd0);
      expect_read(12'hc00 + 12'(4 * channel), 32'd0);
    end
    check("irq", 32'(irq), 32'd0);
    check("control_enable", 32'(control_enable), 32'd0);
    check("ctx_base", 32'(ctx_base), 32'd0);
    status = 32'h0103_a5c3;
    expect_read(12'h00c, 32'h0103_a5c3);
    $display("reset values checked");
  endtask

  // read-write registers with strobes, writes to read-only and unmapped addresses
  task automatic test_configuration(int rounds);
    for (int round = 0; round < rounds; round++) begin
      logic [31:0] data;
      logic [3:0]  strobe;
      int          choice;
      data = random_next();
      strobe = 4'(random_next());
      choice = random_below(6);
      case (choice)
        0: begin
          axil_write(12'h004, data, strobe);
          if (strobe[0]) model_enable = data[0];
        end
        1: begin
          axil_write(12'h008, data, strobe);
          if (strobe[2]) model_base[3:0] = data[23:20];
          if (strobe[3]) model_base[11:4] = data[31:24];
        end
        2: begin
          axil_write(12'h014, data, strobe);
          if (strobe[0]) model_irq_enable = data[0];
        end
        3: axil_write(12'h000, data, strobe);
        4: axil_write(12'h00c, data, strobe);
        default: axil_write({1'b0, 11'(random_below(2048)) & 11'h7fc} | 12'h020, data, strobe);
      endcase
      expect_read(12'h004, {31'd0, model_enable});
      expect_read(12'h008, {model_base, 20'd0});
      expect_read(12'h014, {31'd0, model_irq_enable});
      expect_read(12'h000, 32'h4c43_0100);
      check("control_enable", 32'(control_enable), 32'(model_enable));
      check("ctx_base", 32'(ctx_base), 32'(model_base));
    end
    $display("configuration writes checked");
  endtask

  // W1C, first error kept, irq follows enable
  task automatic test_interrupt();
    logic [31:0] value;
    axil_write(12'h014, 32'd0, 4'hf);
    model_irq_enable = 1'b0;
    core_error(8'd5, 2'd2, 1'b1);
    repeat (4) @(posedge axil_clk);
    expect_read(12'h010, 32'd1);
    expect_read(12'h018, 32'h8000_0000 | (32'd1 << 10) | (32'd2 << 8) | 32'd5);
    check("irq disabled", 32'(irq), 32'd0);
    core_error(8'd7, 2'd3, 1'b0);
    repeat (4) @(posedge axil_clk);
    expect_read(12'h018, 32'h8000_0000 | (32'd1 << 10) | (32'd2 << 8) | 32'd5);
    axil_write(12'h014, 32'd1, 4'h1);
    model_irq_enable = 1'b1;
    repeat (2) @(posedge axil_clk);
    check("irq enabled", 32'(irq), 32'd1);
    axil_write(12'h010, 32'hffff_fffe, 4'hf);
    axil_write(12'h010, 32'd1, 4'he);
    repeat (2) @(posedge axil_clk);
    expect_read(12'h010, 32'd1);
    check("irq kept", 32'(irq), 32'd1);
    axil_write(12'h010, 32'd1, 4'h1);
    repeat (2) @(posedge axil_clk);
    expect_read(12'h010, 32'd0);
    expect_read(12'h018, 32'd0);
    check("irq cleared", 32'(irq), 32'd0);

    // errors on either phase of the divided clock
    for (int round = 0; round < 16; round++) begin
      logic [7:0] channel;
      channel = 8'(random_next());
      repeat (random_below(4)) @(posedge core_clk);
      core_error(channel, 2'(random_next()), 1'(random_next()));
      repeat (3) @(posedge axil_clk);
      check("irq after error", 32'(irq), 32'd1);
      axil_read(12'h018, value);
      check("error channel", {24'd0, value[7:0]}, {24'd0, channel});
      check("error valid", 32'(value[31]), 32'd1);
      axil_write(12'h010, 32'd1, 4'h1);
      repeat (2) @(posedge axil_clk);
      check("irq after clear", 32'(irq), 32'd0);
    end

    // an error in the cycle of the clear counts as after it
    core_error(8'd9, 2'd2, 1'b0);
    error_at_clear_channel = 8'd200;
    error_at_clear = 1'b1;
    axil_write(12'h010, 32'd1, 4'h1);
    repeat (4) @(posedge axil_clk);
    check("error at clear armed", 32'(error_at_clear), 32'd0);
    expect_read(12'h010, 32'd1);
    expect_read(12'h018, 32'h8000_0000 | (32'd3 << 8) | 32'd200);
    check("irq after error at clear", 32'(irq), 32'd1);
    axil_write(12'h010, 32'd1, 4'h1);
    expect_read(12'h010, 32'd0);
    $display("interrupt checked");
  endtask

  // one core pulse per CHANNEL_RESET write
  task automatic test_channel_reset(int rounds);
    logic [7:0] written [$];
    int         start;
    start = channel_reset_pulses;
    channel_reset_seen.delete();
    for (int round = 0; round < rounds; round++) begin
      logic [7:0] channel;
      channel = 8'(random_next());
      delay_limit = round % 2 == 0 ? 0 : 3;
      axil_write(12'h01c, {24'(random_next()), channel}, 4'h1 | 4'(random_next()));
      written.push_back(channel);
      if (random_below(4) == 0) begin
        axil_write(12'h01c, 32'(random_next()), 4'he);
      end
    end
    delay_limit = 3;
    repeat (8) @(posedge core_clk);
    check("channel reset pulses", 32'(channel_reset_pulses - start), 32'(rounds));
    foreach (written[index]) begin
      if (index < channel_reset_seen.size()) begin
        check("channel reset channel", 32'(channel_reset_seen[index]), 32'(written[index]));
      end
    end
    $display("channel reset pulses checked");
  endtask

  // counter window reads while the counters are updated
  task automatic test_counter_window(int reads);
    logic [31:0] value;
    logic [31:0] last_input;
    logic [31:0] last_output;
    watched_channel = 8'(1 + random_below(250));
    input_history.delete();
    output_history.delete();
    input_history.push_back(input_total[watched_channel]);
    output_history.push_back(output_total[watched_channel]);
    last_input = input_total[watched_channel];
    last_output = output_total[watched_channel];
    update_rate = 60;
    for (int round = 0; round < reads; round++) begin
      delay_limit = round % 3;
      axil_read(12'h800 + 12'(4 * watched_channel), value);
      if (!held(input_history, value) || value < last_input) begin
        fail($sformatf("input count %0d was never held", value));
      end
      last_input = value;
      axil_read(12'hc00 + 12'(4 * watched_channel), value);
      if (!held(output_history, value) || value < last_output) begin
        fail($sformatf("output count %0d was never held", value));
      end
      last_output = value;
    end
    update_rate = 0;
    delay_limit = 3;
    repeat (20) @(posedge core_clk);
    for (int offset = -1; offset <= 1; offset++) begin
      logic [7:0] channel;
      channel = watched_channel + 8'(offset);
      expect_read(12'h800 + 12'(4 * channel), input_total[channel]);
      expect_read(12'hc00 + 12'(4 * channel), output_total[channel]);
    end
    $display("counter window checked, %0d input and %0d output updates of channel %0d", input_history.size(), output_history.size(), watched_channel);
  endtask

  // random handshakes: a writer and a reader at once on separate channels
  logic writer_busy = 1'b0;

  task automatic writer_step();
    logic [31:0] data;
    logic [3:0]  strobe;
    writer_busy = 1'b1;
    data = random_next();
    strobe = 4'(random_next());
    if (random_below(2) == 0) begin
      axil_write(12'h008, data, strobe);
      if (strobe[2]) model_base[3:0] = data[23:20];
      if (strobe[3]) model_base[11:4] = data[31:24];
    end else begin
      axil_write(12'h400 + 12'(4 * random_below(256)), data, strobe);
    end
    writer_busy = 1'b0;
  endtask

  task automatic test_random_traffic(int rounds);
    writer_rounds = rounds;
    for (int round = 0; round < rounds; round++) begin
      logic [7:0] channel;
      channel = 8'(random_next());
      case (random_below(4))
        0: expect_read(12'h000, 32'h4c43_0100);
        1: expect_read(12'h004, {31'd0, model_enable});
        2: expect_read(12'h800 + 12'(4 * channel), input_total[channel]);
        default: expect_read(12'hc00 + 12'(4 * channel), output_total[channel]);
      endcase
    end
    wait (writer_rounds == 0 && !writer_busy);
    expect_read(12'h008, {model_base, 20'd0});
    $display("random handshakes checked");
  endtask

  // register port reset alone, in each stage of a transfer
  task automatic test_port_reset();
    logic [31:0] value;
    int          pulses;
    int          start;
    logic [7:0]  channel_a;
    logic [7:0]  channel_b;

    axil_write(12'h004, 32'd1, 4'h1);
    model_enable = 1'b1;
    axil_write(12'h008, 32'h5a50_0000, 4'hf);
    model_base = 12'h5a5;
    axil_write(12'h014, 32'd1, 4'h1);
    model_irq_enable = 1'b1;
    core_error(8'd33, 2'd2, 1'b1);
    repeat (4) @(posedge axil_clk);

    // address accepted, data not yet sent
    @(posedge axil_clk);
    #1;
    offer_write_address(12'h008);
    axil_reset(4);
    repeat (2) @(posedge axil_clk);
    #1;
    axil_write(12'h004, 32'd1, 4'h1);
    expect_read(12'h008, {model_base, 20'd0});

    // write done, response not yet taken
    start = channel_reset_pulses;
    @(posedge axil_clk);
    #1;
    offer_write_data(32'd77, 4'h1);
    offer_write_address(12'h01c);
    while (!bvalid) @(posedge axil_clk);
    axil_reset(4);
    @(posedge axil_clk);
    check("bvalid after port reset", 32'(bvalid), 32'd0);
    repeat (4) @(posedge core_clk);
    pulses = channel_reset_pulses - start;
    check("channel reset pulses across port reset", 32'(pulses), 32'd1);

    // counter read cut short, then a read of another channel
    channel_a = 8'd10;
    channel_b = 8'd11;
    start = input_accepted;
    @(negedge core_clk);
    input_valid = 1'b1;
    input_channel = channel_a;
    input_bytes = 32'd1234;
    wait (input_accepted != start);
    @(posedge axil_clk);
    #1;
    offer_read_address(12'h800 + 12'(4 * channel_a));
    axil_reset(4);
    @(posedge axil_clk);
    check("rvalid after port reset", 32'(rvalid), 32'd0);
    #1;
    expect_read(12'h800 + 12'(4 * channel_b), input_total[channel_b]);
    expect_read(12'h800 + 12'(4 * channel_a), input_total[channel_a]);

    // read data waiting for rready
    @(posedge axil_clk);
    #1;
    offer_read_address(12'h000);
    while (!rvalid) @(posedge axil_clk);
    axil_reset(4);

    // an access in the first cycle the port accepts
    @(posedge axil_clk);
    while (!axil_rst_n) @(posedge axil_clk);
    #1;
    delay_limit = 0;
    expect_read(12'h004, 32'd1);
    delay_limit = 3;

    // the engine side is undisturbed
    expect_read(12'h004, {31'd0, model_enable});
    expect_read(12'h008, {model_base, 20'd0});
    expect_read(12'h014, {31'd0, model_irq_enable});
    expect_read(12'h010, 32'd1);
    axil_read(12'h018, value);
    check("error channel after port reset", {24'd0, value[7:0]}, 32'd33);
    check("irq after port reset", 32'(irq), 32'd1);
    check("control_enable after port reset", 32'(control_enable), 32'd1);
    check("ctx_base after port reset", 32'(ctx_base), 32'h5a5);
    axil_write(12'h010, 32'd1, 4'h1);
    $display("register port reset checked");
  endtask

  // core reset from either phase of the divided clock
  task automatic test_core_reset();
    for (int round = 0; round < 4; round++) begin
      axil_write(12'h004, 32'd1, 4'h1);
      axil_write(12'h008, 32'hfff0_0000, 4'hf);
      axil_write(12'h014, 32'd1, 4'h1);
      core_error(8'd1, 2'd2, 1'b0);
      repeat (round) @(posedge core_clk);
      core_reset(1 + random_below(CORE_PERIOD - 1));
      wait_ready();
      check("control_enable after reset", 32'(control_enable), 32'd0);
      check("ctx_base after reset", 32'(ctx_base), 32'd0);
      check("irq after reset", 32'(irq), 32'd0);
      expect_read(12'h004, 32'd0);
      expect_read(12'h008, 32'd0);
      expect_read(12'h010, 32'd0);
      expect_read(12'h014, 32'd0);
      expect_read(12'h018, 32'd0);
      expect_read(12'h800 + 12'(4 * watched_channel), 32'd0);
      expect_read(12'hc00 + 12'(4 * watched_channel), 32'd0);
    end
    $display("core reset checked");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545_f491 ^ 32'(seed);
    void'(random_next());
    awvalid = 1'b0;
    awaddr = 12'd0;
    wvalid = 1'b0;
    wdata = 32'd0;
    wstrb = 4'd0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = 12'd0;
    rready = 1'b0;
    status = 32'd0;
    error_valid = 1'b0;
    error_channel = 8'd0;
    error_response = 2'd0;
    error_write = 1'b0;
    input_valid = 1'b0;
    input_channel = 8'd0;
    input_bytes = 32'd0;
    output_valid = 1'b0;
    output_channel = 8'd0;
    output_bytes = 32'd0;
    watched_channel = 8'd0;
    for (int channel = 0; channel < 256; channel++) begin
      input_total[channel] = 32'd0;
      output_total[channel] = 32'd0;
    end
    model_enable = 1'b0;
    model_base = 12'd0;
    model_irq_enable = 1'b0;

    // requests offered while both resets are asserted are not taken
    repeat (4) @(posedge core_clk);
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    repeat (16) @(posedge core_clk);
    #3;
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    wait_ready();

    test_reset_values();
    test_configuration(60);
    test_interrupt();
    test_channel_reset(40);
    test_counter_window(60);
    test_random_traffic(200);
    test_port_reset();
    test_counter_window(20);
    test_core_reset();

    $display("divided clock phases checked: %0d", clock_phases);
    if (errors == 0) begin
      $display("PASS registers seed %0d", seed);
    end else begin
      $display("FAIL registers seed %0d: %0d errors", seed, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
