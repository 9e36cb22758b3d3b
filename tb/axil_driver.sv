module axil_driver (
  input  logic        clock,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // outputs change 1 ns after the core_clk edge
  logic drive_awvalid;
  logic [11:0] drive_awaddr;
  logic drive_wvalid;
  logic [31:0] drive_wdata;
  logic [3:0] drive_wstrb;
  logic drive_bready;
  logic drive_arvalid;
  logic [11:0] drive_araddr;
  logic drive_rready;

  assign #2 awvalid = drive_awvalid;
  assign #2 awaddr = drive_awaddr;
  assign #2 wvalid = drive_wvalid;
  assign #2 wdata = drive_wdata;
  assign #2 wstrb = drive_wstrb;
  assign #2 bready = drive_bready;
  assign #2 arvalid = drive_arvalid;
  assign #2 araddr = drive_araddr;
  assign #2 rready = drive_rready;

  int errors = 0;
  int printed = 0;
  int writes_issued = 0;
  int reads_issued = 0;
  int write_responses = 0;
  int read_responses = 0;
  int release_edges = 0;
  longint edges = 0;

  function void error(string text);
    errors = errors + 1;
    if (printed < 20) begin
      $display("ERROR at %0t ns: register port: %s", $time, text);
      printed = printed + 1;
    end
  endfunction

  function bit in_reset();
    return !rst_n || !aresetn;
  endfunction

  // one access; done is 0 when a reset cut it short
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output bit done);
    bit address_taken;
    bit data_taken;
    done = 1'b0;
    if (in_reset()) return;
    writes_issued = writes_issued + 1;
    drive_awvalid <= 1'b1;
    drive_awaddr <= address;
    drive_wvalid <= 1'b1;
    drive_wdata <= data;
    drive_wstrb <= strobe;
    drive_bready <= 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    forever begin
      @(posedge clock or negedge rst_n or negedge aresetn);
      if (in_reset()) break;
      if (aclk !== 1'b0) continue;
      if (awvalid && awready) begin
        address_taken = 1'b1;
        drive_awvalid <= 1'b0;
      end
      if (wvalid && wready) begin
        data_taken = 1'b1;
        drive_wvalid <= 1'b0;
      end
      if (bvalid && bready) begin
        if (!address_taken || !data_taken) error($sformatf("write response to %03x before its address and data", address));
        if (bresp != 2'b00) error($sformatf("write response %0d to %03x", bresp, address));
        done = 1'b1;
        break;
      end
    end
    drive_awvalid <= 1'b0;
    drive_wvalid <= 1'b0;
    drive_bready <= 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit done);
    bit address_taken;
    done = 1'b0;
    data = 32'd0;
    if (in_reset()) return;
    reads_issued = reads_issued + 1;
    drive_arvalid <= 1'b1;
    drive_araddr <= address;
    drive_rready <= 1'b1;
    address_taken = 1'b0;
    forever begin
      @(posedge clock or negedge rst_n or negedge aresetn);
      if (in_reset()) break;
      if (aclk !== 1'b0) continue;
      if (arvalid && arready) begin
        address_taken = 1'b1;
        drive_arvalid <= 1'b0;
      end
      if (rvalid && rready) begin
        if (!address_taken) error($sformatf("read data from %03x before its address", address));
        if (rresp != 2'b00) error($sformatf("read response %0d from %03x", rresp, address));
        data = rdata;
        done = 1'b1;
        break;
      end
    end
    drive_arvalid <= 1'b0;
    drive_rready <= 1'b0;
  endtask

  // nothing is accepted in reset, nor for two edges after s_axil_aresetn rises
  always @(posedge clock or negedge aresetn) begin
    if (!aresetn) begin
      release_edges <= 0;
    end else if (aclk === 1'b0 && rst_n) begin
      edges <= edges + 1;
      if (release_edges < 3) release_edges <= release_edges + 1;
      if (release_edges < 2 && (awready || wready || arready || bvalid || rvalid)) begin
        error($sformatf("ready or valid %0d%0d%0d%0d%0d on edge %0d after s_axil_aresetn rose",
                        awready, wready, arready, bvalid, rvalid, release_edges + 1));
      end
    end
  end

  // responses taken, sampled a core cycle ahead of each rising edge of aclk, which stops in reset
  bit write_handshake;
  bit read_handshake;

  always @(posedge clock) begin
    write_handshake = bvalid && bready;
    read_handshake = rvalid && rready;
  end

  always @(posedge aclk) begin
    if (write_handshake) write_responses = write_responses + 1;
    if (read_handshake) read_responses = read_responses + 1;
    if (write_responses > writes_issued) error("write response with no write issued");
    if (read_responses > reads_issued) error("read response with no read issued");
  end

  initial begin
    drive_awvalid = 1'b0;
    drive_awaddr = 12'd0;
    drive_wvalid = 1'b0;
    drive_wdata = 32'd0;
    drive_wstrb = 4'd0;
    drive_bready = 1'b0;
    drive_arvalid = 1'b0;
    drive_araddr = 12'd0;
    drive_rready = 1'b0;
  end

endmodule
