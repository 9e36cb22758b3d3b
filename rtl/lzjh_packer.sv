module lzjh_packer
  import lzjh_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // tokens: ordinal, codeword, extension, reinit, flush, value[8:0]
  input  logic [1:0]  push_count,
  input  logic [13:0] push_first,
  input  logic [13:0] push_second,
  output logic        push_room,
  output logic        idle,

  input  logic        load,
  input  logic [3:0]  load_size,
  output logic [3:0]  codeword_size,

  output logic        out_valid,
  output logic [15:0] out_data,
  output logic [1:0]  out_keep,
  output logic        out_last,
  input  logic        out_ready
);

  // token queue
  logic [3:0][13:0] queue;
  logic [1:0]       head;
  logic [2:0]       count;
  logic [1:0]       tail;

  // bit accumulator
  logic [55:0]      bits;
  logic [5:0]       bit_count;
  logic             ending;

  logic [13:0]      token;
  logic             token_ordinal;
  logic             token_codeword;
  logic             token_extension;
  logic             token_reinit;
  logic             token_flush;
  logic [8:0]       token_value;
  logic             step;
  logic [4:0]       control_length;
  logic [9:0]       main_bits;
  logic [3:0]       main_length;
  logic [9:0]       tail_bits;
  logic [3:0]       tail_length;
  logic [19:0]      field_bits;
  logic [4:0]       field_length;
  logic             accept;
  logic             pop;

  logic             emit;
  logic [5:0]       emitted;
  logic [5:0]       remaining;
  logic [5:0]       filled;
  logic             out_second;

  assign tail = head + count[1:0];
  assign push_room = count <= 3'd2;

  always_ff @(posedge clk) begin
    if (push_count != '0) begin
      queue[tail] <= push_first;
    end
    if (push_count == 2'd2) begin
      queue[tail + 2'd1] <= push_second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + 2'(pop);
      count <= count + 3'(push_count) - 3'(pop);
    end
  end

  // token fields
  assign token = queue[head];
  assign token_ordinal = token[13];
  assign token_codeword = token[12];
  assign token_extension = token[11];
  assign token_reinit = token[10];
  assign token_flush = token[9];
  assign token_value = token[8:0];
  assign control_length = 5'd1 + 5'(codeword_size);

  always_comb begin
    case (codeword_size)
      4'd6: step = token_codeword && token_value[8:6] != '0;
      4'd7: step = token_codeword && token_value[8:7] != '0;
      4'd8: step = token_codeword && token_value[8];
      default: step = 1'b0;
    endcase
  end

  // field assembly, least significant bit first
  always_comb begin
    main_bits = '0;
    main_length = '0;
    tail_bits = '0;
    tail_length = '0;
    if (step) begin
      main_bits = {CODE_STEPUP, 1'b1};
      main_length = control_length[3:0];
    end else begin
      if (token_ordinal) begin
        main_bits = {1'b0, token_value[7:0], 1'b0};
        main_length = 4'd9;
      end else if (token_codeword) begin
        main_bits = {token_value, 1'b1};
        main_length = control_length[3:0];
      end else if (token_extension) begin
        main_bits = token_value[7:0] == '0 ? 10'd0 : {1'b0, token_value[7:0], 1'b1};
        main_length = token_value[7:0] == '0 ? 4'd1 : 4'd9;
      end
      if (token_reinit) begin
        tail_bits = {CODE_REINIT, 1'b1};
        tail_length = control_length[3:0];
      end else if (token_flush) begin
        tail_bits = {CODE_FLUSH, 1'b1};
        tail_length = control_length[3:0];
      end
    end
    field_bits = 20'(main_bits) | (20'(tail_bits) << main_length);
    field_length = 5'(main_length) + 5'(tail_length);
  end

  assign accept = count != '0 && !ending && bit_count <= 6'd32;
  assign pop = accept && !step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codeword_size <= 4'(CODEWORD_SIZE_INITIAL);
    end else if (load) begin
      codeword_size <= load_size;
    end else if (accept && step) begin
      codeword_size <= codeword_size + 4'd1;
    end else if (pop && token_reinit) begin
      codeword_size <= 4'(CODEWORD_SIZE_INITIAL);
    end
  end

  // words out
  assign emit = (!out_valid || out_ready) && (bit_count >= 6'd16 || (ending && bit_count != '0));
  assign emitted = emit ? (bit_count >= 6'd16 ? 6'd16 : bit_count) : 6'd0;
  assign remaining = bit_count - emitted;
  assign filled = remaining + 6'(accept ? field_length : 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
      bit_count <= '0;
      ending <= 1'b0;
    end else begin
      bits <= (emit ? bits >> 16 : bits) | (accept ? 56'(field_bits) << remaining : 56'd0);
      if (pop && token_flush) begin
        bit_count <= (filled + 6'd7) & 6'b111000;
        ending <= 1'b1;
      end else begin
        bit_count <= filled;
        if (emit && bit_count <= 6'd16) begin
          ending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (emit) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_data <= bits[15:0];
      out_second <= bit_count > 6'd8;
      out_last <= ending && bit_count <= 6'd16;
    end
  end

  assign out_keep = {out_second, 1'b1};

  assign idle = count == '0 && bit_count == '0 && !ending && !out_valid;

endmodule
