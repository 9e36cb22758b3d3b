`timescale 1ns / 10ps

module tb_partition;
  import lzjh_pkg::*;

  localparam int PARTITION_LANES = LANES_PER_PARTITION;
  localparam int TIMEOUT_CYCLES = 2000000;

  typedef struct {
    bit             is_bind;
    logic [15:0]    data;
    logic [1:0]     keep;
    logic           last;
    encoder_state_t state;
  } item_t;

  // clock, reset and ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [3:0]             scan_in = '0;
  logic [3:0]             scan_out;
  logic                   ing_valid = 1'b0;
  logic [LANE_BITS-1:0]   ing_lane = '0;
  logic [15:0]            ing_data = '0;
  logic [1:0]             ing_keep = '0;
  logic                   ing_last = 1'b0;
  logic [PARTITION_LANES-1:0]       ing_credit;
  logic                   egr_valid;
  logic [LANE_BITS-1:0]   egr_lane;
  logic [15:0]            egr_data;
  logic [1:0]             egr_keep;
  logic                   egr_last;
  logic [PARTITION_LANES-1:0]       egr_credit = '0;
  logic                   ctx_cmd_valid = 1'b0;
  logic                   ctx_cmd_unload = 1'b0;
  logic                   ctx_cmd_load = 1'b0;
  logic                   ctx_cmd_clear = 1'b0;
  logic                   ctx_load_valid = 1'b0;
  logic [63:0]            ctx_load_data = '0;
  logic                   ctx_load_credit;
  logic                   ctx_unload_valid;
  logic [63:0]            ctx_unload_data;
  logic                   ctx_unload_credit = 1'b0;
  logic                   ctx_done;
  logic                   ctl_bind_valid = 1'b0;
  logic [LANE_BITS-1:0]   ctl_bind_lane = '0;
  logic [31:0]            ctl_bind_state = '0;
  logic                   ctl_end_valid;
  logic [LANE_BITS-1:0]   ctl_end_lane;
  logic [31:0]            ctl_end_state;

  always #4 clk = ~clk;

  lzjh_partition dut (
    .core_clk          (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ing_valid         (ing_valid),
    .ing_lane          (ing_lane),
    .ing_data          (ing_data),
    .ing_keep          (ing_keep),
    .ing_last          (ing_last),
    .ing_credit        (ing_credit),
    .egr_valid         (egr_valid),
    .egr_lane          (egr_lane),
    .egr_data          (egr_data),
    .egr_keep          (egr_keep),
    .egr_last          (egr_last),
    .egr_credit        (egr_credit),
    .ctx_cmd_valid     (ctx_cmd_valid),
    .ctx_cmd_unload    (ctx_cmd_unload),
    .ctx_cmd_load      (ctx_cmd_load),
    .ctx_cmd_clear     (ctx_cmd_clear),
    .ctx_load_valid    (ctx_load_valid),
    .ctx_load_data     (ctx_load_data),
    .ctx_load_credit   (ctx_load_credit),
    .ctx_unload_valid  (ctx_unload_valid),
    .ctx_unload_data   (ctx_unload_data),
    .ctx_unload_credit (ctx_unload_credit),
    .ctx_done          (ctx_done),
    .ctl_bind_valid    (ctl_bind_valid),
    .ctl_bind_lane     (ctl_bind_lane),
    .ctl_bind_state    (ctl_bind_state),
    .ctl_end_valid     (ctl_end_valid),
    .ctl_end_lane      (ctl_end_lane),
    .ctl_end_state     (ctl_end_state)
  );

  // plan state
  item_t       lane_queue [PARTITION_LANES][$];
  logic [7:0]  expected_bytes [PARTITION_LANES][$];
  int          expected_lengths [PARTITION_LANES][$];
  logic [7:0]  received_bytes [PARTITION_LANES][$];
  logic [63:0] load_words [$];
  logic [63:0] unload_expected [$];

  int          errors = 0;
  int          cycle = 0;
  bit          corrupt = 1'b0;
  bit          checking = 1'b0;
  bit          full_rate = 1'b0;

  int          ing_credits [PARTITION_LANES];
  int          egr_outstanding [PARTITION_LANES];
  int          load_credits = CONTEXT_CREDITS;
  int          unload_outstanding = 0;
  int          unload_received = 0;
  int          unload_credit_hold = 0;
  int          egress_hold = 0;
  int          packets_checked = 0;
  int          words_moved = 0;

  bit          end_seen = 1'b0;
  logic [LANE_BITS-1:0] end_lane_seen;
  logic [31:0] end_state_seen;
  bit          done_seen = 1'b0;
  int          same_cycle_lane = -1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ingress and bind driver
  int rr_lane = 0;
  always @(posedge clk) begin
    int bind_lane;
    bit sent;
    cycle++;
    ing_valid <= 1'b0;
    ctl_bind_valid <= 1'b0;
    for (int lane = 0; lane < PARTITION_LANES; lane++) begin
      if (checking && ing_credit[lane]) begin
        ing_credits[lane]++;
        if (ing_credits[lane] > INGRESS_CREDITS) begin
          fail($sformatf("lane %0d returned too many ingress credits", lane));
        end
      end
    end
    bind_lane = -1;
    if (rst_n) begin
      for (int lane = 0; lane < PARTITION_LANES; lane++) begin
        if (bind_lane < 0 && lane_queue[lane].size() != 0 && lane_queue[lane][0].is_bind) begin
          ctl_bind_valid <= 1'b1;
          ctl_bind_lane <= LANE_BITS'(lane);
          ctl_bind_state <= lane_queue[lane][0].state;
          void'(lane_queue[lane].pop_front());
          bind_lane = lane;
        end
      end
      sent = 1'b0;
      // a lane's first transfer after its bind goes in the bind's cycle only in the same-cycle style
      for (int offset = 0; offset < PARTITION_LANES; offset++) begin
        int lane;
        bit allowed;
        lane = (rr_lane + offset) % PARTITION_LANES;
        if (lane == bind_lane) begin
          allowed = lane == same_cycle_lane;
        end else begin
          allowed = $urandom_range(0, 3) != 0;
        end
        if (!sent && allowed && lane_queue[lane].size() != 0 && !lane_queue[lane][0].is_bind
            && ing_credits[lane] > 0) begin
          ing_valid <= 1'b1;
          ing_lane <= LANE_BITS'(lane);
          ing_data <= lane_queue[lane][0].data;
          ing_keep <= lane_queue[lane][0].keep;
          ing_last <= lane_queue[lane][0].last;
          void'(lane_queue[lane].pop_front());
          ing_credits[lane]--;
          sent = 1'b1;
        end
      end
      rr_lane = (rr_lane + 1) % PARTITION_LANES;
    end
  end

  // egress checker and credit return
  always @(posedge clk) begin
    egr_credit <= '0;
    if (checking && egr_valid) begin
      int lane;
      lane = int'(egr_lane);
      egr_outstanding[lane]++;
      if (egr_outstanding[lane] > EGRESS_CREDITS) begin
        fail($sformatf("lane %0d sent beyond its egress credits", lane));
      end
      received_bytes[lane].push_back(egr_data[7:0]);
      if (egr_keep == 2'b11) begin
        received_bytes[lane].push_back(egr_data[15:8]);
      end else if (egr_keep != 2'b01) begin
        fail($sformatf("lane %0d egress keep %b", lane, egr_keep));
      end
      if (egr_last) begin
        if (expected_lengths[lane].size() == 0) begin
          fail($sformatf("unexpected packet output on lane %0d", lane));
          received_bytes[lane].delete();
        end else begin
          int length;
          bit same;
          length = expected_lengths[lane].pop_front();
          same = received_bytes[lane].size() == length;
          for (int i = 0; i < length; i++) begin
            if (same && received_bytes[lane][i] != expected_bytes[lane][i]) begin
              same = 1'b0;
            end
          end
          if (!same) begin
            fail($sformatf("lane %0d packet output of %0d bytes differs from the expected %0d bytes",
                           lane, received_bytes[lane].size(), length));
          end
          for (int i = 0; i < length && expected_bytes[lane].size() != 0; i++) begin
            void'(expected_bytes[lane].pop_front());
          end
          received_bytes[lane].delete();
          packets_checked++;
        end
      end
    end
    if (egress_hold > 0) begin
      egress_hold--;
    end else if ($urandom_range(0, 199) == 0) begin
      egress_hold = $urandom_range(20, 200);
    end else begin
      for (int lane = 0; lane < PARTITION_LANES; lane++) begin
        if (egr_outstanding[lane] > 0 && $urandom_range(0, 1) == 1) begin
          egr_credit[lane] <= 1'b1;
          egr_outstanding[lane]--;
        end
      end
    end
  end

  // context link
  always @(posedge clk) begin
    ctx_load_valid <= 1'b0;
    ctx_unload_credit <= 1'b0;
    if (checking && ctx_load_credit) begin
      load_credits++;
      if (load_credits > CONTEXT_CREDITS) begin
        fail("too many load credits returned");
      end
    end
    if (load_words.size() != 0 && load_credits > 0 && (full_rate || $urandom_range(0, 3) != 0)) begin
      ctx_load_valid <= 1'b1;
      ctx_load_data <= load_words.pop_front();
      load_credits--;
    end
    if (checking && ctx_unload_valid) begin
      unload_outstanding++;
      unload_received++;
      if (unload_outstanding > CONTEXT_CREDITS) begin
        fail("unload word beyond the unload credits");
      end
      if (unload_expected.size() == 0) begin
        fail("unexpected unload word");
      end else begin
        logic [63:0] want;
        want = unload_expected.pop_front();
        if (ctx_unload_data !== want) begin
          fail($sformatf("unload word %0d is %h, expected %h", unload_received - 1, ctx_unload_data, want));
        end
      end
    end
    if (unload_credit_hold > 0) begin
      unload_credit_hold--;
    end else if (!full_rate && $urandom_range(0, 99) == 0) begin
      unload_credit_hold = $urandom_range(10, 60);
    end else if (unload_outstanding > 0 && (full_rate || $urandom_range(0, 2) != 0)) begin
      ctx_unload_credit <= 1'b1;
      unload_outstanding--;
    end
    if (checking && ctx_done) begin
      if (unload_expected.size() != 0) begin
        fail("ctx_done before the last unload word");
      end
      done_seen = 1'b1;
    end
    if (checking && ctl_end_valid) begin
      end_seen = 1'b1;
      end_lane_seen = ctl_end_lane;
      end_state_seen = ctl_end_state;
    end
  end

  // plan records
  int plan;

  function automatic logic [63:0] read_hex();
    logic [63:0] value;
    if ($fscanf(plan, "%h", value) != 1) begin
      $fatal(1, "plan ends early");
    end
    return value;
  endfunction

  task automatic read_packet();
    int lane;
    int length;
    int output_length;
    logic [7:0] data [$];
    lane = int'(read_hex());
    length = int'(read_hex());
    output_length = int'(read_hex());
    for (int i = 0; i < length; i++) begin
      data.push_back(8'(read_hex()));
    end
    for (int i = 0; i < output_length; i++) begin
      expected_bytes[lane].push_back(8'(read_hex()));
    end
    expected_lengths[lane].push_back(output_length);
    for (int i = 0; i < length; i += 2) begin
      item_t item;
      item.is_bind = 1'b0;
      item.data = {(i + 1 < length) ? data[i + 1] : 8'h00, data[i]};
      item.keep = (i + 1 < length) ? 2'b11 : 2'b01;
      item.last = (i + 2 >= length);
      item.state = '0;
      lane_queue[lane].push_back(item);
    end
  endtask

  task automatic shadow_operation();
    logic unload;
    logic load;
    logic clear;
    int start_cycle;
    unload = read_hex() != 0;
    load = read_hex() != 0;
    clear = read_hex() != 0;
    if (load) begin
      for (int word = 0; word < CONTEXT_WORDS; word++) begin
        load_words.push_back(read_hex());
      end
    end
    if (unload) begin
      for (int word = 0; word < CONTEXT_WORDS; word++) begin
        unload_expected.push_back(read_hex());
      end
      if (corrupt) begin
        unload_expected[200] = unload_expected[200] ^ 64'h1;
      end
    end
    unload_received = 0;
    done_seen = 1'b0;
    @(posedge clk);
    ctx_cmd_valid <= 1'b1;
    ctx_cmd_unload <= unload;
    ctx_cmd_load <= load;
    ctx_cmd_clear <= clear;
    start_cycle = cycle;
    @(posedge clk);
    ctx_cmd_valid <= 1'b0;
    while (!done_seen) begin
      @(posedge clk);
    end
    $display("cycle %0d: shadow operation unload %b load %b clear %b took %0d cycles",
             cycle, unload, load, clear, cycle - start_cycle);
    if (unload && unload_received != CONTEXT_WORDS) begin
      fail($sformatf("unload sent %0d words", unload_received));
    end
    if (unload_expected.size() != 0 || load_words.size() != 0) begin
      fail("shadow operation ended before its words were moved");
    end
    words_moved += (unload ? CONTEXT_WORDS : 0) + (load ? CONTEXT_WORDS : 0);
  endtask

  task automatic wait_lane_idle(input int lane);
    while (lane_queue[lane].size() != 0 || expected_lengths[lane].size() != 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  logic [31:0] end_expected;
  bit          end_checked;
  int          end_lane_expected;

  task automatic bind_record();
    item_t item;
    int style;
    end_lane_expected = int'(read_hex());
    item.state = encoder_state_t'(read_hex());
    end_checked = read_hex() != 0;
    end_expected = 32'(read_hex());
    style = int'(read_hex());
    if (style != 1) begin
      wait_lane_idle(end_lane_expected);
    end
    same_cycle_lane = (style == 2) ? end_lane_expected : -1;
    end_seen = 1'b0;
    item.is_bind = 1'b1;
    item.data = '0;
    item.keep = '0;
    item.last = 1'b0;
    lane_queue[end_lane_expected].push_back(item);
    $display("cycle %0d: bind lane %0d to state %h, style %0d", cycle, end_lane_expected, item.state, style);
  endtask

  task automatic wait_end();
    while (!end_seen) begin
      @(posedge clk);
    end
    if (int'(end_lane_seen) != end_lane_expected) begin
      fail($sformatf("ctl_end for lane %0d, expected %0d", end_lane_seen, end_lane_expected));
    end
    if (end_checked && end_state_seen != end_expected) begin
      fail($sformatf("ctl_end state %h, expected %h", end_state_seen, end_expected));
    end
  endtask

  initial begin
    string plan_name;
    string record;
    if (!$value$plusargs("plan=%s", plan_name)) begin
      $fatal(1, "no plan given");
    end
    corrupt = $test$plusargs("corrupt");
    full_rate = $test$plusargs("full_rate");
    plan = $fopen(plan_name, "r");
    if (plan == 0) begin
      $fatal(1, "cannot open the plan");
    end
    for (int lane = 0; lane < PARTITION_LANES; lane++) begin
      ing_credits[lane] = INGRESS_CREDITS;
      egr_outstanding[lane] = 0;
    end

    #1 rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    checking = 1'b1;
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    forever begin
      if ($fscanf(plan, "%s", record) != 1) begin
        $fatal(1, "plan has no end record");
      end
      if (record == "packet") begin
        read_packet();
      end else if (record == "shadow") begin
        shadow_operation();
      end else if (record == "bind") begin
        bind_record();
      end else if (record == "waitend") begin
        wait_end();
      end else if (record == "idle") begin
        for (int lane = 0; lane < PARTITION_LANES; lane++) begin
          wait_lane_idle(lane);
        end
      end else if (record == "end") begin
        break;
      end else begin
        $fatal(1, "unknown plan record %s", record);
      end
    end
    repeat (200) @(posedge clk);

    for (int lane = 0; lane < PARTITION_LANES; lane++) begin
      if (ing_credits[lane] != INGRESS_CREDITS) begin
        fail($sformatf("lane %0d holds %0d ingress credits at the end", lane, ing_credits[lane]));
      end
      if (egr_outstanding[lane] != 0) begin
        fail($sformatf("lane %0d has %0d egress words without credit return", lane, egr_outstanding[lane]));
      end
      if (expected_lengths[lane].size() != 0) begin
        fail($sformatf("lane %0d still owes %0d packets", lane, expected_lengths[lane].size()));
      end
    end
    if (load_credits != CONTEXT_CREDITS) begin
      fail($sformatf("%0d load credits at the end", load_credits));
    end
    $display("%0d packets and %0d context words checked", packets_checked, words_moved);
    if (errors == 0) begin
      $display("partition: 1 passed, 0 failed");
    end else begin
      $display("partition: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "partition test failed");
    end
    $finish;
  end

  initial begin
    while (cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    $display("partition: 0 passed, 1 failed (timeout)");
    $fatal(1, "partition test timed out");
  end

endmodule
