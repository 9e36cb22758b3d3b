module lzjh_lookahead (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             in_valid,
  input  logic [15:0]      in_data,
  input  logic [1:0]       in_keep,
  input  logic             in_last,
  output logic             in_credit,

  input  logic             rebase,
  input  logic [9:0]       rebase_pointer,
  input  logic [9:0]       write_pointer,
  input  logic [9:0]       written_pointer,

  output logic [31:0][7:0] data,
  output logic [31:0]      last,
  output logic [4:0]       offset,
  output logic [9:0]       arrival_pointer,
  output logic [9:0]       committed_pointer
);

  logic        storage_clk;
  logic [31:0] transfer_end;
  logic [4:0]  in_position;
  logic [4:0]  in_position_second;
  logic [1:0]  in_count;
  logic [9:0]  written_delayed;
  logic [2:0]  freed_count;
  logic [2:0]  freed_transfers;
  logic [4:0]  committed_position;
  logic [4:0]  credit_count;

  assign in_position_second = in_position + 5'd1;
  assign in_count = in_keep[1] ? 2'd2 : 2'd1;

  // byte storage
  clock_gate u_storage_gate (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gated_clk (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (in_valid) begin
      data[in_position] <= in_data[7:0];
      last[in_position] <= in_last & ~in_keep[1];
      transfer_end[in_position] <= ~in_keep[1];
      if (in_keep[1]) begin
        data[in_position_second] <= in_data[15:8];
        last[in_position_second] <= in_last;
        transfer_end[in_position_second] <= 1'b1;
      end
    end
  end

  // transfers freed by committed history writes
  assign freed_count = 3'(written_delayed - committed_pointer);
  assign committed_position = committed_pointer[4:0] + offset;

  always_comb begin
    freed_transfers = '0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < freed_count && transfer_end[committed_position + 5'(k)]) begin
        freed_transfers = freed_transfers + 3'd1;
      end
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_position <= '0;
      arrival_pointer <= '0;
      offset <= '0;
      written_delayed <= '0;
      committed_pointer <= '0;
    end else begin
      if (in_valid) begin
        in_position <= in_position + 5'(in_count);
      end
      if (rebase) begin
        arrival_pointer <= rebase_pointer + (arrival_pointer + (in_valid ? 10'(in_count) : 10'd0) - write_pointer);
        offset <= offset + write_pointer[4:0] - rebase_pointer[4:0];
        written_delayed <= rebase_pointer;
        committed_pointer <= rebase_pointer;
      end else begin
        if (in_valid) begin
          arrival_pointer <= arrival_pointer + 10'(in_count);
        end
        written_delayed <= written_pointer;
        committed_pointer <= written_delayed;
      end
    end
  end

  // credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else if (rebase) begin
      credit_count <= credit_count - 5'(credit_count != 0);
    end else begin
      credit_count <= credit_count + 5'(freed_transfers) - 5'(credit_count != 0);
    end
  end

  assign in_credit = credit_count != 0;

endmodule
