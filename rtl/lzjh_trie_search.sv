module lzjh_trie_search
  import lzjh_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // binding
  output logic             boundary,
  input  logic             resume,
  input  logic             start,
  input  encoder_state_t   start_state,
  output logic [8:0]       next_codeword,
  output logic [7:0]       generation,
  output logic [9:0]       write_pointer,
  output logic             rebase,

  // lookahead
  input  logic [31:0][7:0] lookahead_data,
  input  logic [31:0]      lookahead_last,
  input  logic [4:0]       offset,
  input  logic [9:0]       arrival_pointer,
  input  logic [9:0]       committed_pointer,

  // match extension
  output logic             prefetch,
  output logic [9:0]       prefetch_source,
  output logic             extend_start,
  output logic             extend_acknowledge,
  output logic             drain,
  input  logic             first_mismatch,
  input  logic             extend_advance,
  input  logic [9:0]       extend_pointer,
  input  logic             extend_done,
  input  logic [7:0]       extend_length,
  input  logic             extend_reached_last,
  input  logic             extend_idle,
  input  logic [9:0]       written_pointer,

  // tokens: ordinal, codeword, extension, reinit, flush, value[8:0]
  output logic [1:0]       push_count,
  output logic [13:0]      push_first,
  output logic [13:0]      push_second,
  input  logic             push_room,
  input  logic             packer_idle,

  // trie sram
  output logic             trie_enable,
  output logic             trie_write,
  output logic [7:0]       trie_address,
  output logic [63:0]      trie_wdata,
  input  logic [63:0]      trie_rdata
);

  typedef enum logic [2:0] {
    STATE_BOUNDARY,
    STATE_START,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_RESULT,
    STATE_EXTEND,
    STATE_END,
    STATE_DRAIN
  } search_state_t;

  search_state_t state;
  search_state_t state_next;

  // current string
  logic       current_valid;
  logic [9:0] current_key;
  logic [9:0] current_source;

  // lookup in flight
  logic [9:0] request_key;
  logic [7:0] request_character;
  logic       speculative;
  logic       speculative_lookup;
  logic       speculative_last;
  logic       override_valid;
  logic       override_hit;
  logic       reinit_deferred;

  // pending insertion
  logic       insert_pending;
  logic       insert_clear;
  logic [7:0] insert_address;
  logic [9:0] insert_key;
  logic [7:0] insert_character;
  logic [8:0] insert_codeword;
  logic [9:0] insert_position;

  // lookahead view
  logic [4:0] position;
  logic [7:0] byte_current;
  logic [7:0] byte_next;
  logic       current_last;
  logic [9:0] available;
  logic       has_current;
  logic       has_next;

  // result decode
  trie_row_t  row;
  logic       row_hit;
  logic       hit;
  logic [8:0] hit_codeword;
  logic [9:0] hit_position;
  logic       reinit;
  logic [9:0] miss_key;
  logic [7:0] miss_address;
  logic [7:0] next_miss_address;

  // actions
  logic       lookup;
  logic       result_lookup;
  logic [9:0] lookup_key;
  logic [7:0] lookup_character;
  logic       lookup_override;
  logic       consume;
  logic       miss;
  logic       hit_taken;

  assign position = write_pointer[4:0] + offset;
  assign byte_current = lookahead_data[position];
  assign byte_next = lookahead_data[position + 5'd1];
  assign current_last = lookahead_last[position];
  assign available = arrival_pointer - write_pointer;
  assign has_current = available != '0;
  assign has_next = available > 10'd1;

  // trie result
  assign row = trie_rdata;
  assign row_hit = row.valid && row.generation == generation && row.parent == request_key && row.character == request_character;
  assign hit = override_valid ? override_hit : row_hit;
  assign hit_codeword = override_valid ? insert_codeword : row.codeword;
  assign hit_position = override_valid ? insert_position : row.position;
  assign reinit = next_codeword == 9'(CODEWORD_LIMIT);

  // a lookup issued beside a new insertion may read the row before it is written
  assign miss_key = {2'b10, request_character};
  assign miss_address = reinit ? generation + 8'd1 : trie_hash(request_key, request_character);
  assign next_miss_address = trie_hash(miss_key, byte_next);

  // sequencing
  always_comb begin
    state_next = state;
    lookup = 1'b0;
    lookup_key = current_key;
    lookup_character = byte_current;
    lookup_override = 1'b0;
    consume = 1'b0;
    miss = 1'b0;
    hit_taken = 1'b0;
    prefetch = 1'b0;
    extend_start = 1'b0;
    extend_acknowledge = 1'b0;
    drain = 1'b0;
    push_count = '0;
    push_first = '0;
    push_second = '0;
    boundary = 1'b0;

    case (state)
      STATE_BOUNDARY: begin
        boundary = 1'b1;
        if (start || resume) begin
          state_next = STATE_START;
        end
      end

      STATE_START: begin
        lookup_key = {2'b10, byte_current};
        lookup_character = byte_next;
        if (has_current && !insert_pending) begin
          consume = 1'b1;
          if (current_last) begin
            state_next = STATE_END;
          end else if (has_next) begin
            lookup = 1'b1;
            state_next = STATE_WAIT;
          end else begin
            state_next = STATE_ISSUE;
          end
        end
      end

      STATE_ISSUE: begin
        if (has_current && !insert_pending) begin
          lookup = 1'b1;
          state_next = STATE_WAIT;
        end
      end

      STATE_WAIT: begin
        state_next = STATE_RESULT;
      end

      STATE_RESULT: begin
        lookup_key = hit ? {1'b0, hit_codeword} : miss_key;
        lookup_character = byte_next;
        prefetch = !speculative && !request_key[9];
        if (speculative && !(first_mismatch && push_room)) begin
          state_next = STATE_EXTEND;
        end else begin
          if (speculative) begin
            extend_acknowledge = 1'b1;
            push_count = 2'd1;
            push_first = {3'b001, reinit_deferred, 1'b0, 9'd0};
          end
          if (speculative && !speculative_lookup) begin
            state_next = speculative_last ? STATE_END : STATE_ISSUE;
          end else if (!push_room) begin
            state_next = STATE_ISSUE;
          end else begin
            consume = 1'b1;
            hit_taken = hit;
            miss = !hit;
            if (!hit) begin
              if (request_key[9]) begin
                push_count = speculative ? 2'd2 : 2'd1;
                if (speculative) begin
                  push_second = {3'b100, reinit, 1'b0, 1'b0, request_key[7:0]};
                end else begin
                  push_first = {3'b100, reinit, 1'b0, 1'b0, request_key[7:0]};
                end
              end else begin
                push_count = 2'd1;
                push_first = {3'b010, 1'b0, 1'b0, request_key[8:0]};
                extend_start = 1'b1;
              end
            end
            if (current_last) begin
              state_next = extend_start ? STATE_WAIT : STATE_END;
            end else if (has_next) begin
              lookup = 1'b1;
              lookup_override = !hit;
              state_next = STATE_WAIT;
            end else begin
              state_next = extend_start ? STATE_WAIT : STATE_ISSUE;
            end
          end
        end
      end

      STATE_EXTEND: begin
        if (extend_done && push_room) begin
          extend_acknowledge = 1'b1;
          push_count = 2'd1;
          push_first = {3'b001, reinit_deferred, 1'b0, 1'b0, extend_length};
          if (extend_length == '0) begin
            state_next = speculative_last ? STATE_END : STATE_ISSUE;
          end else begin
            state_next = extend_reached_last ? STATE_END : STATE_START;
          end
        end
      end

      STATE_END: begin
        if (push_room) begin
          state_next = STATE_DRAIN;
          if (!current_valid) begin
            push_count = 2'd1;
            push_first = {5'b00001, 9'd0};
          end else if (current_key[9]) begin
            push_count = 2'd1;
            push_first = {5'b10001, 1'b0, current_key[7:0]};
          end else begin
            push_count = 2'd2;
            push_first = {5'b01000, current_key[8:0]};
            push_second = {5'b00101, 9'd0};
          end
        end
      end

      STATE_DRAIN: begin
        drain = 1'b1;
        if (extend_idle && !insert_pending && packer_idle && written_pointer == write_pointer && committed_pointer == write_pointer) begin
          state_next = STATE_BOUNDARY;
        end
      end

      default: begin
        state_next = STATE_BOUNDARY;
      end
    endcase
  end

  assign prefetch_source = current_source;
  assign rebase = state == STATE_BOUNDARY && start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_BOUNDARY;
      insert_pending <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      state <= state_next;
      insert_pending <= miss;
      if (state == STATE_BOUNDARY || (state == STATE_EXTEND && extend_acknowledge && extend_length != '0)) begin
        current_valid <= 1'b0;
      end else if (consume) begin
        current_valid <= 1'b1;
      end
    end
  end

  // encoder state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_codeword <= 9'(FIRST_CODEWORD);
      generation <= '0;
      write_pointer <= '0;
    end else begin
      if (rebase) begin
        next_codeword <= start_state.next_codeword;
        generation <= start_state.generation;
        write_pointer <= start_state.write_pointer;
      end else begin
        if (miss) begin
          if (reinit) begin
            next_codeword <= 9'(FIRST_CODEWORD);
            generation <= generation + 8'd1;
          end else begin
            next_codeword <= next_codeword + 9'd1;
          end
        end
        if (consume) begin
          write_pointer <= write_pointer + 10'd1;
        end else if (extend_advance) begin
          write_pointer <= extend_pointer;
        end
      end
    end
  end

  // string and lookup registers
  always_ff @(posedge clk) begin
    if (consume) begin
      if (hit_taken) begin
        current_key <= {1'b0, hit_codeword};
        current_source <= hit_position + 10'd1;
      end else if (state == STATE_RESULT) begin
        current_key <= miss_key;
      end else begin
        current_key <= {2'b10, byte_current};
      end
    end
    if (lookup) begin
      request_key <= lookup_key;
      request_character <= lookup_character;
      override_valid <= lookup_override && next_miss_address == miss_address;
      override_hit <= !reinit && request_key == miss_key && request_character == byte_next;
    end
    if (state == STATE_RESULT) begin
      speculative <= extend_start;
      speculative_lookup <= lookup;
      if (extend_start) begin
        speculative_last <= current_last;
        reinit_deferred <= reinit;
      end
    end else if (state != STATE_WAIT) begin
      speculative <= 1'b0;
    end
    if (miss) begin
      insert_clear <= reinit;
      insert_address <= miss_address;
      insert_key <= request_key;
      insert_character <= request_character;
      insert_codeword <= next_codeword;
      insert_position <= write_pointer;
    end
  end

  // trie port
  // after a speculative extension start the lookup goes out before the first extension compare
  // has settled, and its row is dropped when the extension goes on
  assign result_lookup = (!speculative || speculative_lookup) && push_room && !current_last && has_next;
  assign trie_enable = insert_pending || (state == STATE_RESULT ? result_lookup : lookup);
  assign trie_write = insert_pending;
  assign trie_address = insert_pending ? insert_address : trie_hash(lookup_key, lookup_character);
  assign trie_wdata = insert_clear ? '0 : {1'b1, generation, insert_key, insert_character, insert_codeword, insert_position, 18'd0};

endmodule
