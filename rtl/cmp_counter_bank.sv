module cmp_counter_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clearing,
  input  logic [7:0]  clear_address,
  input  logic        update_valid,
  input  logic [7:0]  update_channel,
  input  logic [31:0] update_bytes,
  output logic        update_ready,
  input  logic        read_valid,
  input  logic [7:0]  read_channel,
  output logic        read_taken,
  output logic        read_done,
  output logic [31:0] read_data,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata
);

  logic [1:0][7:0]  queue_channel;
  logic [1:0][31:0] queue_bytes;
  logic [1:0]       queue_count;
  logic             queue_push;
  logic             queue_pop;

  logic             issue_update;
  logic             issue_read;

  logic             first_valid;
  logic             first_update;
  logic [7:0]       first_channel;
  logic [31:0]      first_bytes;
  logic             second_valid;
  logic             second_update;
  logic [7:0]       second_channel;
  logic [31:0]      second_bytes;

  logic [31:0]      stored;
  logic [31:0]      base;
  logic [31:0]      sum;
  logic             written_valid;
  logic [7:0]       written_channel;
  logic [31:0]      written_value;
  logic             write_back;

  // update queue
  assign update_ready = !clearing && queue_count != 2'd2;
  assign queue_push = update_valid && update_ready;
  assign queue_pop = issue_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_channel[0] <= queue_channel[1];
      queue_bytes[0] <= queue_bytes[1];
    end
    if (queue_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue_channel[0] <= update_channel;
        queue_bytes[0] <= update_bytes;
      end else begin
        queue_channel[1] <= update_channel;
        queue_bytes[1] <= update_bytes;
      end
    end
  end

  // the write of an update goes two cycles after its read, and register
  // reads take precedence over new update reads
  assign write_back = second_valid && second_update;
  assign issue_read = !clearing && !write_back && read_valid;
  assign issue_update = !clearing && !write_back && !read_valid && queue_count != 2'd0;
  assign read_taken = issue_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= issue_read || issue_update;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_update <= issue_update;
    first_channel <= issue_update ? queue_channel[0] : read_channel;
    first_bytes <= queue_bytes[0];
    second_update <= first_update;
    second_channel <= first_channel;
    second_bytes <= first_bytes;
  end

  // read data register, straight from the macro
  always_ff @(posedge clk) begin
    stored <= sram_rdata;
  end

  // a write issued the cycle after this read was missed by it
  assign base = (written_valid && written_channel == second_channel) ? written_value : stored;
  assign sum = base + second_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_back;
    end
  end

  always_ff @(posedge clk) begin
    written_channel <= second_channel;
    written_value <= sum;
  end

  // macro port
  assign sram_enable = clearing || write_back || issue_read || issue_update;
  assign sram_write = clearing || write_back;
  assign sram_address = clearing ? clear_address : write_back ? second_channel : issue_update ? queue_channel[0] : read_channel;
  assign sram_wdata = clearing ? 32'd0 : sum;

  // register read result
  assign read_done = second_valid && !second_update;
  assign read_data = stored;

  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(queue_push && !queue_pop && queue_count == 2'd2));
  queue_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(queue_pop && queue_count == 2'd0));

endmodule
