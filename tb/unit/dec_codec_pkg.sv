// Chunk codec for the decode bench

package dec_codec_pkg;

  localparam int WEIGHTS = 1024;
  localparam int STREAM_BITS = 8192;
  localparam int ESCAPE = -1;

  class CodeTable;
    int count;
    int size[32];
    int exponent[32];
    int code[32];
    int book_code[256];
    int book_size[256];
    int escape_code;
    int escape_size;
    bit has_escape;
    logic [397:0] bits;

    // Build the canonical table of the given symbols; an exponent of ESCAPE marks the escape.
    function void build(int sizes[$], int exponents[$]);
      int order[$];
      int limit[9];
      int offset[9];
      int first_code;
      int first_symbol;
      int per_size[9];
      int next_code[9];

      count = sizes.size();
      foreach (book_code[index]) begin
        book_code[index] = -1;
        book_size[index] = 0;
      end
      has_escape = 1'b0;

      // order: shorter first, escape last among its size, then by exponent
      for (int index = 0; index < count; index++) begin
        int place;
        place = order.size();
        for (int other = 0; other < order.size(); other++) begin
          if (comes_first(sizes[index], exponents[index], sizes[order[other]], exponents[order[other]])) begin
            place = other;
            break;
          end
        end
        order.insert(place, index);
      end

      for (int length = 0; length <= 8; length++) begin
        per_size[length] = 0;
      end
      for (int index = 0; index < count; index++) begin
        size[index] = sizes[order[index]];
        exponent[index] = exponents[order[index]];
        per_size[size[index]]++;
      end

      // first codes, limits and offsets
      first_code = 0;
      first_symbol = 0;
      for (int length = 1; length <= 8; length++) begin
        if (length > 1) begin
          first_code = (first_code + per_size[length - 1]) << 1;
        end
        limit[length] = (first_code + per_size[length]) << (8 - length);
        offset[length] = (first_symbol - first_code) & 255;
        next_code[length] = first_code;
        first_symbol += per_size[length];
      end

      bits = '0;
      for (int index = 0; index < count; index++) begin
        code[index] = next_code[size[index]];
        next_code[size[index]]++;
        if (exponent[index] == ESCAPE) begin
          has_escape = 1'b1;
          escape_code = code[index];
          escape_size = size[index];
          bits[396:392] = 5'(index);
          bits[397] = 1'b1;
        end else begin
          bits[136 + 8 * index +: 8] = 8'(exponent[index]);
          book_code[exponent[index]] = code[index];
          book_size[exponent[index]] = size[index];
        end
      end
      for (int length = 1; length <= 8; length++) begin
        bits[9 * (length - 1) +: 9] = 9'(limit[length]);
        bits[72 + 8 * (length - 1) +: 8] = 8'(offset[length]);
      end
    endfunction

    static function bit comes_first(int size_a, int exponent_a, int size_b, int exponent_b);
      if (size_a != size_b) begin
        return size_a < size_b;
      end
      if ((exponent_a == ESCAPE) != (exponent_b == ESCAPE)) begin
        return exponent_b == ESCAPE;
      end
      return exponent_a < exponent_b;
    endfunction
  endclass

  // Make code sizes satisfy the Kraft inequality by lengthening random codes.
  function automatic void fit_kraft(ref int sizes[$]);
    int total;
    forever begin
      total = 0;
      foreach (sizes[index]) begin
        total += 1 << (8 - sizes[index]);
      end
      if (total <= 256) begin
        break;
      end
      begin
        int pick;
        pick = $urandom_range(sizes.size() - 1);
        if (sizes[pick] < 8) begin
          sizes[pick]++;
        end
      end
    end
  endfunction

  // The decode rule at one offset: code size and escape from the eight bits there.
  function automatic int codeword_size(logic [7:0] value, logic [397:0] table_bits, output bit escaped, output int symbol);
    int size;
    size = 8;
    for (int candidate = 1; candidate <= 8; candidate++) begin
      if ({1'b0, value} < table_bits[9 * (candidate - 1) +: 9]) begin
        size = candidate;
        break;
      end
    end
    symbol = ((int'(value) >> (8 - size)) + int'(table_bits[72 + 8 * (size - 1) +: 8])) & 31;
    escaped = table_bits[397] && symbol == int'(table_bits[396:392]);
    return size;
  endfunction

  class Chunk;
    string kind;
    bit raw_mode;
    CodeTable table_codes;
    logic [397:0] table_bits;
    int length;
    int true_length;
    logic [15:0] base;
    logic [7:0] exponent[WEIGHTS];
    logic [7:0] raw_byte[WEIGHTS];
    logic [STREAM_BITS-1:0] stream;
    int escapes;
    int exp_beats;
    int abort_after;
    logic [15:0] weight[WEIGHTS];
    bit specified[WEIGHTS];
    bit mismatch;
    int end_position;
    bit [31:0] escape_phases;
    int slot;
    int words_seen;
    int captured_cycle;
    int start_cycle;
    int end_cycle;
    int groups;

    function new();
      abort_after = -1;
      escapes = 0;
      escape_phases = '0;
      stream = '0;
      words_seen = 0;
      captured_cycle = -1;
      start_cycle = -1;
      end_cycle = -1;
      groups = 0;
    endfunction

    // Write the exponent stream; the bits above it in the last beat are random padding.
    function void encode();
      int position;
      position = 0;
      stream = '0;
      if (raw_mode) begin
        for (int index = 0; index < WEIGHTS; index++) begin
          stream[8 * index +: 8] = exponent[index];
        end
        position = STREAM_BITS;
      end else begin
        for (int index = 0; index < WEIGHTS; index++) begin
          int code;
          int size;
          bit escaped;
          escaped = table_codes.book_code[exponent[index]] < 0;
          code = escaped ? table_codes.escape_code : table_codes.book_code[exponent[index]];
          size = escaped ? table_codes.escape_size : table_codes.book_size[exponent[index]];
          for (int bit_index = 0; bit_index < size; bit_index++) begin
            stream[position + bit_index] = code[size - 1 - bit_index];
          end
          position += size;
          if (escaped) begin
            stream[position +: 8] = exponent[index];
            position += 8;
          end
        end
      end
      true_length = position;
      length = position;
    endfunction

    function void pad(int header_length);
      length = header_length;
      exp_beats = (length + 511) / 512;
      for (int index = true_length; index < exp_beats * 512; index++) begin
        stream[index] = 1'($urandom);
      end
    endfunction

    // decode the stream cut at LENGTH
    function void reference();
      int position;
      logic [STREAM_BITS-1:0] cut;
      cut = stream;
      for (int index = length; index < STREAM_BITS; index++) begin
        cut[index] = 1'b0;
      end
      position = 0;
      escapes = 0;
      escape_phases = '0;
      for (int index = 0; index < WEIGHTS; index++) begin
        logic [7:0] value;
        int size;
        int symbol;
        bit escaped;
        logic [7:0] result;
        if (raw_mode) begin
          result = cut[8 * index +: 8];
          position += 8;
        end else begin
          value = '0;
          for (int bit_index = 0; bit_index < 8; bit_index++) begin
            value = {value[6:0], position + bit_index < STREAM_BITS ? cut[position + bit_index] : 1'b0};
          end
          size = codeword_size(value, table_bits, escaped, symbol);
          if (escaped) begin
            result = '0;
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
              if (position + size + bit_index < STREAM_BITS) begin
                result[bit_index] = cut[position + size + bit_index];
              end
            end
            escapes++;
            escape_phases[position % 32] = 1'b1;
            position += size + 8;
          end else begin
            result = table_bits[136 + 8 * symbol +: 8];
            position += size;
          end
        end
        weight[index] = {raw_byte[index][7], result, raw_byte[index][6:0]};
        specified[index] = position <= length;
      end
      end_position = position;
      mismatch = !raw_mode && position != length;
    endfunction
  endclass

endpackage
