module egress_queues (
  input logic clock
);

  localparam int FIRST_CHANNEL = 224;
  localparam int LAST_CHANNEL = 231;
  localparam int PACKETS = 48;

  // beats of the eight streams in turn, each queued behind the one offered
  bit feeding = 1'b0;
  int next_stream = 0;

  function automatic bit staged_left();
    for (int stream = 0; stream < 8; stream++) begin
      if (langholm_cmp_tb.u_ingress.staged[stream].size() > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge clock) begin
    if (feeding && langholm_cmp_tb.u_ingress.beats.size() == 0) begin
      for (int step = 0; step < 8; step++) begin
        int stream;
        stream = (next_stream + step) % 8;
        if (langholm_cmp_tb.u_ingress.staged[stream].size() > 0) begin
          langholm_cmp_tb.u_ingress.beats.push_back(langholm_cmp_tb.u_ingress.staged[stream].pop_front());
          next_stream = (stream + 1) % 8;
          break;
        end
      end
    end
  end

  // Packets of 100 to 160 random bytes on all eight lanes at once, while
  // out_ready is high in 45% of cycles, fill the lanes' buffer queues. Packet
  // ends then wait in the word queues while words of the next packet are
  // written behind them. A second round, with out_ready high in 15% of
  // cycles, leaves each lane more words queued behind its waiting packet
  // ends, at other places in its word queue.
  localparam int ROUNDS = 2;
  localparam int READY_PERCENT [ROUNDS] = '{45, 15};

  task automatic run();
    for (int round = 0; round < ROUNDS; round++) begin
      langholm_cmp_tb.drain();
      langholm_cmp_tb.note($sformatf("egress queues: packet ends behind full buffer queues on eight lanes, out_ready high %0d%% of cycles",
                                     READY_PERCENT[round]));
      langholm_cmp_tb.u_egress.ready_percent = READY_PERCENT[round];
      for (int count = 0; count < PACKETS; count++) begin
        for (int channel = FIRST_CHANNEL; channel <= LAST_CHANNEL; channel++) begin
          langholm_cmp_tb.send_new(channel, 100 + (23 * count + 11 * channel + 7 * round) % 61, 1, channel - FIRST_CHANNEL);
        end
      end
      feeding = 1'b1;
      while (staged_left() || !langholm_cmp_tb.u_ingress.idle()) @(posedge clock);
      feeding = 1'b0;
      langholm_cmp_tb.drain();
      langholm_cmp_tb.u_egress.ready_percent = 100;
      langholm_cmp_tb.check_counters(FIRST_CHANNEL, LAST_CHANNEL);
    end
  endtask

endmodule
