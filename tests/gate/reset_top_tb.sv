`timescale 1ns/1ps

module reset_top_tb;

  // the minimum length of rst_n in the Langholm-CMP interface manual, section Resets
  localparam int RESET_CYCLES = 16;
  localparam real PERIOD = 6.667;
  localparam int AXIL_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 48;

  int failures;
  bit reported [string];

  logic        core_clk = 1'b0;
  logic        rst_n;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        in_valid = 1'b0;
  wire         in_ready;
  logic [63:0] in_data = 'x;
  logic [7:0]  in_keep = 'x;
  logic [7:0]  in_channel = 'x;
  logic        in_last = 'x;
  logic        in_hint = 'x;
  wire         out_valid;
  logic        out_ready = 1'b0;
  wire  [63:0] out_data;
  wire  [7:0]  out_keep;
  wire  [7:0]  out_channel;
  wire         out_last;
  wire         m_axi_awvalid;
  logic        m_axi_awready = 1'b0;
  wire  [31:0] m_axi_awaddr;
  wire  [7:0]  m_axi_awlen;
  wire  [2:0]  m_axi_awsize;
  wire  [1:0]  m_axi_awburst;
  wire         m_axi_wvalid;
  logic        m_axi_wready = 1'b0;
  wire  [63:0] m_axi_wdata;
  wire  [7:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  logic        m_axi_bvalid = 1'b0;
  wire         m_axi_bready;
  logic [1:0]  m_axi_bresp = 'x;
  wire         m_axi_arvalid;
  logic        m_axi_arready = 1'b0;
  wire  [31:0] m_axi_araddr;
  wire  [7:0]  m_axi_arlen;
  wire  [2:0]  m_axi_arsize;
  wire  [1:0]  m_axi_arburst;
  logic        m_axi_rvalid = 1'b0;
  wire         m_axi_rready;
  logic [63:0] m_axi_rdata = 'x;
  logic [1:0]  m_axi_rresp = 'x;
  logic        m_axi_rlast = 'x;
  wire         s_axil_aclk;
  logic        s_axil_aresetn;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [11:0] s_axil_awaddr = 'x;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0]  s_axil_wstrb = 'x;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  wire  [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  logic [11:0] s_axil_araddr = 'x;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_irq;

  langholm_cmp dut (.*);

  always #(PERIOD / 2) core_clk = !core_clk;

  task automatic check(string name, logic value, int cycle);
    if ($isunknown(value) && !reported.exists(name)) begin
      $display("RESET langholm_cmp: %s is unknown (%b) in cycle %0d after the release of rst_n", name, value, cycle);
      reported[name] = 1'b1;
      failures++;
    end
  endtask

  // The flops start unknown, the data inputs stay unknown and every valid and ready input is low.
  // s_axil_aresetn is asserted with rst_n and released after AXIL_RESET_CYCLES rising edges of
  // s_axil_aclk, which is stopped while rst_n is low.
  initial begin
    logic previous_aclk;
    int axil_edges;

    // Both resets fall from unknown just after time 0. A simulated asynchronous clear acts only at
    // an edge, and the port reset's synchronizer gets no clock edge before rst_n is released.
    #0.1;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;

    // control outputs in every cycle after the release
    previous_aclk = s_axil_aclk;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (previous_aclk === 1'b0 && s_axil_aclk === 1'b1) begin
        axil_edges++;
      end
      previous_aclk = s_axil_aclk;
      if (axil_edges == AXIL_RESET_CYCLES && !s_axil_aresetn) begin
        @(negedge s_axil_aclk);
        s_axil_aresetn = 1'b1;
        $display("RESET langholm_cmp: s_axil_aresetn released in cycle %0d after the release of rst_n", cycle);
      end
      check("in_ready", in_ready, cycle);
      check("out_valid", out_valid, cycle);
      check("out_last", out_last, cycle);
      check("m_axi_awvalid", m_axi_awvalid, cycle);
      check("m_axi_wvalid", m_axi_wvalid, cycle);
      check("m_axi_wlast", m_axi_wlast, cycle);
      check("m_axi_bready", m_axi_bready, cycle);
      check("m_axi_arvalid", m_axi_arvalid, cycle);
      check("m_axi_rready", m_axi_rready, cycle);
      check("s_axil_awready", s_axil_awready, cycle);
      check("s_axil_wready", s_axil_wready, cycle);
      check("s_axil_bvalid", s_axil_bvalid, cycle);
      check("s_axil_arready", s_axil_arready, cycle);
      check("s_axil_rvalid", s_axil_rvalid, cycle);
      check("s_axil_irq", s_axil_irq, cycle);
      check("s_axil_aclk", s_axil_aclk, cycle);
    end
    if (!s_axil_aresetn) begin
      $display("RESET langholm_cmp: s_axil_aclk made fewer than %0d rising edges", AXIL_RESET_CYCLES);
      failures++;
    end
    $display("RESET langholm_cmp %s: reset of %0d cycles, %0d failures in the %0d cycles after it",
      failures == 0 ? "PASS" : "FAIL", RESET_CYCLES, failures, CHECK_CYCLES);
    $finish;
  end

endmodule
