module lzjh_lane_tb;
  import lzjh_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic            in_valid = 1'b0;
  logic [15:0]     in_data = '0;
  logic [1:0]      in_keep = 2'b11;
  logic            in_last = 1'b0;
  logic            in_credit;
  logic            out_valid;
  logic [15:0]     out_data;
  logic [1:0]      out_keep;
  logic            out_last;
  logic            out_ready = 1'b0;
  logic            boundary;
  logic            resume = 1'b0;
  logic            start = 1'b0;
  encoder_state_t  start_state = '0;
  encoder_state_t  state;
  logic            history_enable;
  logic            history_write;
  logic [7:0]      history_address;
  logic [31:0]     history_wdata;
  logic [31:0]     history_mask;
  logic [31:0]     history_rdata;
  logic            trie_enable;
  logic            trie_write;
  logic [7:0]      trie_address;
  logic [63:0]     trie_wdata;
  logic [63:0]     trie_rdata;

  lzjh_lane u_lane (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_keep         (in_keep),
    .in_last         (in_last),
    .in_credit       (in_credit),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_keep        (out_keep),
    .out_last        (out_last),
    .out_ready       (out_ready),
    .boundary        (boundary),
    .resume          (resume),
    .start           (start),
    .start_state     (start_state),
    .state           (state),
    .history_enable  (history_enable),
    .history_write   (history_write),
    .history_address (history_address),
    .history_wdata   (history_wdata),
    .history_mask    (history_mask),
    .history_rdata   (history_rdata),
    .trie_enable     (trie_enable),
    .trie_write      (trie_write),
    .trie_address    (trie_address),
    .trie_wdata      (trie_wdata),
    .trie_rdata      (trie_rdata)
  );

  lzjh_lane_slot_model u_slot (
    .clk             (clk),
    .history_enable  (history_enable),
    .history_write   (history_write),
    .history_address (history_address),
    .history_wdata   (history_wdata),
    .history_mask    (history_mask),
    .history_rdata   (history_rdata),
    .trie_enable     (trie_enable),
    .trie_write      (trie_write),
    .trie_address    (trie_address),
    .trie_wdata      (trie_wdata),
    .trie_rdata      (trie_rdata)
  );

  // vectors
  logic [7:0]  input_bytes [$];
  logic [7:0]  expected_bytes [$];
  logic [31:0] context_history [$];
  logic [63:0] context_trie [$];
  int          input_start [$];
  int          input_length [$];
  int          expected_start [$];
  int          expected_length [$];
  logic [31:0] state_after [$];
  logic [31:0] bind_state [$];
  int          bind_context [$];
  int          check_context [$];
  int          packet_mode [$];
  int          measure_first [$];
  string       measure_name [$];
  int          report_last [$];

  localparam int MODE_RANDOM = 0;
  localparam int MODE_FAST = 1;

  int errors = 0;
  int cycle = 0;
  int packets = 0;
  int outputs_done = 0;
  int credits = INGRESS_CREDITS;
  int started = 0;
  int latency_send = 0;
  int latency_done = 0;
  int output_done_cycle [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("error at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic read_context(input int fd);
    logic [63:0] value;
    int          count;
    for (int i = 0; i < 256; i++) begin
      count = $fscanf(fd, "%h", value);
      context_history.push_back(value[31:0]);
    end
    for (int i = 0; i < 256; i++) begin
      count = $fscanf(fd, "%h", value);
      context_trie.push_back(value);
    end
  endtask

  task automatic read_vectors(input string path);
    int          fd;
    int          count;
    int          size;
    string       word;
    string       mode;
    logic [31:0] value;
    logic [7:0]  data;
    int          pending_bind;
    logic [31:0] pending_state;
    string       pending_measure;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    pending_bind = -1;
    pending_state = '0;
    pending_measure = "";
    forever begin
      count = $fscanf(fd, "%s", word);
      if (count != 1 || word == "finish") begin
        break;
      end
      if (word == "bind") begin
        count = $fscanf(fd, "%h", pending_state);
        pending_bind = context_history.size() / 256;
        read_context(fd);
      end else if (word == "resume") begin
        pending_bind = -1;
      end else if (word == "packet") begin
        count = $fscanf(fd, "%s %d", mode, size);
        packet_mode.push_back(mode == "fast" ? MODE_FAST : MODE_RANDOM);
        input_start.push_back(input_bytes.size());
        input_length.push_back(size);
        for (int i = 0; i < size; i++) begin
          count = $fscanf(fd, "%h", data);
          input_bytes.push_back(data);
        end
        bind_context.push_back(pending_bind);
        bind_state.push_back(pending_state);
        check_context.push_back(-1);
        measure_first.push_back(pending_measure != "" ? 1 : 0);
        measure_name.push_back(pending_measure);
        report_last.push_back(0);
        pending_measure = "";
      end else if (word == "expect") begin
        count = $fscanf(fd, "%d", size);
        expected_start.push_back(expected_bytes.size());
        expected_length.push_back(size);
        for (int i = 0; i < size; i++) begin
          count = $fscanf(fd, "%h", data);
          expected_bytes.push_back(data);
        end
      end else if (word == "state") begin
        count = $fscanf(fd, "%h", value);
        state_after.push_back(value);
      end else if (word == "check") begin
        check_context[check_context.size() - 1] = context_history.size() / 256;
        read_context(fd);
      end else if (word == "measure") begin
        count = $fscanf(fd, "%s", pending_measure);
      end else if (word == "report") begin
        count = $fscanf(fd, "%s", word);
        report_last[report_last.size() - 1] = 1;
      end else begin
        $fatal(1, "unknown command %s", word);
      end
    end
    $fclose(fd);
    packets = input_start.size();
  endtask

  task automatic load_context(input int index);
    for (int i = 0; i < 256; i++) begin
      u_slot.history[i] = context_history[256 * index + i];
      u_slot.trie[i] = context_trie[256 * index + i];
    end
  endtask

  task automatic compare_context(input int index);
    for (int i = 0; i < 256; i++) begin
      if (u_slot.history[i] !== context_history[256 * index + i]) begin
        fail($sformatf("history word %0d is %08x, expected %08x", i, u_slot.history[i], context_history[256 * index + i]));
      end
      if (u_slot.trie[i] !== context_trie[256 * index + i]) begin
        fail($sformatf("trie row %0d is %016x, expected %016x", i, u_slot.trie[i], context_trie[256 * index + i]));
      end
    end
  endtask

  function automatic bit random_mode(input int packet);
    return packet < packets && packet_mode[packet] == MODE_RANDOM;
  endfunction

  // stimulus changes and samples at the falling edge, away from the registers' edge
  initial begin : ingress
    int packet;
    int offset;
    wait (rst_n);
    packet = 0;
    offset = 0;
    forever begin
      @(negedge clk);
      if (in_credit) begin
        credits++;
      end
      in_valid = 1'b0;
      if (packet < packets && credits > 0 && !(random_mode(packet) && $urandom_range(0, 99) < 35)
          && !(measure_name[packet] == "latency" && started <= packet)) begin
        int remaining;
        remaining = input_length[packet] - offset;
        in_valid = 1'b1;
        in_data = {remaining > 1 ? input_bytes[input_start[packet] + offset + 1] : 8'h00,
                   input_bytes[input_start[packet] + offset]};
        in_keep = remaining > 1 ? 2'b11 : 2'b01;
        in_last = remaining <= 2;
        credits--;
        if (remaining <= 2) begin
          if (measure_name[packet] == "latency") begin
            latency_send = cycle;
          end
          packet++;
          offset = 0;
        end else begin
          offset += 2;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (credits > INGRESS_CREDITS) begin
      fail("more credits returned than transfers sent");
    end
  end

  // egress with backpressure
  initial begin : egress
    int packet;
    int received;
    wait (rst_n);
    packet = 0;
    received = 0;
    forever begin
      @(negedge clk);
      out_ready = !random_mode(packet) || $urandom_range(0, 99) < 70;
      if (out_valid && out_ready) begin
        if (packet >= packets) begin
          fail("output beyond the last packet");
        end else begin
          for (int b = 0; b < 2; b++) begin
            if (b == 0 || out_keep[1]) begin
              if (received >= expected_length[packet]) begin
                fail($sformatf("packet %0d: output longer than %0d bytes", packet, expected_length[packet]));
              end else if (out_data[8 * b +: 8] !== expected_bytes[expected_start[packet] + received]) begin
                fail($sformatf("packet %0d byte %0d: %02x, expected %02x", packet, received,
                               out_data[8 * b +: 8], expected_bytes[expected_start[packet] + received]));
              end
              received++;
            end
          end
          if (out_keep != 2'b11 && !out_last) begin
            fail("partial word before the end of a packet");
          end
          if (out_last) begin
            if (received != expected_length[packet]) begin
              fail($sformatf("packet %0d: %0d bytes, expected %0d", packet, received, expected_length[packet]));
            end
            output_done_cycle.push_back(cycle);
            if (measure_name[packet] == "latency") begin
              latency_done = cycle;
            end
            packet++;
            received = 0;
            outputs_done = packet;
          end
        end
      end
    end
  end

  // no sram request while at a packet boundary
  always @(negedge clk) begin
    if (rst_n && boundary && (history_enable || trie_enable)) begin
      fail("sram request at a packet boundary");
    end
  end

  // binding, state and context checks
  initial begin : control
    int measure_start;
    int measure_bytes;
    string name;
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.txt";
    end
    read_vectors(path);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    measure_start = 0;
    measure_bytes = 0;
    name = "";
    for (int p = 0; p < packets; p++) begin
      @(negedge clk);
      while (!boundary) begin
        @(negedge clk);
      end
      if (p > 0 && check_context[p - 1] >= 0) begin
        compare_context(check_context[p - 1]);
      end
      if (p > 0 && state != state_after[p - 1]) begin
        fail($sformatf("state after packet %0d is %08x, expected %08x", p - 1, state, state_after[p - 1]));
      end
      if (bind_context[p] >= 0) begin
        load_context(bind_context[p]);
        start_state = bind_state[p];
        start = 1'b1;
      end else begin
        resume = 1'b1;
      end
      if (measure_first[p] == 1) begin
        name = measure_name[p];
        measure_start = cycle;
        measure_bytes = 0;
      end
      measure_bytes += input_length[p];
      @(negedge clk);
      start = 1'b0;
      resume = 1'b0;
      started = p + 1;
      while (outputs_done <= p) begin
        @(negedge clk);
      end
      if (report_last[p] == 1) begin
        if (name == "latency") begin
          $display("%s: %0d cycles from the last ingress transfer to the last output word",
                   name, latency_done - latency_send);
        end else begin
          $display("%s: %0d bytes in %0d cycles, %0.2f cycles per byte", name, measure_bytes,
                   output_done_cycle[p] - measure_start,
                   real'(output_done_cycle[p] - measure_start) / real'(measure_bytes));
        end
      end
    end
    @(negedge clk);
    while (!boundary) begin
      @(negedge clk);
    end
    if (check_context[packets - 1] >= 0) begin
      compare_context(check_context[packets - 1]);
    end
    if (state != state_after[packets - 1]) begin
      fail($sformatf("state after the last packet is %08x, expected %08x", state, state_after[packets - 1]));
    end
    repeat (20) @(negedge clk);
    if (credits != INGRESS_CREDITS) begin
      fail($sformatf("%0d credits at the end, expected %0d", credits, INGRESS_CREDITS));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d packets, %0d input bytes, %0d output bytes", packets, input_bytes.size(), expected_bytes.size());
    $finish;
  end

  // no packet finished for a long time
  initial begin : watchdog
    int last_done;
    int last_cycle;
    last_done = 0;
    last_cycle = 0;
    forever begin
      @(posedge clk);
      if (outputs_done != last_done) begin
        last_done = outputs_done;
        last_cycle = cycle;
      end else if (cycle - last_cycle > 20000) begin
        $fatal(1, "timeout at cycle %0d, %0d of %0d packets out", cycle, outputs_done, packets);
      end
    end
  end

endmodule
