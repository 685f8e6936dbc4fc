// Lane test chunk encoder

package lane_chunk_pkg;

  import wdec_pkg::*;

  typedef logic [BEAT_BITS-1:0] beat_t;

  typedef struct {
    beat_t      beat;
    int         symbols;
    int         escape;
    int         code_length [32];
    int         code_value [32];
    logic [7:0] exponent [32];
  } code_table_t;

  typedef struct {
    beat_t         header;
    beat_t         raw [RAW_BEATS];
    beat_t         exp [RAW_BEATS];
    int            exp_beats;
    int            length;
    int            base;
    int            table_index;
    bit            raw_mode;
    bit            mismatch;
    int            escapes;
    logic [TABLE_USED_BITS-1:0] table_bits;
    logic [WORD_BITS-1:0] word_data [32];
    logic [ROW_BITS-1:0]  word_addr [32];
  } chunk_t;

  function automatic beat_t random_beat();
    beat_t beat;
    for (int part = 0; part < BEAT_BITS / 32; part++) begin
      beat[32*part +: 32] = $urandom();
    end
    return beat;
  endfunction

  // Build a canonical code of the given symbol count with lengths up to max_length.
  // Lengths start at max_length and are shortened at random while the Kraft sum allows.
  function automatic code_table_t make_table(int symbols, int max_length, bit with_escape, bit uniform);
    code_table_t table_data;
    int          lengths [32];
    int          kraft;
    int          count [9];
    int          first_code [9];
    int          first_symbol [9];
    int          code;
    int          position;
    logic [7:0]  used [$];

    table_data.symbols = symbols;
    kraft = 0;
    for (int s = 0; s < 32; s++) begin
      lengths[s] = (s < symbols) ? max_length : 0;
      kraft += (s < symbols) ? (1 << (8 - max_length)) : 0;
    end
    if (!uniform) begin
      for (int step = 0; step < 200; step++) begin
        int s;
        s = $urandom_range(symbols - 1, 0);
        if (lengths[s] > 1 && kraft + (1 << (8 - lengths[s])) <= 256) begin
          kraft += 1 << (8 - lengths[s]);
          lengths[s]--;
        end
      end
    end

    // sort lengths so that shorter codes take the lower positions
    for (int i = 0; i < symbols; i++) begin
      for (int j = i + 1; j < symbols; j++) begin
        if (lengths[j] < lengths[i]) begin
          int swap;
          swap = lengths[i];
          lengths[i] = lengths[j];
          lengths[j] = swap;
        end
      end
    end

    // assign canonical codes
    for (int length = 0; length <= 8; length++) begin
      count[length] = 0;
    end
    for (int s = 0; s < symbols; s++) begin
      count[lengths[s]]++;
    end
    code = 0;
    position = 0;
    for (int length = 1; length <= 8; length++) begin
      first_code[length] = code;
      first_symbol[length] = position;
      code = (code + count[length]) << 1;
      position += count[length];
    end
    for (int s = 0; s < 32; s++) begin
      table_data.code_length[s] = lengths[s];
      table_data.code_value[s] = 0;
    end
    for (int s = 0; s < symbols; s++) begin
      table_data.code_value[s] = first_code[lengths[s]] + s - first_symbol[lengths[s]];
    end

    // pick distinct exponents
    for (int s = 0; s < 32; s++) begin
      logic [7:0] value;
      bit         fresh;
      do begin
        value = 8'($urandom());
        fresh = 1;
        foreach (used[u]) begin
          if (used[u] == value) begin
            fresh = 0;
          end
        end
      end while (!fresh);
      used.push_back(value);
      table_data.exponent[s] = value;
    end
    table_data.escape = with_escape ? $urandom_range(symbols - 1, 0) : -1;

    // pack the table beat
    table_data.beat = random_beat();
    for (int length = 1; length <= 8; length++) begin
      table_data.beat[LIMIT_BITS*length-1 -: LIMIT_BITS] = 9'((first_code[length] + count[length]) << (8 - length));
      table_data.beat[OFFSET_LSB + 8*(length-1) +: 8] = 8'(first_symbol[length] - first_code[length]);
    end
    for (int s = 0; s < 32; s++) begin
      table_data.beat[SYMBOL_LSB + 8*s +: 8] = table_data.exponent[s];
    end
    if (with_escape) begin
      table_data.beat[ESC_SYMBOL_LSB +: 5] = 5'(table_data.escape);
      table_data.beat[ESC_ENABLE_BIT] = 1'b1;
    end else begin
      table_data.beat[ESC_ENABLE_BIT] = 1'b0;
    end
    return table_data;
  endfunction

  function automatic int exponent_position(code_table_t table_data, logic [7:0] value);
    for (int s = 0; s < table_data.symbols; s++) begin
      if (s != table_data.escape && table_data.exponent[s] == value) begin
        return s;
      end
    end
    return -1;
  endfunction

  // Encode one chunk. Escapes carry exponents that the table lacks. A non-zero pad
  // adds unused bits to LENGTH, so the last codeword ends early.
  function automatic chunk_t make_chunk(code_table_t table_data, int table_index, bit raw_mode,
                                        int base, int escape_percent, int pad);
    chunk_t     chunk;
    logic [7:0] raw_byte [1024];
    logic [7:0] exponent [1024];
    bit         stream [$];
    int         retry;

    for (int w = 0; w < 1024; w++) begin
      raw_byte[w] = 8'($urandom());
    end

    retry = 0;
    do begin
      stream.delete();
      chunk.escapes = 0;
      for (int w = 0; w < 1024; w++) begin
        if (raw_mode) begin
          exponent[w] = 8'($urandom());
          for (int b = 0; b < 8; b++) begin
            stream.push_back(exponent[w][b]);
          end
        end else begin
          int position;
          if (table_data.escape >= 0 && retry == 0 && $urandom_range(99, 0) < escape_percent) begin
            do begin
              exponent[w] = 8'($urandom());
            end while (exponent_position(table_data, exponent[w]) >= 0);
            position = table_data.escape;
            chunk.escapes++;
          end else begin
            do begin
              position = $urandom_range(table_data.symbols - 1, 0);
            end while (position == table_data.escape);
            exponent[w] = table_data.exponent[position];
          end
          for (int b = table_data.code_length[position] - 1; b >= 0; b--) begin
            stream.push_back(table_data.code_value[position][b]);
          end
          if (position == table_data.escape) begin
            for (int b = 0; b < 8; b++) begin
              stream.push_back(exponent[w][b]);
            end
          end
        end
      end
      retry++;
    end while (stream.size() + pad > MAX_LENGTH && retry < 2);

    // keep LENGTH in range when even the escape-free stream is long
    if (raw_mode || stream.size() + pad > MAX_LENGTH) begin
      pad = MAX_LENGTH - stream.size();
    end

    chunk.raw_mode = raw_mode;
    chunk.length = stream.size() + pad;
    chunk.mismatch = pad != 0;
    chunk.exp_beats = (chunk.length + BEAT_BITS - 1) / BEAT_BITS;
    chunk.base = base;
    chunk.table_index = table_index;
    chunk.table_bits = table_data.beat[TABLE_USED_BITS-1:0];

    // header with random reserved bits
    chunk.header = random_beat();
    chunk.header[TAG_LSB +: 8] = HEADER_TAG;
    chunk.header[MODE_LSB +: 2] = raw_mode ? MODE_RAW : MODE_HUFFMAN;
    chunk.header[TABLE_LSB +: 4] = 4'(table_index);
    chunk.header[LENGTH_LSB +: LENGTH_BITS] = LENGTH_BITS'(chunk.length);
    chunk.header[BASE_LSB +: ROW_BITS] = ROW_BITS'(base);

    // raw plane and exponent stream, unused stream bits random
    for (int r = 0; r < RAW_BEATS; r++) begin
      for (int j = 0; j < 64; j++) begin
        chunk.raw[r][8*j +: 8] = raw_byte[64*r + j];
      end
      chunk.exp[r] = random_beat();
    end
    foreach (stream[i]) begin
      chunk.exp[i / BEAT_BITS][i % BEAT_BITS] = stream[i];
    end

    // expected words
    for (int k = 0; k < 32; k++) begin
      for (int j = 0; j < 32; j++) begin
        int w;
        w = 32*k + j;
        chunk.word_data[k][16*j +: 16] = {raw_byte[w][7], exponent[w], raw_byte[w][6:0]};
      end
      chunk.word_addr[k] = ROW_BITS'(base + k);
    end
    return chunk;
  endfunction

  function automatic int beat_count(chunk_t chunk);
    return 1 + RAW_BEATS + chunk.exp_beats;
  endfunction

  // Beat i of the packet (header = 0) in the interleaved order of the chunk format.
  function automatic void packet_beat(chunk_t chunk, int i, output logic [2:0] kind, output beat_t data);
    if (i == 0) begin
      kind = KIND_HEADER;
      data = chunk.header;
    end else if (i <= 2 * chunk.exp_beats) begin
      kind = (i % 2 == 1) ? KIND_RAW : KIND_EXP;
      data = (i % 2 == 1) ? chunk.raw[(i - 1) / 2] : chunk.exp[i / 2 - 1];
    end else begin
      kind = KIND_RAW;
      data = chunk.raw[i - chunk.exp_beats - 1];
    end
  endfunction

endpackage
