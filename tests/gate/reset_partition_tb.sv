`timescale 1ns/1ps

module reset_partition_tb;

  // the minimum length of rst_n in the Langholm-CMP interface manual, section Resets
  localparam int RESET_CYCLES = 16;
  localparam real PERIOD = 6.667;
  localparam int CHECK_CYCLES = 16;

  int failures;
  bit reported [string];

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;
  logic        ing_valid = 1'b0;
  logic [0:0]  ing_lane = 'x;
  logic [15:0] ing_data = 'x;
  logic [1:0]  ing_keep = 'x;
  logic        ing_last = 'x;
  wire  [1:0]  ing_credit;
  wire         egr_valid;
  wire  [0:0]  egr_lane;
  wire  [15:0] egr_data;
  wire  [1:0]  egr_keep;
  wire         egr_last;
  logic [1:0]  egr_credit = '0;
  logic        ctx_cmd_valid = 1'b0;
  logic        ctx_cmd_unload = 1'b0;
  logic        ctx_cmd_load = 1'b0;
  logic        ctx_cmd_clear = 1'b0;
  logic        ctx_load_valid = 1'b0;
  logic [63:0] ctx_load_data = 'x;
  wire         ctx_load_credit;
  wire         ctx_unload_valid;
  wire  [63:0] ctx_unload_data;
  logic        ctx_unload_credit = 1'b0;
  wire         ctx_done;
  logic        ctl_bind_valid = 1'b0;
  logic [0:0]  ctl_bind_lane = 'x;
  logic [31:0] ctl_bind_state = 'x;
  wire         ctl_end_valid;
  wire  [0:0]  ctl_end_lane;
  wire  [31:0] ctl_end_state;

  lzjh_partition dut (.*);

  always #(PERIOD / 2) core_clk = !core_clk;

  task automatic check(string name, logic [1:0] value, int cycle);
    if ($isunknown(value) && !reported.exists(name)) begin
      $display("RESET lzjh_partition: %s is unknown (%b) in cycle %0d after the release", name, value, cycle);
      reported[name] = 1'b1;
      failures++;
    end
  endtask

  // The flops start unknown, the data inputs stay unknown and every valid, credit and command
  // input is low.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;

    // control outputs in every cycle after the release
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      check("ing_credit", ing_credit, cycle);
      check("egr_valid", egr_valid, cycle);
      check("egr_last", egr_last, cycle);
      check("ctx_load_credit", ctx_load_credit, cycle);
      check("ctx_unload_valid", ctx_unload_valid, cycle);
      check("ctx_done", ctx_done, cycle);
      check("ctl_end_valid", ctl_end_valid, cycle);
    end
    $display("RESET lzjh_partition %s: reset of %0d cycles, %0d failures in the %0d cycles after it",
      failures == 0 ? "PASS" : "FAIL", RESET_CYCLES, failures, CHECK_CYCLES);
    $finish;
  end

endmodule
