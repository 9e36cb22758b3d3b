module stream_monitor
  import scoreboard_pkg::*;
(
  input  logic        clock,
  input  logic        rst_n,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [63:0] out_data,
  input  logic [7:0]  out_keep,
  input  logic [7:0]  out_channel,
  input  logic        out_last,
  output logic        ready_was_low
);

  // outputs change 1 ns after the core_clk edge
  logic drive_out_ready;

  assign #2 out_ready = drive_out_ready;

  scoreboard board;
  int ready_percent = 100;
  bit hold_low = 1'b0;
  longint cycle = 0;
  longint ready_low_cycle = -100000;
  int low_run = 0;
  longint accepted_bytes = 0;
  longint accepted_beats = 0;
  byte unsigned partial [256][$];

  bit waiting = 1'b0;
  logic [63:0] held_data;
  logic [7:0] held_keep;
  logic [7:0] held_channel;
  logic held_last;

  function void forget();
    for (int channel = 0; channel < 256; channel++) begin
      partial[channel].delete();
    end
    waiting = 1'b0;
  endfunction

  function bit keep_legal(logic [7:0] keep);
    case (keep)
      8'h01, 8'h03, 8'h07, 8'h0F, 8'h1F, 8'h3F, 8'h7F, 8'hFF: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge clock) begin
    cycle <= cycle + 1;

    if (rst_n && out_valid) begin

      // beat form
      if (!keep_legal(out_keep)) begin
        board.error(cycle, $sformatf("out_keep %02x on channel %0d is not contiguous from bit 0", out_keep, out_channel));
      end
      if (out_keep != 8'hFF && !out_last) begin
        board.error(cycle, $sformatf("out_keep %02x without out_last on channel %0d", out_keep, out_channel));
      end

      // a waiting beat holds
      if (waiting && (out_data != held_data || out_keep != held_keep || out_channel != held_channel || out_last != held_last)) begin
        board.error(cycle, $sformatf("egress beat changed while waiting: channel %0d to %0d", held_channel, out_channel));
      end

      // accepted beat
      if (out_ready) begin
        accepted_beats = accepted_beats + 1;
        for (int index = 0; index < 8; index++) begin
          if (out_keep[index]) begin
            partial[out_channel].push_back(out_data[8 * index +: 8]);
            accepted_bytes = accepted_bytes + 1;
          end
        end
        if (out_last) begin
          board.check_packet(int'(out_channel), partial[out_channel], cycle);
          partial[out_channel].delete();
        end
        waiting = 1'b0;
      end else begin
        waiting = 1'b1;
        held_data = out_data;
        held_keep = out_keep;
        held_channel = out_channel;
        held_last = out_last;
      end
    end else if (rst_n && waiting) begin
      board.error(cycle, $sformatf("out_valid fell before the beat of channel %0d was taken", held_channel));
      waiting = 1'b0;
    end

    // ready pattern
    if (hold_low || $urandom_range(99) >= ready_percent) begin
      drive_out_ready <= 1'b0;
      low_run = low_run + 1;
    end else begin
      drive_out_ready <= 1'b1;
      low_run = 0;
    end
    if (low_run >= 64) ready_low_cycle = cycle;
  end

  // a long egress stop excuses a long ingress stall
  assign ready_was_low = (cycle - ready_low_cycle) < 3000;

  initial begin
    drive_out_ready = 1'b0;
  end

endmodule
