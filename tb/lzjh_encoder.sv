package lzjh_encoder_pkg;

  import lzjh_pkg::*;

  class lzjh_encoder;

    byte unsigned history [1024];
    logic [63:0] rows [256];
    int next_codeword;
    int codeword_size;
    int write_pointer;
    int generation;
    int reinits;

    // rows that a reinitialization cleared while they held its new generation
    int stale_clears;

    // the first lookup after a reinitialization in the last packet
    int reinit_parent;
    int reinit_index;

    byte unsigned result [$];
    logic [31:0] bit_buffer;
    int bit_count;

    function new();
      restart();
    endfunction

    function void restart();
      foreach (history[index]) history[index] = 8'd0;
      foreach (rows[index]) rows[index] = 64'd0;
      next_codeword = FIRST_CODEWORD;
      codeword_size = CODEWORD_SIZE_INITIAL;
      write_pointer = 0;
      generation = 0;
      reinits = 0;
      stale_clears = 0;
    endfunction

    function void copy_state(lzjh_encoder other);
      history = other.history;
      rows = other.rows;
      next_codeword = other.next_codeword;
      codeword_size = other.codeword_size;
      write_pointer = other.write_pointer;
      generation = other.generation;
    endfunction

    function void put(int value, int width);
      bit_buffer = bit_buffer | (32'(value) << bit_count);
      bit_count = bit_count + width;
      while (bit_count >= 8) begin
        result.push_back(bit_buffer[7:0]);
        bit_buffer = bit_buffer >> 8;
        bit_count = bit_count - 8;
      end
    endfunction

    function void append(byte unsigned value);
      history[write_pointer] = value;
      write_pointer = (write_pointer + 1) % 1024;
    endfunction

    function void send_codeword(int codeword);
      while (codeword >= (1 << codeword_size)) begin
        put(1 | (int'(CODE_STEPUP) << 1), 1 + codeword_size);
        codeword_size = codeword_size + 1;
      end
      put(1 | (codeword << 1), 1 + codeword_size);
    endfunction

    function void send_string(int key);
      if (key >= ORDINAL_KEY_BASE) begin
        put((key - ORDINAL_KEY_BASE) << 1, 9);
      end else begin
        send_codeword(key);
      end
    endfunction

    // encodes one packet into result
    function void encode(const ref byte unsigned data [$]);
      int size;
      int index;
      int key;
      int address;
      int length;
      int limit;
      int row_index;
      int insert_address;
      logic [63:0] row;
      byte unsigned value;
      int reinits_before;

      result.delete();
      reinit_parent = -1;
      reinit_index = -1;
      reinits_before = reinits;
      bit_buffer = 32'd0;
      bit_count = 0;
      size = data.size();
      key = -1;
      address = 0;
      index = 0;

      while (index < size) begin
        value = data[index];

        // empty string
        if (key < 0) begin
          key = ORDINAL_KEY_BASE + int'(value);
          append(value);
          index = index + 1;
          continue;
        end

        // lookup
        if (reinits_before != reinits && reinit_index < 0) begin
          reinit_parent = key;
          reinit_index = index;
        end
        row_index = int'(trie_hash(10'(key), value));
        row = rows[row_index];
        if (row[63] && row[62:55] == 8'(generation) && row[54:45] == 10'(key) && row[44:37] == value) begin
          key = int'(row[36:28]);
          address = int'(row[27:18]);
          append(value);
          index = index + 1;
          continue;
        end

        // miss
        send_string(key);
        length = 0;
        insert_address = write_pointer;
        if (key < ORDINAL_KEY_BASE) begin
          limit = size - index;
          if (limit > EXTENSION_MAX) limit = EXTENSION_MAX;
          while (length < limit && data[index + length] == history[(address + 1 + length) % 1024]) begin
            append(data[index + length]);
            length = length + 1;
          end
          if (length > 0) begin
            put(1 | (length << 1), 9);
          end else begin
            put(0, 1);
          end
        end

        // dictionary update
        if (next_codeword < CODEWORD_LIMIT) begin
          rows[row_index] = {1'b1, 8'(generation), 10'(key), value, 9'(next_codeword), 10'(insert_address), 18'd0};
          next_codeword = next_codeword + 1;
        end else begin
          put(1 | (int'(CODE_REINIT) << 1), 1 + codeword_size);
          generation = (generation + 1) % 256;
          next_codeword = FIRST_CODEWORD;
          codeword_size = CODEWORD_SIZE_INITIAL;
          if (rows[generation][63] && rows[generation][62:55] == 8'(generation)) stale_clears = stale_clears + 1;
          rows[generation] = 64'd0;
          reinits = reinits + 1;
        end

        // next string
        if (length > 0) begin
          index = index + length;
          key = -1;
        end else begin
          key = ORDINAL_KEY_BASE + int'(value);
          append(value);
          index = index + 1;
        end
      end

      // end of packet
      if (key >= 0) begin
        send_string(key);
        if (key < ORDINAL_KEY_BASE) put(0, 1);
      end
      put(1 | (int'(CODE_FLUSH) << 1), 1 + codeword_size);
      if (bit_count > 0) begin
        result.push_back(bit_buffer[7:0]);
      end
      bit_buffer = 32'd0;
      bit_count = 0;
    endfunction

  endclass

endpackage
