module axi_memory (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        wvalid,
  output logic        wready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  output logic        rvalid,
  input  logic        rready,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast
);

  // outputs change 1 ns after the core_clk edge
  logic drive_awready;
  logic drive_wready;
  logic drive_bvalid;
  logic [1:0] drive_bresp;
  logic drive_arready;
  logic drive_rvalid;
  logic [63:0] drive_rdata;
  logic [1:0] drive_rresp;
  logic drive_rlast;

  assign #2 awready = drive_awready;
  assign #2 wready = drive_wready;
  assign #2 bvalid = drive_bvalid;
  assign #2 bresp = drive_bresp;
  assign #2 arready = drive_arready;
  assign #2 rvalid = drive_rvalid;
  assign #2 rdata = drive_rdata;
  assign #2 rresp = drive_rresp;
  assign #2 rlast = drive_rlast;

  typedef struct {
    int channel;
    int word;
    longint due;
    logic [1:0] response;
  } burst_t;

  // settings
  int ready_percent = 100;
  int read_latency = 4;
  int write_latency = 4;
  logic [31:0] base = 32'd0;
  logic [31:0] old_base = 32'd0;

  // With +memory=one_port the memory serves one burst at a time, reads and
  // writes in the order of their addresses, as a controller with a single
  // port may. A read burst's data waits for every write burst accepted before
  // it, and W data of a later write waits for every earlier read burst.
  bit one_port = 1'b0;

  // error injection, one burst each
  int inject_write_channel = -1;
  int inject_read_channel = -1;
  int inject_burst = 0;
  int inject_beat = -1;
  logic [1:0] inject_response = 2'b10;
  int injected = 0;

  // records
  longint cycle = 0;
  int errors = 0;
  int printed = 0;
  int write_bursts = 0;
  int read_bursts = 0;
  int channel_write_bursts [256];
  int channel_read_bursts [256];
  int channel_reads_done [256];
  int port_conflicts = 0;
  longint last_aw_cycle = -1;
  longint last_ar_cycle = -1;
  int outstanding_writes [256];
  int next_write_word [256];
  int next_read_word [256];
  logic [63:0] memory [int unsigned];
  bit written [int unsigned];

  burst_t write_addresses [$];
  burst_t write_responses [$];
  burst_t reads [$];
  logic [63:0] write_data [$];
  bit port_order [$];
  int write_beat = 0;
  int read_beat = 0;

  function void error(string text);
    errors = errors + 1;
    if (printed < 20) begin
      $display("ERROR cycle %0d: context port: %s", cycle, text);
      printed = printed + 1;
    end
  endfunction

  function void reset_state();
    write_addresses.delete();
    write_responses.delete();
    reads.delete();
    write_data.delete();
    port_order.delete();
    written.delete();
    write_beat = 0;
    read_beat = 0;
    for (int channel = 0; channel < 256; channel++) begin
      outstanding_writes[channel] = 0;
      next_write_word[channel] = 0;
      next_read_word[channel] = 0;
    end
  endfunction

  // burst kinds in the order of their addresses: 1 for a read
  function bit port_serves(bit read);
    return !one_port || (port_order.size() > 0 && port_order[0] == read);
  endfunction

  // channel of a burst address, or -1
  function int channel_of(logic [31:0] address, logic [7:0] length, logic [2:0] size, logic [1:0] burst, string kind);
    logic [31:0] offset;
    int channel;
    if (length != 8'd15 || size != 3'd3 || burst != 2'd1) begin
      error($sformatf("%s burst at %08x has len %0d size %0d burst %0d", kind, address, length, size, burst));
    end
    if (address[6:0] != 7'd0) begin
      error($sformatf("%s burst at %08x is not on a 128-byte boundary", kind, address));
    end
    offset = address - base;
    if (offset >= 32'h0010_0000 || offset[11:0] >= 12'd3072) begin
      offset = address - old_base;
      if (offset >= 32'h0010_0000 || offset[11:0] >= 12'd3072) begin
        error($sformatf("%s burst at %08x is outside the context region at %08x", kind, address, base));
        return -1;
      end
    end
    channel = int'(offset[19:12]);
    return channel;
  endfunction

  function int word_of(logic [31:0] address);
    return int'(address[11:3]);
  endfunction

  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      reset_state();
      drive_awready <= 1'b0;
      drive_wready <= 1'b0;
      drive_bvalid <= 1'b0;
      drive_bresp <= 2'b00;
      drive_arready <= 1'b0;
      drive_rvalid <= 1'b0;
      drive_rdata <= 64'd0;
      drive_rresp <= 2'b00;
      drive_rlast <= 1'b0;
    end else begin
      burst_t entry;
      int channel;
      int word;
      cycle = cycle + 1;

      // port order, a read first when both addresses come together
      if (one_port && arvalid && arready) port_order.push_back(1'b1);
      if (one_port && awvalid && awready) port_order.push_back(1'b0);

      // write address
      if (awvalid && awready) begin
        channel = channel_of(awaddr, awlen, awsize, awburst, "write");
        word = word_of(awaddr);
        last_aw_cycle = cycle;
        write_bursts = write_bursts + 1;
        if (channel >= 0) begin
          if (word != next_write_word[channel] && word != 0) begin
            error($sformatf("write burst of channel %0d at word %0d, expected word %0d", channel, word, next_write_word[channel]));
          end
          next_write_word[channel] = (word + 16) % 384;
          outstanding_writes[channel] = outstanding_writes[channel] + 1;
          channel_write_bursts[channel] = channel_write_bursts[channel] + 1;
        end
        entry.channel = channel;
        entry.word = int'(awaddr[31:3]);
        entry.due = 0;
        entry.response = 2'b00;
        if (channel >= 0 && channel == inject_write_channel && word == 16 * inject_burst) begin
          entry.response = inject_response;
          inject_write_channel = -1;
          injected = injected + 1;
        end
        write_addresses.push_back(entry);
      end

      // write data
      if (wvalid && wready) begin
        if (wstrb != 8'hFF) error($sformatf("write strobe %02x", wstrb));
        if (wlast != (write_beat == 15)) error($sformatf("wlast %0d on beat %0d of a write burst", wlast, write_beat));
        if (one_port && (read_beat != 0 || !port_serves(1'b0))) begin
          port_conflicts = port_conflicts + 1;
          error("one-port memory took a write beat out of its turn");
        end
        write_data.push_back(wdata);
        write_beat = (write_beat + 1) % 16;
        if (one_port && write_beat == 0) void'(port_order.pop_front());
      end

      // burst complete
      if (write_addresses.size() > 0 && write_data.size() >= 16) begin
        entry = write_addresses.pop_front();
        for (int beat = 0; beat < 16; beat++) begin
          if (entry.response == 2'b00) begin
            memory[entry.word + beat] = write_data[0];
            written[entry.word + beat] = 1'b1;
          end
          void'(write_data.pop_front());
        end
        entry.due = cycle + write_latency;
        write_responses.push_back(entry);
      end

      // write response
      if (bvalid && bready) begin
        entry = write_responses.pop_front();
        if (entry.channel >= 0) outstanding_writes[entry.channel] = outstanding_writes[entry.channel] - 1;
      end
      if (write_responses.size() > 0 && write_responses[0].due <= cycle && !(bvalid && !bready)) begin
        drive_bvalid <= 1'b1;
        drive_bresp <= write_responses[0].response;
      end else if (!(bvalid && !bready)) begin
        drive_bvalid <= 1'b0;
        drive_bresp <= 2'b00;
      end

      // read address
      if (arvalid && arready) begin
        channel = channel_of(araddr, arlen, arsize, arburst, "read");
        word = word_of(araddr);
        last_ar_cycle = cycle;
        read_bursts = read_bursts + 1;
        if (channel >= 0) begin
          channel_read_bursts[channel] = channel_read_bursts[channel] + 1;
          if (word != next_read_word[channel] && word != 0) begin
            error($sformatf("read burst of channel %0d at word %0d, expected word %0d", channel, word, next_read_word[channel]));
          end
          next_read_word[channel] = (word + 16) % 384;
          if (outstanding_writes[channel] > 0) begin
            error($sformatf("read of channel %0d before the response of its write-back", channel));
          end
        end
        entry.channel = channel;
        entry.word = int'(araddr[31:3]);
        entry.due = cycle + read_latency;
        entry.response = 2'b00;
        if (channel >= 0 && channel == inject_read_channel && word == 16 * inject_burst) begin
          entry.response = inject_response;
          inject_read_channel = -1;
          injected = injected + 1;
        end
        reads.push_back(entry);
      end

      // read data
      if (rvalid && rready) begin
        if (one_port && write_beat != 0) begin
          port_conflicts = port_conflicts + 1;
          error("one-port memory sent a read beat inside a write burst");
        end
        read_beat = read_beat + 1;
        if (read_beat == 16) begin
          if (reads[0].channel >= 0) channel_reads_done[reads[0].channel] = channel_reads_done[reads[0].channel] + 1;
          void'(reads.pop_front());
          read_beat = 0;
          if (one_port) void'(port_order.pop_front());
        end
      end
      if (!(rvalid && !rready)) begin
        if (reads.size() > 0 && reads[0].due <= cycle && port_serves(1'b1)) begin
          word = reads[0].word + read_beat;
          if (!written.exists(word)) begin
            error($sformatf("read of context word %08x of channel %0d, never written since reset", 8 * word, reads[0].channel));
          end
          drive_rvalid <= 1'b1;
          drive_rdata <= memory.exists(word) ? memory[word] : 64'd0;
          drive_rlast <= read_beat == 15;
          drive_rresp <= (inject_beat < 0 || inject_beat == read_beat) ? reads[0].response : 2'b00;
        end else begin
          drive_rvalid <= 1'b0;
          drive_rdata <= 64'd0;
          drive_rlast <= 1'b0;
          drive_rresp <= 2'b00;
        end
      end

      // ready pattern
      drive_awready <= $urandom_range(99) < ready_percent;
      drive_wready <= $urandom_range(99) < ready_percent && port_serves(1'b0);
      drive_arready <= $urandom_range(99) < ready_percent;
    end
  end

  // a burst cut short by rst_n is abandoned on both sides
  function int partial_bursts();
    return write_addresses.size() + write_data.size() + reads.size() + write_responses.size();
  endfunction

  initial begin
    string mode;
    reset_state();
    if ($value$plusargs("memory=%s", mode)) begin
      if (mode == "one_port") begin
        one_port = 1'b1;
      end else if (mode != "two_port") begin
        error($sformatf("unknown memory mode %s", mode));
      end
    end
  end

endmodule
