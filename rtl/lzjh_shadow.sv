module lzjh_shadow
  import lzjh_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cmd_valid,
  input  logic        cmd_unload,
  input  logic        cmd_load,
  input  logic        cmd_clear,
  input  logic        load_valid,
  input  logic [63:0] load_data,
  output logic        load_credit,
  output logic        unload_valid,
  output logic [63:0] unload_data,
  input  logic        unload_credit,
  output logic        done,
  output logic        history_enable,
  output logic        history_write,
  output logic [7:0]  history_address,
  output logic [31:0] history_wdata,
  input  logic [31:0] history_rdata,
  output logic        trie_enable,
  output logic        trie_write,
  output logic [7:0]  trie_address,
  output logic [63:0] trie_wdata,
  input  logic [63:0] trie_rdata
);

  localparam int BUFFER_BITS = $clog2(CONTEXT_CREDITS);
  localparam int CREDIT_BITS = $clog2(CONTEXT_CREDITS + 1);

  logic                   busy;
  logic                   draining;
  logic                   mode_unload;
  logic                   mode_load;
  logic                   mode_clear;
  logic [9:0]             read_row;
  logic [9:0]             write_row;
  logic [CREDIT_BITS-1:0] unload_credits;

  logic                   mode_write;
  logic                   read_word_start;
  logic                   write_word_end;
  logic                   read_ready;
  logic                   write_ready;
  logic                   steps_finished;
  logic                   read_step;
  logic                   write_step;
  logic                   issue;
  logic                   reserve;
  logic                   pop;
  logic [8:0]             step_row;

  logic [63:0]            buffer [CONTEXT_CREDITS];
  logic [BUFFER_BITS-1:0] write_pointer;
  logic [BUFFER_BITS-1:0] read_pointer;
  logic [CREDIT_BITS-1:0] buffer_count;
  logic [63:0]            head;
  logic [63:0]            write_word;

  logic                   request_valid;
  logic                   request_write;
  logic                   request_trie;
  logic [7:0]             request_address;
  logic [63:0]            request_wdata;
  logic                   request_clk;

  logic                   read_1;
  logic                   read_2;
  logic                   trie_2;
  logic                   high_2;
  logic                   read_3;
  logic                   trie_3;
  logic                   high_3;
  logic                   load_low;
  logic                   load_high;
  logic                   low_clk;
  logic                   high_clk;
  logic [31:0]            unload_low;
  logic [31:0]            unload_high;

  // step selection
  assign mode_write = mode_load | mode_clear;
  assign read_word_start = read_row[8] | ~read_row[0];
  assign write_word_end = write_row[8] | write_row[0];

  // A row is written only after its old word has been read. Reads go first,
  // as far as the unload credits allow, and writes take the other cycles.
  assign read_ready = mode_unload & ~read_row[9] & (~read_word_start | (unload_credits != '0));
  assign write_ready = mode_write & ~write_row[9] & (mode_clear | (buffer_count != '0))
                     & (~mode_unload | (write_row < read_row));
  assign steps_finished = (~mode_unload | read_row[9]) & (~mode_write | write_row[9]);

  assign read_step = busy & ~draining & read_ready;
  assign write_step = busy & ~draining & write_ready & ~read_ready;
  assign issue = read_step | write_step;
  assign reserve = read_step & read_word_start;
  assign pop = write_step & mode_load & write_word_end;
  assign step_row = write_step ? write_row[8:0] : read_row[8:0];

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      draining <= 1'b0;
      mode_unload <= 1'b0;
      mode_load <= 1'b0;
      mode_clear <= 1'b0;
      read_row <= '0;
      write_row <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!busy) begin
        if (cmd_valid) begin
          busy <= 1'b1;
          mode_unload <= cmd_unload;
          mode_load <= cmd_load;
          mode_clear <= cmd_clear;
          read_row <= '0;
          write_row <= '0;
        end
      end else if (draining) begin
        if (!request_valid && !read_2 && !read_3) begin
          busy <= 1'b0;
          draining <= 1'b0;
          done <= 1'b1;
        end
      end else begin
        if (read_step) begin
          read_row <= read_row + 10'd1;
        end
        if (write_step) begin
          write_row <= write_row + 10'd1;
        end
        if (steps_finished) begin
          draining <= 1'b1;
        end
      end
    end
  end

  // unload credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_credits <= CREDIT_BITS'(CONTEXT_CREDITS);
    end else begin
      unload_credits <= unload_credits - CREDIT_BITS'(reserve) + CREDIT_BITS'(unload_credit);
    end
  end

  // load buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      load_credit <= 1'b0;
    end else begin
      if (load_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      buffer_count <= buffer_count + CREDIT_BITS'(load_valid) - CREDIT_BITS'(pop);
      load_credit <= pop;
    end
  end

  for (genvar entry = 0; entry < CONTEXT_CREDITS; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load_valid && write_pointer == BUFFER_BITS'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= load_data;
    end

    assign buffer[entry] = word;
  end

  assign head = buffer[read_pointer];

  // request register
  always_comb begin
    write_word = head;
    if (!write_row[8] && write_row[0]) begin
      write_word[31:0] = head[63:32];
    end
    if (mode_clear) begin
      write_word = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_trie <= 1'b0;
      request_address <= '0;
    end else begin
      request_valid <= issue;
      if (issue) begin
        request_write <= write_step;
        request_trie <= step_row[8];
        request_address <= step_row[7:0];
      end
    end
  end

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (write_step),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_wdata <= write_word;
  end

  assign history_enable = request_valid & ~request_trie;
  assign history_write = request_write;
  assign history_address = request_address;
  assign history_wdata = request_wdata[31:0];
  assign trie_enable = request_valid & request_trie;
  assign trie_write = request_write;
  assign trie_address = request_address;
  assign trie_wdata = request_wdata;

  // read data tracking
  assign read_1 = request_valid & ~request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_2 <= 1'b0;
      trie_2 <= 1'b0;
      high_2 <= 1'b0;
      read_3 <= 1'b0;
      trie_3 <= 1'b0;
      high_3 <= 1'b0;
      unload_valid <= 1'b0;
    end else begin
      read_2 <= read_1;
      trie_2 <= request_trie;
      high_2 <= request_address[0];
      read_3 <= read_2;
      trie_3 <= trie_2;
      high_3 <= high_2;
      unload_valid <= load_high;
    end
  end

  // unload word
  assign load_low = read_3 & (trie_3 | ~high_3);
  assign load_high = read_3 & (trie_3 | high_3);

  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (load_low),
    .test_mode (test_mode),
    .gated_clk (low_clk)
  );

  clock_gate u_high_gate (
    .clk       (clk),
    .enable    (load_high),
    .test_mode (test_mode),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    unload_low <= trie_3 ? trie_rdata[31:0] : history_rdata;
  end

  always_ff @(posedge high_clk) begin
    unload_high <= trie_3 ? trie_rdata[63:32] : history_rdata;
  end

  assign unload_data = {unload_high, unload_low};

`ifndef SYNTHESIS
  shadow_command_idle : assert property (@(posedge clk) disable iff (!rst_n) cmd_valid |-> !busy);
  shadow_command_legal : assert property (@(posedge clk) disable iff (!rst_n)
    cmd_valid |-> (cmd_unload | cmd_load | cmd_clear) && !(cmd_load && cmd_clear));
  shadow_buffer_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    load_valid |-> (buffer_count != CREDIT_BITS'(CONTEXT_CREDITS)) || pop);
  shadow_unload_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    unload_credit |-> (unload_credits != CREDIT_BITS'(CONTEXT_CREDITS)) || reserve);
`endif

endmodule
