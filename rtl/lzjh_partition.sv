module lzjh_partition
  import lzjh_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  // scan ports are connected when the chains are inserted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           scan_en,
  input  logic [3:0]                     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                     scan_out,
  input  logic                           ing_valid,
  input  logic [LANE_BITS-1:0]           ing_lane,
  input  logic [15:0]                    ing_data,
  input  logic [1:0]                     ing_keep,
  input  logic                           ing_last,
  output logic [LANES_PER_PARTITION-1:0] ing_credit,
  output logic                           egr_valid,
  output logic [LANE_BITS-1:0]           egr_lane,
  output logic [15:0]                    egr_data,
  output logic [1:0]                     egr_keep,
  output logic                           egr_last,
  input  logic [LANES_PER_PARTITION-1:0] egr_credit,
  input  logic                           ctx_cmd_valid,
  input  logic                           ctx_cmd_unload,
  input  logic                           ctx_cmd_load,
  input  logic                           ctx_cmd_clear,
  input  logic                           ctx_load_valid,
  input  logic [63:0]                    ctx_load_data,
  output logic                           ctx_load_credit,
  output logic                           ctx_unload_valid,
  output logic [63:0]                    ctx_unload_data,
  input  logic                           ctx_unload_credit,
  output logic                           ctx_done,
  input  logic                           ctl_bind_valid,
  input  logic [LANE_BITS-1:0]           ctl_bind_lane,
  input  logic [31:0]                    ctl_bind_state,
  output logic                           ctl_end_valid,
  output logic [LANE_BITS-1:0]           ctl_end_lane,
  output logic [31:0]                    ctl_end_state
);

  localparam int SHADOW = LANES_PER_PARTITION;

  logic                           reset_n;

  logic                           ing_valid_q;
  logic [LANE_BITS-1:0]           ing_lane_q;
  logic [15:0]                    ing_data_q;
  logic [1:0]                     ing_keep_q;
  logic                           ing_last_q;
  logic [LANES_PER_PARTITION-1:0] egr_credit_q;
  logic                           cmd_valid_q;
  logic                           cmd_unload_q;
  logic                           cmd_load_q;
  logic                           cmd_clear_q;
  logic                           load_valid_q;
  logic [63:0]                    load_data_q;
  logic                           unload_credit_q;
  logic                           bind_valid_q;
  logic [LANE_BITS-1:0]           bind_lane_q;
  encoder_state_t                 bind_state_q;
  logic                           ing_clk;
  logic                           load_clk;
  logic                           bind_clk;

  logic [LANES_PER_PARTITION-1:0] lane_in_valid;
  logic [LANES_PER_PARTITION-1:0] lane_in_credit;
  logic [LANES_PER_PARTITION-1:0] lane_out_valid;
  logic [15:0]                    lane_out_data [LANES_PER_PARTITION];
  logic [1:0]                     lane_out_keep [LANES_PER_PARTITION];
  logic [LANES_PER_PARTITION-1:0] lane_out_last;
  logic [LANES_PER_PARTITION-1:0] lane_out_ready;
  logic [LANES_PER_PARTITION-1:0] lane_boundary;
  logic [LANES_PER_PARTITION-1:0] lane_resume;
  logic [LANES_PER_PARTITION-1:0] lane_start;
  encoder_state_t                 lane_state [LANES_PER_PARTITION];
  logic [LANES_PER_PARTITION-1:0] lane_history_enable;
  logic [LANES_PER_PARTITION-1:0] lane_history_write;
  logic [7:0]                     lane_history_address [LANES_PER_PARTITION];
  logic [31:0]                    lane_history_wdata [LANES_PER_PARTITION];
  logic [31:0]                    lane_history_mask [LANES_PER_PARTITION];
  logic [31:0]                    lane_history_rdata [LANES_PER_PARTITION];
  logic [LANES_PER_PARTITION-1:0] lane_trie_enable;
  logic [LANES_PER_PARTITION-1:0] lane_trie_write;
  logic [7:0]                     lane_trie_address [LANES_PER_PARTITION];
  logic [63:0]                    lane_trie_wdata [LANES_PER_PARTITION];
  logic [63:0]                    lane_trie_rdata [LANES_PER_PARTITION];

  logic                           shadow_history_enable;
  logic                           shadow_history_write;
  logic [7:0]                     shadow_history_address;
  logic [31:0]                    shadow_history_wdata;
  logic [31:0]                    shadow_history_rdata;
  logic                           shadow_trie_enable;
  logic                           shadow_trie_write;
  logic [7:0]                     shadow_trie_address;
  logic [63:0]                    shadow_trie_wdata;
  logic [63:0]                    shadow_trie_rdata;

  logic [LANES_PER_PARTITION:0]   slot_owner [SLOTS];
  logic [31:0]                    slot_history_rdata [SLOTS];
  logic [63:0]                    slot_trie_rdata [SLOTS];

  // reset
  reset_sync u_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  assign scan_out = '0;

  // port registers
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      ing_valid_q <= 1'b0;
      egr_credit_q <= '0;
      cmd_valid_q <= 1'b0;
      load_valid_q <= 1'b0;
      unload_credit_q <= 1'b0;
      bind_valid_q <= 1'b0;
    end else begin
      ing_valid_q <= ing_valid;
      egr_credit_q <= egr_credit;
      cmd_valid_q <= ctx_cmd_valid;
      load_valid_q <= ctx_load_valid;
      unload_credit_q <= ctx_unload_credit;
      bind_valid_q <= ctl_bind_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    cmd_unload_q <= ctx_cmd_unload;
    cmd_load_q <= ctx_cmd_load;
    cmd_clear_q <= ctx_cmd_clear;
  end

  clock_gate u_ing_gate (
    .clk       (core_clk),
    .enable    (ing_valid),
    .test_mode (test_mode),
    .gated_clk (ing_clk)
  );

  always_ff @(posedge ing_clk) begin
    ing_lane_q <= ing_lane;
    ing_data_q <= ing_data;
    ing_keep_q <= ing_keep;
    ing_last_q <= ing_last;
  end

  clock_gate u_load_gate (
    .clk       (core_clk),
    .enable    (ctx_load_valid),
    .test_mode (test_mode),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data_q <= ctx_load_data;
  end

  // the bind registers hold the lane and state until the lane is rebound
  clock_gate u_bind_gate (
    .clk       (core_clk),
    .enable    (ctl_bind_valid),
    .test_mode (test_mode),
    .gated_clk (bind_clk)
  );

  always_ff @(posedge bind_clk) begin
    bind_lane_q <= ctl_bind_lane;
    bind_state_q <= ctl_bind_state;
  end

  // lanes
  for (genvar lane = 0; lane < LANES_PER_PARTITION; lane++) begin : g_lane
    assign lane_in_valid[lane] = ing_valid_q & (ing_lane_q == LANE_BITS'(lane));

    lzjh_lane u_lane (
      .clk             (core_clk),
      .rst_n           (reset_n),
      .test_mode       (test_mode),
      .in_valid        (lane_in_valid[lane]),
      .in_data         (ing_data_q),
      .in_keep         (ing_keep_q),
      .in_last         (ing_last_q),
      .in_credit       (lane_in_credit[lane]),
      .out_valid       (lane_out_valid[lane]),
      .out_data        (lane_out_data[lane]),
      .out_keep        (lane_out_keep[lane]),
      .out_last        (lane_out_last[lane]),
      .out_ready       (lane_out_ready[lane]),
      .boundary        (lane_boundary[lane]),
      .resume          (lane_resume[lane]),
      .start           (lane_start[lane]),
      .start_state     (bind_state_q),
      .state           (lane_state[lane]),
      .history_enable  (lane_history_enable[lane]),
      .history_write   (lane_history_write[lane]),
      .history_address (lane_history_address[lane]),
      .history_wdata   (lane_history_wdata[lane]),
      .history_mask    (lane_history_mask[lane]),
      .history_rdata   (lane_history_rdata[lane]),
      .trie_enable     (lane_trie_enable[lane]),
      .trie_write      (lane_trie_write[lane]),
      .trie_address    (lane_trie_address[lane]),
      .trie_wdata      (lane_trie_wdata[lane]),
      .trie_rdata      (lane_trie_rdata[lane])
    );
  end

  // ingress credits
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      ing_credit <= '0;
    end else begin
      ing_credit <= lane_in_credit;
    end
  end

  // binding
  lzjh_binding u_binding (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .bind_valid     (bind_valid_q),
    .bind_lane      (bind_lane_q),
    .transfer_valid (lane_in_valid),
    .transfer_last  ({LANES_PER_PARTITION{ing_last_q}}),
    .boundary       (lane_boundary),
    .lane_state     (lane_state),
    .start          (lane_start),
    .resume         (lane_resume),
    .slot_owner     (slot_owner),
    .end_valid      (ctl_end_valid),
    .end_lane       (ctl_end_lane),
    .end_state      (ctl_end_state)
  );

  // slots with their request multiplexers
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        history_enable;
    logic        history_write;
    logic [7:0]  history_address;
    logic [31:0] history_wdata;
    logic [31:0] history_mask;
    logic        trie_enable;
    logic        trie_write;
    logic [7:0]  trie_address;
    logic [63:0] trie_wdata;

    always_comb begin
      history_enable = slot_owner[slot][SHADOW] & shadow_history_enable;
      history_write = slot_owner[slot][SHADOW] & shadow_history_write;
      history_address = {8{slot_owner[slot][SHADOW]}} & shadow_history_address;
      history_wdata = {32{slot_owner[slot][SHADOW]}} & shadow_history_wdata;
      history_mask = {32{slot_owner[slot][SHADOW]}};
      trie_enable = slot_owner[slot][SHADOW] & shadow_trie_enable;
      trie_write = slot_owner[slot][SHADOW] & shadow_trie_write;
      trie_address = {8{slot_owner[slot][SHADOW]}} & shadow_trie_address;
      trie_wdata = {64{slot_owner[slot][SHADOW]}} & shadow_trie_wdata;
      for (int lane = 0; lane < LANES_PER_PARTITION; lane++) begin
        history_enable |= slot_owner[slot][lane] & lane_history_enable[lane];
        history_write |= slot_owner[slot][lane] & lane_history_write[lane];
        history_address |= {8{slot_owner[slot][lane]}} & lane_history_address[lane];
        history_wdata |= {32{slot_owner[slot][lane]}} & lane_history_wdata[lane];
        history_mask |= {32{slot_owner[slot][lane]}} & lane_history_mask[lane];
        trie_enable |= slot_owner[slot][lane] & lane_trie_enable[lane];
        trie_write |= slot_owner[slot][lane] & lane_trie_write[lane];
        trie_address |= {8{slot_owner[slot][lane]}} & lane_trie_address[lane];
        trie_wdata |= {64{slot_owner[slot][lane]}} & lane_trie_wdata[lane];
      end
    end

    lzjh_slot u_slot (
      .clk             (core_clk),
      .rst_n           (reset_n),
      .test_mode       (test_mode),
      .history_enable  (history_enable),
      .history_write   (history_write),
      .history_address (history_address),
      .history_wdata   (history_wdata),
      .history_mask    (history_mask),
      .history_rdata   (slot_history_rdata[slot]),
      .trie_enable     (trie_enable),
      .trie_write      (trie_write),
      .trie_address    (trie_address),
      .trie_wdata      (trie_wdata),
      .trie_rdata      (slot_trie_rdata[slot])
    );
  end

  // read data back to the owners
  always_comb begin
    shadow_history_rdata = '0;
    shadow_trie_rdata = '0;
    for (int lane = 0; lane < LANES_PER_PARTITION; lane++) begin
      lane_history_rdata[lane] = '0;
      lane_trie_rdata[lane] = '0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      shadow_history_rdata |= {32{slot_owner[slot][SHADOW]}} & slot_history_rdata[slot];
      shadow_trie_rdata |= {64{slot_owner[slot][SHADOW]}} & slot_trie_rdata[slot];
      for (int lane = 0; lane < LANES_PER_PARTITION; lane++) begin
        lane_history_rdata[lane] |= {32{slot_owner[slot][lane]}} & slot_history_rdata[slot];
        lane_trie_rdata[lane] |= {64{slot_owner[slot][lane]}} & slot_trie_rdata[slot];
      end
    end
  end

  // shadow turnaround
  lzjh_shadow u_shadow (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .cmd_valid       (cmd_valid_q),
    .cmd_unload      (cmd_unload_q),
    .cmd_load        (cmd_load_q),
    .cmd_clear       (cmd_clear_q),
    .load_valid      (load_valid_q),
    .load_data       (load_data_q),
    .load_credit     (ctx_load_credit),
    .unload_valid    (ctx_unload_valid),
    .unload_data     (ctx_unload_data),
    .unload_credit   (unload_credit_q),
    .done            (ctx_done),
    .history_enable  (shadow_history_enable),
    .history_write   (shadow_history_write),
    .history_address (shadow_history_address),
    .history_wdata   (shadow_history_wdata),
    .history_rdata   (shadow_history_rdata),
    .trie_enable     (shadow_trie_enable),
    .trie_write      (shadow_trie_write),
    .trie_address    (shadow_trie_address),
    .trie_wdata      (shadow_trie_wdata),
    .trie_rdata      (shadow_trie_rdata)
  );

  // egress
  lzjh_egress_arbiter u_egress_arbiter (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .word_valid (lane_out_valid),
    .word_data  (lane_out_data),
    .word_keep  (lane_out_keep),
    .word_last  (lane_out_last),
    .word_ready (lane_out_ready),
    .credit     (egr_credit_q),
    .egr_valid  (egr_valid),
    .egr_lane   (egr_lane),
    .egr_data   (egr_data),
    .egr_keep   (egr_keep),
    .egr_last   (egr_last)
  );

endmodule
