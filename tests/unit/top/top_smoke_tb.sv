`timescale 1ns / 10ps

module top_smoke_tb;

  localparam int TIMEOUT_CYCLES = 200000;
  localparam logic [31:0] CONTEXT_BASE = 32'h4000_0000;

  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [7:0]  in_keep;
  logic [7:0]  in_channel;
  logic        in_last;
  logic        in_hint;

  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic [7:0]  out_keep;
  logic [7:0]  out_channel;
  logic        out_last;

  logic        m_axi_awvalid;
  logic        m_axi_awready;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_bvalid;
  logic        m_axi_bready;
  logic [1:0]  m_axi_bresp;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic        m_axi_rvalid;
  logic        m_axi_rready;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;

  logic        s_axil_aclk;
  logic        s_axil_aresetn;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_irq;

  langholm_cmp u_dut (.*);

  initial begin
    core_clk = 1'b0;
    forever #3.333 core_clk = !core_clk;
  end

  // context memory
  logic [63:0] memory [logic [28:0]];
  logic [31:0] read_address [$];
  logic [31:0] write_address [$];
  int          read_beat;
  int          write_beat;
  logic [1:0]  responses [$];
  int          write_bursts;
  int          read_bursts;
  logic        arm_write_error;
  int          failed_channel;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arready <= 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_bvalid <= 1'b0;
      m_axi_rresp <= 2'b00;
      m_axi_bresp <= 2'b00;
      m_axi_rlast <= 1'b0;
      read_address.delete();
      write_address.delete();
      read_beat = 0;
      write_beat = 0;
      responses.delete();
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        read_address.push_back(m_axi_araddr);
        read_bursts++;
      end
      if (m_axi_awvalid && m_axi_awready) begin
        write_address.push_back(m_axi_awaddr);
        write_bursts++;
        if (arm_write_error && (failed_channel < 0)) begin
          failed_channel = int'(m_axi_awaddr[19:12]);
        end
      end
      if (m_axi_wvalid && m_axi_wready) begin
        memory[29'((write_address[0] >> 3) + 32'(write_beat))] = m_axi_wdata;
        if (m_axi_wstrb != 8'hFF) begin
          $error("write strobe %h", m_axi_wstrb);
        end
        if (m_axi_wlast != (write_beat == 15)) begin
          $error("wlast at beat %0d", write_beat);
        end
        write_beat = write_beat + 1;
        if (m_axi_wlast) begin
          responses.push_back((int'(write_address[0][19:12]) == failed_channel) ? 2'b10 : 2'b00);
          void'(write_address.pop_front());
          write_beat = 0;
        end
      end
      if (m_axi_bvalid && m_axi_bready) begin
        void'(responses.pop_front());
      end
      m_axi_bvalid <= responses.size() != 0;
      m_axi_bresp <= (responses.size() != 0) ? responses[0] : 2'b00;
      if (m_axi_rvalid && m_axi_rready) begin
        read_beat = read_beat + 1;
        if (read_beat == 16) begin
          void'(read_address.pop_front());
          read_beat = 0;
        end
      end
      if ((read_address.size() != 0) && (!m_axi_rvalid || m_axi_rready) && ($urandom_range(3) != 0)) begin
        logic [28:0] word;
        word = 29'((read_address[0] >> 3) + 32'(read_beat));
        m_axi_rvalid <= 1'b1;
        m_axi_rdata <= memory.exists(word) ? memory[word] : 64'd0;
        m_axi_rlast <= read_beat == 15;
      end else if (m_axi_rready) begin
        m_axi_rvalid <= 1'b0;
      end
      m_axi_arready <= $urandom_range(1) != 0;
      m_axi_awready <= $urandom_range(1) != 0;
      m_axi_wready <= $urandom_range(3) != 0;
    end
  end

  // register port; the bench drives and samples at falling edges, away from the registers
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    logic response;
    @(negedge s_axil_aclk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response = 1'b0;
    while (!response) begin
      #1;
      response = address_taken && data_taken && s_axil_bvalid;
      if (s_axil_awvalid && s_axil_awready) begin
        address_taken = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_taken = 1'b1;
      end
      @(negedge s_axil_aclk);
      s_axil_awvalid = !address_taken;
      s_axil_wvalid = !data_taken;
    end
    s_axil_bready = 1'b0;
    @(negedge core_clk);
  endtask

  // ingress
  longint      cycle;
  longint      last_beat_time [256][$];
  longint      worst_latency;
  int unsigned packets_sent [256];
  int unsigned packets_seen [256];
  int          input_log;
  int          output_log;

  // called at a falling edge of core_clk
  task automatic send_beat(input logic [7:0] channel, input logic [63:0] data, input logic [7:0] keep,
                           input logic last, input logic hint);
    logic taken;
    in_valid = 1'b1;
    in_channel = channel;
    in_data = data;
    in_keep = keep;
    in_last = last;
    in_hint = hint;
    do begin
      #1;
      taken = in_ready;
      @(negedge core_clk);
    end while (!taken);
    in_valid = 1'b0;
  endtask

  task automatic send_packet(input logic [7:0] channel, input int length, input int seed, input logic expected = 1'b1);
    string text;
    byte unsigned packet [];
    text = "abcab ca the cat sat";
    packet = new[length];
    for (int index = 0; index < length; index++) begin
      packet[index] = text[(index * (seed % 3 + 1) + seed) % text.len()];
    end
    if (expected) begin
      $fwrite(input_log, "%0d", channel);
      for (int index = 0; index < length; index++) begin
        $fwrite(input_log, " %02x", packet[index]);
      end
      $fwrite(input_log, "\n");
    end
    for (int offset = 0; offset < length; offset += 8) begin
      logic [63:0] data;
      logic [7:0] keep;
      data = '0;
      keep = '0;
      for (int index = 0; index < 8 && offset + index < length; index++) begin
        data[8 * index +: 8] = packet[offset + index];
        keep[index] = 1'b1;
      end
      send_beat(channel, data, keep, offset + 8 >= length, 1'b0);
      if (expected && (offset + 8 >= length)) begin
        last_beat_time[channel].push_back(cycle);
      end
    end
    if (expected) begin
      packets_sent[channel]++;
    end
  endtask

  // egress
  byte unsigned output_bytes [256][$];
  int          output_beats;

  always @(posedge core_clk) begin
    cycle++;
  end

  always @(posedge core_clk) begin
    if (rst_n) begin
      if (out_valid && out_ready) begin
        output_beats++;
        if (!out_last && (out_keep != 8'hFF)) begin
          $error("short beat %h not at a packet end", out_keep);
        end
        for (int index = 0; index < 8; index++) begin
          if (out_keep[index]) begin
            output_bytes[out_channel].push_back(out_data[8 * index +: 8]);
          end
        end
        if (out_last) begin
          if (packets_seen[out_channel] >= packets_sent[out_channel]) begin
            $error("output packet end for channel %0d that has no packet outstanding", out_channel);
          end
          packets_seen[out_channel]++;
          if (last_beat_time[out_channel].size() != 0) begin
            longint latency;
            latency = cycle - last_beat_time[out_channel].pop_front();
            $display("channel %0d packet end, %0d cycles after its last ingress beat", out_channel, latency);
          end
          $fwrite(output_log, "%0d", out_channel);
          foreach (output_bytes[out_channel][index]) begin
            $fwrite(output_log, " %02x", output_bytes[out_channel][index]);
          end
          $fwrite(output_log, "\n");
          output_bytes[out_channel].delete();
        end
      end
      out_ready <= $urandom_range(4) != 0;
    end
  end

  task automatic wait_outputs();
    int cycles;
    cycles = 0;
    forever begin
      logic complete;
      complete = 1'b1;
      for (int channel = 0; channel < 256; channel++) begin
        if (packets_seen[channel] != packets_sent[channel]) begin
          complete = 1'b0;
        end
      end
      if (complete) begin
        break;
      end
      @(negedge core_clk);
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        $fatal(1, "timeout waiting for output packets");
      end
    end
  endtask

  function automatic int context_words_written(input logic [7:0] channel);
    context_words_written = 0;
    for (int word = 0; word < 384; word++) begin
      if (memory.exists(29'((CONTEXT_BASE + 32'(channel) * 4096) >> 3) + 29'(word))) begin
        context_words_written++;
      end
    end
  endfunction

  initial begin
    string input_name;
    string output_name;
    if (!$value$plusargs("input_log=%s", input_name)) begin
      input_name = "top_smoke_input.txt";
    end
    if (!$value$plusargs("output_log=%s", output_name)) begin
      output_name = "top_smoke_output.txt";
    end
    input_log = $fopen(input_name, "w");
    output_log = $fopen(output_name, "w");

    rst_n = 1'b0;
    arm_write_error = 1'b0;
    failed_channel = -1;
    s_axil_aresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_channel = '0;
    in_last = 1'b0;
    in_hint = 1'b0;
    out_ready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    repeat (10) @(negedge core_clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (10) @(negedge core_clk);

    register_write(12'h008, CONTEXT_BASE);
    register_write(12'h004, 32'd1);
    while (!in_ready) @(negedge core_clk);
    @(negedge core_clk);

    // first runs, unannounced, one per lane
    for (int lane = 0; lane < 8; lane++) begin
      send_packet(8'(10 + lane), 5 + 7 * lane, lane);
    end
    wait_outputs();
    $display("first runs: %0d output beats", output_beats);

    // a hinted run after channel 10, which writes channel 10 back
    send_beat(8'd40, 64'd10, 8'hFF, 1'b0, 1'b1);
    send_packet(8'd40, 21, 5);
    wait_outputs();
    $display("hinted run: %0d output beats, %0d write bursts", output_beats, write_bursts);

    // channel 10 again, loaded from memory; its next packet follows at once
    send_packet(8'd10, 30, 1);
    send_packet(8'd10, 9, 2);
    send_packet(8'd13, 16, 3);
    wait_outputs();
    $display("reloaded run: %0d output beats, %0d write bursts, %0d read bursts", output_beats, write_bursts, read_bursts);

    // an error response on a write-back fails the channel until it is reset
    register_write(12'h014, 32'd1);
    arm_write_error = 1'b1;
    send_packet(8'd41, 12, 4);
    wait_outputs();
    for (int cycles = 0; !s_axil_irq; cycles++) begin
      if (cycles > TIMEOUT_CYCLES) begin
        $fatal(1, "no interrupt after a write error");
      end
      @(negedge core_clk);
    end
    $display("write error on channel %0d", failed_channel);
    send_packet(8'(failed_channel), 11, 0, 1'b0);
    repeat (2000) @(negedge core_clk);
    register_write(12'h01C, 32'(failed_channel));
    repeat (20) @(negedge core_clk);
    $fwrite(input_log, "reset %0d\n", failed_channel);
    send_packet(8'(failed_channel), 15, 6);
    wait_outputs();
    $display("channel %0d restarted after its reset", failed_channel);

    if (context_words_written(8'd10) != 384) begin
      $error("channel 10 context: %0d of 384 words written", context_words_written(8'd10));
    end
    if (read_bursts == 0) begin
      $error("no context was read back");
    end
    $fclose(input_log);
    $fclose(output_log);
    $display("top smoke test finished");
    $finish;
  end

endmodule
