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
  localparam int QUEUE_DEPTH = 5;
  // the queue counts reach the depth plus the two words of an odd step
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 3);

  logic                   busy;
  logic                   draining;
  logic                   mode_unload;
  logic                   mode_load;
  logic                   mode_clear;
  logic [8:0]             read_row;
  logic [8:0]             write_row;
  logic [CREDIT_BITS-1:0] unload_credits;
  logic [QUEUE_BITS-1:0]  unload_pending;
  logic [CREDIT_BITS-1:0] unload_credits_next;

  logic                   mode_write;
  logic [1:0]             read_words;
  logic [1:0]             write_words;
  logic                   read_ready;
  logic                   write_ready;
  logic                   steps_finished;
  logic                   read_step;
  logic                   write_step;
  logic                   issue;
  logic [1:0]             reserve;
  logic [1:0]             pop;
  logic [7:0]             step_row;

  logic [63:0]            buffer [CONTEXT_CREDITS];
  logic [BUFFER_BITS-1:0] write_pointer;
  logic [BUFFER_BITS-1:0] read_pointer;
  logic [CREDIT_BITS-1:0] buffer_count;
  logic [CREDIT_BITS-1:0] load_owed;
  logic [CREDIT_BITS-1:0] load_due;
  logic [63:0]            head;
  logic [63:0]            second;
  logic [31:0]            history_word;
  logic [63:0]            trie_word;

  logic                   request_valid;
  logic                   request_write;
  logic [7:0]             request_address;
  logic [31:0]            request_history;
  logic [63:0]            request_trie;
  logic                   request_clk;

  logic                   read_1;
  logic                   read_2;
  logic                   odd_2;
  logic                   read_3;
  logic                   odd_3;
  logic                   low_clk;
  logic [31:0]            history_low;

  logic [63:0]            queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]  queue_count;
  logic [QUEUE_BITS-1:0]  queue_kept;
  logic [1:0]             queue_push;
  logic [63:0]            push_first;
  logic [63:0]            push_second;
  logic                   queue_send;

  // A step reads or writes history row n and trie row n together. Steps 2j
  // and 2j + 1 carry context words 3j (trie row 2j), 3j + 1 (history rows 2j
  // and 2j + 1) and 3j + 2 (trie row 2j + 1), so an odd step moves two words.
  assign mode_write = mode_load | mode_clear;
  assign read_words = read_row[0] ? 2'd2 : 2'd1;
  assign write_words = write_row[0] ? 2'd2 : 2'd1;

  // A row is written only after its old word has been read. Reads go first,
  // as far as the unload queue has room, and writes take the other cycles.
  assign read_ready = mode_unload & ~read_row[8] & (unload_pending + QUEUE_BITS'(read_words) <= QUEUE_BITS'(QUEUE_DEPTH));
  assign write_ready = mode_write & ~write_row[8] & (mode_clear | (buffer_count >= CREDIT_BITS'(2)))
                     & (~mode_unload | (write_row < read_row));
  assign steps_finished = (~mode_unload | read_row[8]) & (~mode_write | write_row[8]);

  assign read_step = busy & ~draining & read_ready;
  assign write_step = busy & ~draining & write_ready & ~read_ready;
  assign issue = read_step | write_step;
  assign reserve = read_step ? read_words : 2'd0;
  assign pop = (write_step && mode_load) ? write_words : 2'd0;
  assign step_row = write_step ? write_row[7:0] : read_row[7:0];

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
        if (!request_valid && !read_2 && !read_3 && unload_pending == '0) begin
          busy <= 1'b0;
          draining <= 1'b0;
          done <= 1'b1;
        end
      end else begin
        if (read_step) begin
          read_row <= read_row + 9'd1;
        end
        if (write_step) begin
          write_row <= write_row + 9'd1;
        end
        if (steps_finished) begin
          draining <= 1'b1;
        end
      end
    end
  end

  // words read or being read but not yet sent, and the credits for sending
  assign unload_credits_next = unload_credits - CREDIT_BITS'(queue_send) + CREDIT_BITS'(unload_credit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_credits <= CREDIT_BITS'(CONTEXT_CREDITS);
      unload_pending <= '0;
    end else begin
      unload_credits <= unload_credits_next;
      unload_pending <= unload_pending + QUEUE_BITS'(reserve) - QUEUE_BITS'(queue_send);
    end
  end

  // load buffer; an odd step frees two words, whose credits go back one a cycle
  assign load_due = load_owed + CREDIT_BITS'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      load_owed <= '0;
      load_credit <= 1'b0;
    end else begin
      if (load_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      read_pointer <= read_pointer + BUFFER_BITS'(pop);
      buffer_count <= buffer_count + CREDIT_BITS'(load_valid) - CREDIT_BITS'(pop);
      load_owed <= load_due - CREDIT_BITS'(load_due != '0);
      load_credit <= load_due != '0;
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
  assign second = buffer[read_pointer + 1'b1];

  // write data of the step: an even step takes the trie word at the head and
  // the low half of the history word behind it, an odd step the high half of
  // the history word at the head and the trie word behind it
  always_comb begin
    if (mode_clear) begin
      history_word = '0;
      trie_word = '0;
    end else if (write_row[0]) begin
      history_word = head[63:32];
      trie_word = second;
    end else begin
      history_word = second[31:0];
      trie_word = head;
    end
  end

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
    end else begin
      request_valid <= issue;
      if (issue) begin
        request_write <= write_step;
        request_address <= step_row;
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
    request_history <= history_word;
    request_trie <= trie_word;
  end

  assign history_enable = request_valid;
  assign history_write = request_write;
  assign history_address = request_address;
  assign history_wdata = request_history;
  assign trie_enable = request_valid;
  assign trie_write = request_write;
  assign trie_address = request_address;
  assign trie_wdata = request_trie;

  // read data tracking
  assign read_1 = request_valid & ~request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_2 <= 1'b0;
      odd_2 <= 1'b0;
      read_3 <= 1'b0;
      odd_3 <= 1'b0;
    end else begin
      read_2 <= read_1;
      odd_2 <= request_address[0];
      read_3 <= read_2;
      odd_3 <= odd_2;
    end
  end

  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (read_3 && !odd_3),
    .test_mode (test_mode),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    history_low <= history_rdata;
  end

  // unload queue; its first entry is the output register, sent with a credit
  assign queue_push = !read_3 ? 2'd0 : (odd_3 ? 2'd2 : 2'd1);
  assign push_first = odd_3 ? {history_rdata, history_low} : trie_rdata;
  assign push_second = trie_rdata;
  assign queue_send = unload_valid;
  assign queue_kept = queue_count - QUEUE_BITS'(queue_send);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (QUEUE_BITS'(entry) == queue_kept && queue_push != 2'd0) begin
        queue[entry] <= push_first;
      end else if (QUEUE_BITS'(entry) == queue_kept + 1'b1 && queue_push == 2'd2) begin
        queue[entry] <= push_second;
      end else if (queue_send && entry + 1 < QUEUE_DEPTH) begin
        queue[entry] <= queue[(entry + 1) % QUEUE_DEPTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      unload_valid <= 1'b0;
    end else begin
      queue_count <= queue_kept + QUEUE_BITS'(queue_push);
      unload_valid <= ((queue_kept + QUEUE_BITS'(queue_push)) != '0) && (unload_credits_next != '0);
    end
  end

  assign unload_data = queue[0];

`ifndef SYNTHESIS
  shadow_command_idle : assert property (@(posedge clk) disable iff (!rst_n) cmd_valid |-> !busy);
  shadow_command_legal : assert property (@(posedge clk) disable iff (!rst_n)
    cmd_valid |-> (cmd_unload | cmd_load | cmd_clear) && !(cmd_load && cmd_clear));
  shadow_buffer_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    load_valid |-> (buffer_count != CREDIT_BITS'(CONTEXT_CREDITS)) || (pop != 2'd0));
  shadow_unload_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    unload_credit |-> (unload_credits != CREDIT_BITS'(CONTEXT_CREDITS)) || queue_send);
`endif

endmodule
