module cmp_registers (
  input  logic        axil_clk,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axil_rst_n,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_irq,
  output logic        control_enable,
  output logic [11:0] ctx_base,
  input  logic [31:0] status,
  input  logic        error_valid,
  input  logic [7:0]  error_channel,
  input  logic [1:0]  error_response,
  input  logic        error_write,
  output logic        channel_reset_valid,
  output logic [7:0]  channel_reset_channel,
  output logic        count_read_valid,
  output logic        count_read_select,
  output logic [7:0]  count_read_channel,
  input  logic        count_read_ready,
  input  logic        count_read_done,
  input  logic [31:0] count_read_data
);

  localparam logic [31:0] IDENTIFIER = 32'h4c43_0100;

  localparam logic [2:0] ADDRESS_ID = 3'd0;
  localparam logic [2:0] ADDRESS_CONTROL = 3'd1;
  localparam logic [2:0] ADDRESS_CTX_BASE = 3'd2;
  localparam logic [2:0] ADDRESS_STATUS = 3'd3;
  localparam logic [2:0] ADDRESS_IRQ_STATUS = 3'd4;
  localparam logic [2:0] ADDRESS_IRQ_ENABLE = 3'd5;
  localparam logic [2:0] ADDRESS_ERROR_INFO = 3'd6;
  localparam logic [2:0] ADDRESS_CHANNEL_RESET = 3'd7;

  // transfers between the clocks rely only on axil_clk rising with every
  // second rising edge of core_clk. An axil_clk register holds for two core
  // cycles, so a core register that follows it sees each change exactly once,
  // and each event to the core is a toggle turned into one pulse there. Core
  // registers read on axil_clk change only on core edges.

  logic        running;
  logic        port_open;

  logic        write_address_accept;
  logic        write_data_accept;
  logic        write_address_held;
  logic [9:0]  write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_fire;
  logic        write_cut;
  logic        write_block;
  logic        write_response;

  logic        read_fire;
  logic        read_waiting;
  logic        read_response;
  logic [31:0] read_value;

  logic        irq_enable;
  logic        irq_clear_toggle;
  logic        irq_clear_seen;
  logic        irq_clear;
  logic        error_pending;
  logic [7:0]  error_info_channel;
  logic [1:0]  error_info_response;
  logic        error_info_write;

  logic        channel_reset_toggle;
  logic        channel_reset_seen;
  logic [7:0]  channel_reset_number;

  logic        count_request_toggle;
  logic        count_request_seen;
  logic        count_select;
  logic [7:0]  count_channel;
  logic        count_done_toggle;
  logic        count_done_seen;
  logic        count_done;
  logic [31:0] count_value;

  // The handshake registers take s_axil_aresetn synchronously and keep
  // their state through rst_n. The configuration samples them, and an
  // asynchronous clear could fall in its setup window and leave a write half
  // taken. A transfer that rst_n cuts short is answered after the release.
  always_ff @(posedge axil_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= axil_rst_n;
    end
  end

  // axil_clk stops in reset and may not yet have run after power-up, so the
  // readies are masked with running and the port reset, and the accept
  // logic uses only running, to keep the reset's asynchronous edge out of
  // its decisions. The master is not reset with rst_n, so the response
  // valids are masked with the port reset alone and stay offered through it.
  assign port_open = running && axil_rst_n;

  // write address and data
  assign s_axil_awready = port_open && !write_address_held;
  assign s_axil_wready = port_open && !write_data_held;
  assign s_axil_bvalid = axil_rst_n && write_response;
  assign write_address_accept = s_axil_awvalid && running && !write_address_held;
  assign write_data_accept = s_axil_wvalid && running && !write_data_held;
  assign write_fire = write_address_held && write_data_held && !write_response;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_response <= 1'b0;
    end else begin
      if (write_address_accept) begin
        write_address_held <= 1'b1;
      end else if (write_fire) begin
        write_address_held <= 1'b0;
      end
      if (write_data_accept) begin
        write_data_held <= 1'b1;
      end else if (write_fire) begin
        write_data_held <= 1'b0;
      end
      if (write_fire) begin
        write_response <= 1'b1;
      end else if (s_axil_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // a write taken in part before rst_n is answered but not carried out
  always_ff @(posedge axil_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_cut <= 1'b1;
    end else if (!axil_rst_n || write_fire || !(write_address_held || write_data_held)) begin
      write_cut <= 1'b0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (write_address_accept) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (write_data_accept) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  assign s_axil_bresp = 2'b00;

  // configuration
  assign write_block = write_fire && !write_cut && write_address[9:3] == 7'd0;

  always_ff @(posedge axil_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control_enable <= 1'b0;
      ctx_base <= 12'd0;
      irq_enable <= 1'b0;
      irq_clear_toggle <= 1'b0;
      channel_reset_toggle <= 1'b0;
    end else if (write_block) begin
      case (write_address[2:0])
        ADDRESS_CONTROL: begin
          if (write_strobe[0]) begin
            control_enable <= write_data[0];
          end
        end
        ADDRESS_CTX_BASE: begin
          if (write_strobe[2]) begin
            ctx_base[3:0] <= write_data[23:20];
          end
          if (write_strobe[3]) begin
            ctx_base[11:4] <= write_data[31:24];
          end
        end
        ADDRESS_IRQ_STATUS: begin
          if (write_strobe[0] && write_data[0]) begin
            irq_clear_toggle <= !irq_clear_toggle;
          end
        end
        ADDRESS_IRQ_ENABLE: begin
          if (write_strobe[0]) begin
            irq_enable <= write_data[0];
          end
        end
        ADDRESS_CHANNEL_RESET: begin
          if (write_strobe[0]) begin
            channel_reset_toggle <= !channel_reset_toggle;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge axil_clk) begin
    if (write_block && write_address[2:0] == ADDRESS_CHANNEL_RESET && write_strobe[0]) begin
      channel_reset_number <= write_data[7:0];
    end
  end

  // channel reset pulse
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      channel_reset_seen <= 1'b0;
      channel_reset_valid <= 1'b0;
    end else begin
      channel_reset_seen <= channel_reset_toggle;
      channel_reset_valid <= channel_reset_toggle != channel_reset_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (channel_reset_toggle != channel_reset_seen) begin
      channel_reset_channel <= channel_reset_number;
    end
  end

  // context error capture. An error in the core cycle of a clear counts as
  // after it, so that it is never lost.
  assign irq_clear = irq_clear_toggle != irq_clear_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_clear_seen <= 1'b0;
      error_pending <= 1'b0;
      error_info_channel <= 8'd0;
      error_info_response <= 2'd0;
      error_info_write <= 1'b0;
    end else begin
      irq_clear_seen <= irq_clear_toggle;
      if (error_valid && (!error_pending || irq_clear)) begin
        error_pending <= 1'b1;
        error_info_channel <= error_channel;
        error_info_response <= error_response;
        error_info_write <= error_write;
      end else if (irq_clear) begin
        error_pending <= 1'b0;
        error_info_channel <= 8'd0;
        error_info_response <= 2'd0;
        error_info_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s_axil_irq <= 1'b0;
    end else begin
      s_axil_irq <= error_pending && irq_enable;
    end
  end

  // counter window request, one at a time. A request cut short by the port
  // reset completes in three axil_clk cycles, before the synchronized reset
  // can let a new one in, so a late result is never taken for a new request.
  assign count_done = count_done_toggle != count_done_seen;

  always_ff @(posedge axil_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_request_toggle <= 1'b0;
      count_done_seen <= 1'b0;
    end else begin
      if (read_fire && s_axil_araddr[11]) begin
        count_request_toggle <= !count_request_toggle;
      end
      count_done_seen <= count_done_toggle;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_fire && s_axil_araddr[11]) begin
      count_select <= s_axil_araddr[10];
      count_channel <= s_axil_araddr[9:2];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_request_seen <= 1'b0;
      count_read_valid <= 1'b0;
      count_done_toggle <= 1'b0;
    end else begin
      count_request_seen <= count_request_toggle;
      if (count_request_toggle != count_request_seen) begin
        count_read_valid <= 1'b1;
      end else if (count_read_ready) begin
        count_read_valid <= 1'b0;
      end
      if (count_read_done) begin
        count_done_toggle <= !count_done_toggle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (count_request_toggle != count_request_seen) begin
      count_read_select <= count_select;
      count_read_channel <= count_channel;
    end
    if (count_read_done) begin
      count_value <= count_read_data;
    end
  end

  // read address and data
  assign s_axil_arready = port_open && !read_waiting && !read_response;
  assign s_axil_rvalid = axil_rst_n && read_response;
  assign read_fire = s_axil_arvalid && running && !read_waiting && !read_response;

  always_comb begin
    read_value = 32'd0;
    if (s_axil_araddr[11:5] == 7'd0) begin
      case (s_axil_araddr[4:2])
        ADDRESS_ID: read_value = IDENTIFIER;
        ADDRESS_CONTROL: read_value = {31'd0, control_enable};
        ADDRESS_CTX_BASE: read_value = {ctx_base, 20'd0};
        ADDRESS_STATUS: read_value = status;
        ADDRESS_IRQ_STATUS: read_value = {31'd0, error_pending};
        ADDRESS_IRQ_ENABLE: read_value = {31'd0, irq_enable};
        ADDRESS_ERROR_INFO: read_value = {error_pending, 20'd0, error_info_write, error_info_response, error_info_channel};
        default: read_value = 32'd0;
      endcase
    end
  end

  // rst_n drops a counter request under way, so a counter read that it cuts
  // short ends at the next edge of axil_clk and reads 0
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      read_waiting <= 1'b0;
      read_response <= 1'b0;
    end else begin
      if (read_fire) begin
        read_waiting <= s_axil_araddr[11];
        read_response <= !s_axil_araddr[11];
      end else if (read_waiting && (count_done || !running)) begin
        read_waiting <= 1'b0;
        read_response <= 1'b1;
      end else if (s_axil_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_fire) begin
      s_axil_rdata <= read_value;
    end else if (read_waiting && (count_done || !running)) begin
      s_axil_rdata <= running ? count_value : 32'd0;
    end
  end

  assign s_axil_rresp = 2'b00;

  // The reset mask only closes the port. At the release of either reset
  // running is still clear, so the ports change only on axil_clk edges.
`ifndef SYNTHESIS
  register_mask_release : assert property (@(posedge core_clk) $rose(core_rst_n && axil_rst_n) |-> !running);
`endif

endmodule
