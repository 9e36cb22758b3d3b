module lzjh_match_extend (
  input  logic             clk,
  input  logic             rst_n,

  // control
  input  logic             prefetch,
  input  logic [9:0]       prefetch_source,
  input  logic             start,
  input  logic [9:0]       start_pointer,
  input  logic             acknowledge,
  input  logic             drain,
  input  logic             rebase,
  input  logic [9:0]       rebase_pointer,
  output logic             first_mismatch,
  output logic             advance,
  output logic [9:0]       advance_pointer,
  output logic             done,
  output logic [7:0]       length,
  output logic             reached_last,
  output logic             idle,
  output logic [9:0]       written_pointer,

  // lookahead
  input  logic [9:0]       write_pointer,
  input  logic [9:0]       arrival_pointer,
  input  logic [9:0]       committed_pointer,
  input  logic [4:0]       offset,
  input  logic [31:0][7:0] lookahead_data,
  input  logic [31:0]      lookahead_last,

  // history sram
  output logic             history_enable,
  output logic             history_write,
  output logic [7:0]       history_address,
  output logic [31:0]      history_wdata,
  output logic [31:0]      history_mask,
  input  logic [31:0]      history_rdata
);

  localparam int EXTENSION_LAST = lzjh_pkg::EXTENSION_MAX - 1;

  logic       active;
  logic [9:0] source;
  logic [9:0] compare_pointer;
  logic [4:0] compare_position;
  logic [9:0] distance;
  logic [7:0] read_address;
  logic [1:0] in_flight;

  logic       compare_valid;
  logic [9:0] ahead;
  logic [9:0] window;
  logic [9:0] covered;
  logic       read_ready;
  logic       read_wanted;
  logic       read_issue;
  logic       write_issue;
  logic       write_pending;
  logic       write_full;
  logic       write_needed;
  logic       write_urgent;
  logic [9:0] write_backlog;

  logic [2:0] matched;
  logic       stop;
  logic       partial;
  logic       stop_at_last;
  logic       cancel;

  logic [3:0][7:0] input_byte;
  logic [3:0]      input_last;
  logic [3:0][7:0] history_byte;
  logic [3:0]      available;
  logic [3:0]      equal;
  logic [3:0]      capped;
  logic [3:0]      from_lookahead;

  assign compare_valid = active && in_flight[1];
  assign ahead = arrival_pointer - compare_pointer;
  assign window = compare_pointer - committed_pointer;

  // byte compare
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] k;
      logic [4:0] input_position;
      logic [4:0] source_position;
      k = 2'(j) - source[1:0];
      input_position = compare_position + 5'(k);
      source_position = input_position - distance[4:0];
      input_byte[j] = lookahead_data[input_position];
      input_last[j] = lookahead_last[input_position];
      available[j] = ahead > 10'(k);
      from_lookahead[j] = distance != '0 && distance <= window + 10'(k);
      history_byte[j] = from_lookahead[j] ? lookahead_data[source_position] : history_rdata[8 * j +: 8];
      equal[j] = history_byte[j] == input_byte[j];
      capped[j] = length + 8'(k) == 8'(EXTENSION_LAST);
    end
  end

  // match run within the word
  always_comb begin
    logic blocked;
    matched = '0;
    stop = 1'b0;
    partial = 1'b0;
    stop_at_last = 1'b0;
    blocked = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (2'(j) >= source[1:0] && !blocked) begin
        if (!available[j]) begin
          partial = 1'b1;
          blocked = 1'b1;
        end else if (!equal[j]) begin
          stop = 1'b1;
          blocked = 1'b1;
        end else begin
          matched = matched + 3'd1;
          if (input_last[j] || capped[j]) begin
            stop = 1'b1;
            stop_at_last = input_last[j];
            blocked = 1'b1;
          end
        end
      end
    end
  end

  assign cancel = compare_valid && (stop || partial);
  // the first byte of an extension is always present, so its compare alone decides
  assign first_mismatch = compare_valid && length == '0 && !equal[source[1:0]];
  assign advance = compare_valid && matched != '0;
  assign advance_pointer = compare_pointer + 10'(matched);

  // read and write arbitration
  assign covered = {read_address, 2'b00} + 10'd4 - source;
  // the read rate follows the input one cycle late, which costs no correctness
  assign read_ready = active && read_wanted;
  assign write_backlog = write_pointer - written_pointer;
  assign write_pending = written_pointer != write_pointer;
  assign write_full = written_pointer[9:2] != write_pointer[9:2];
  assign write_needed = write_pending && (write_full || drain);
  assign write_urgent = write_backlog >= 10'd16;
  assign read_issue = !prefetch && read_ready && !(write_needed && write_urgent);
  assign write_issue = !prefetch && !read_issue && write_needed;

  assign history_enable = prefetch || read_issue || write_issue;
  assign history_write = write_issue;

  always_comb begin
    history_address = written_pointer[9:2];
    if (prefetch) begin
      history_address = prefetch_source[9:2];
    end else if (read_issue) begin
      history_address = read_address;
    end
  end

  // history word write with byte mask
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [4:0] position;
      logic       selected;
      position = {written_pointer[4:2], 2'(j)} + offset;
      selected = 2'(j) >= written_pointer[1:0] && (write_full || 2'(j) < write_pointer[1:0]);
      history_wdata[8 * j +: 8] = lookahead_data[position];
      history_mask[8 * j +: 8] = {8{selected}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_pointer <= '0;
    end else if (rebase) begin
      written_pointer <= rebase_pointer;
    end else if (write_issue) begin
      written_pointer <= write_full ? {written_pointer[9:2] + 8'd1, 2'b00} : write_pointer;
    end
  end

  // extension control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      in_flight <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        in_flight <= 2'b01;
      end else begin
        if (cancel) begin
          active <= !stop;
        end
        in_flight <= {in_flight[0] && !cancel, read_issue && !cancel};
      end
      done <= (done || (compare_valid && stop)) && !acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      source <= prefetch_source;
      compare_pointer <= start_pointer;
      compare_position <= start_pointer[4:0] + offset;
      distance <= start_pointer - prefetch_source;
      length <= '0;
      read_address <= prefetch_source[9:2] + 8'd1;
      reached_last <= 1'b0;
    end else begin
      if (compare_valid) begin
        source <= source + 10'(matched);
        compare_pointer <= advance_pointer;
        compare_position <= compare_position + 5'(matched);
        length <= length + 8'(matched);
        reached_last <= stop_at_last;
      end
      if (partial && compare_valid) begin
        read_address <= 8'((source + 10'(matched)) >> 2);
      end else if (read_issue) begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wanted <= 1'b0;
    end else begin
      read_wanted <= ahead + 10'd4 > covered;
    end
  end

  assign idle = !active && !done;

endmodule
