module cmp_byte_counters (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ready,
  input  logic        input_valid,
  input  logic [7:0]  input_channel,
  input  logic [31:0] input_bytes,
  output logic        input_ready,
  input  logic        output_valid,
  input  logic [7:0]  output_channel,
  input  logic [31:0] output_bytes,
  output logic        output_ready,
  input  logic        read_valid,
  input  logic        read_select,
  input  logic [7:0]  read_channel,
  output logic        read_ready,
  output logic        read_done,
  output logic [31:0] read_data
);

  logic        clearing;
  logic [7:0]  clear_address;

  logic        request_pending;
  logic        request_issued;
  logic        request_select;
  logic [7:0]  request_channel;

  logic        input_read_valid;
  logic        input_read_taken;
  logic        input_read_done;
  logic [31:0] input_read_data;
  logic        output_read_valid;
  logic        output_read_taken;
  logic        output_read_done;
  logic [31:0] output_read_data;

  logic        input_sram_enable;
  logic        input_sram_write;
  logic [7:0]  input_sram_address;
  logic [31:0] input_sram_wdata;
  logic [31:0] input_sram_rdata;
  logic        output_sram_enable;
  logic        output_sram_write;
  logic [7:0]  output_sram_address;
  logic [31:0] output_sram_wdata;
  logic [31:0] output_sram_rdata;

  // clearing sweep after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff) begin
        clearing <= 1'b0;
      end
    end
  end

  assign ready = !clearing;

  // register read request, one at a time
  assign read_ready = !clearing && !request_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_issued <= 1'b0;
    end else begin
      if (read_valid && read_ready) begin
        request_pending <= 1'b1;
      end else if (read_done) begin
        request_pending <= 1'b0;
      end
      if (input_read_taken || output_read_taken) begin
        request_issued <= 1'b1;
      end else if (read_done) begin
        request_issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_ready) begin
      request_select <= read_select;
      request_channel <= read_channel;
    end
  end

  assign input_read_valid = request_pending && !request_issued && !request_select;
  assign output_read_valid = request_pending && !request_issued && request_select;
  assign read_done = input_read_done || output_read_done;
  assign read_data = request_select ? output_read_data : input_read_data;

  // input bytes
  cmp_counter_bank u_input (
    .clk(clk),
    .rst_n(rst_n),
    .clearing(clearing),
    .clear_address(clear_address),
    .update_valid(input_valid),
    .update_channel(input_channel),
    .update_bytes(input_bytes),
    .update_ready(input_ready),
    .read_valid(input_read_valid),
    .read_channel(request_channel),
    .read_taken(input_read_taken),
    .read_done(input_read_done),
    .read_data(input_read_data),
    .sram_enable(input_sram_enable),
    .sram_write(input_sram_write),
    .sram_address(input_sram_address),
    .sram_wdata(input_sram_wdata),
    .sram_rdata(input_sram_rdata)
  );

  sram_256x32 u_input_count (
    .clk(clk),
    .enable(input_sram_enable),
    .write(input_sram_write),
    .address(input_sram_address),
    .wdata(input_sram_wdata),
    .mask(32'hffff_ffff),
    .rdata(input_sram_rdata)
  );

  // output bytes
  cmp_counter_bank u_output (
    .clk(clk),
    .rst_n(rst_n),
    .clearing(clearing),
    .clear_address(clear_address),
    .update_valid(output_valid),
    .update_channel(output_channel),
    .update_bytes(output_bytes),
    .update_ready(output_ready),
    .read_valid(output_read_valid),
    .read_channel(request_channel),
    .read_taken(output_read_taken),
    .read_done(output_read_done),
    .read_data(output_read_data),
    .sram_enable(output_sram_enable),
    .sram_write(output_sram_write),
    .sram_address(output_sram_address),
    .sram_wdata(output_sram_wdata),
    .sram_rdata(output_sram_rdata)
  );

  sram_256x32 u_output_count (
    .clk(clk),
    .enable(output_sram_enable),
    .write(output_sram_write),
    .address(output_sram_address),
    .wdata(output_sram_wdata),
    .mask(32'hffff_ffff),
    .rdata(output_sram_rdata)
  );

endmodule
