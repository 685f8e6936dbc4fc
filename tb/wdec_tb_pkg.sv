// WDEC testbench package

package wdec_tb_pkg;

  import wdec_pkg::*;

  localparam int WEIGHTS = 1024;
  localparam int WORDS = 32;
  localparam int STREAM_BITS = MAX_LENGTH + BEAT_BITS;
  localparam int MAX_SYMBOLS = 32;
  localparam int MAX_CODE_BITS = 8;

  typedef enum int {
    OUTCOME_DELIVER,
    OUTCOME_DROP_HEADER,
    OUTCOME_DROP_TLAST
  } outcome_t;

  // Random numbers come from a private generator so that every simulator sees the same stimulus.
  longint unsigned random_state;

  function automatic void random_seed(longint unsigned seed);
    random_state = seed * 64'h2545_F491_4F6C_DD1D + 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic longint unsigned random_word();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(int limit);
    longint unsigned value;
    value = random_word() >> 32;
    return int'(value % longint'(limit));
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] beat;
    for (int i = 0; i < BEAT_BITS / 64; i++) begin
      beat[64*i +: 64] = random_word();
    end
    return beat;
  endfunction

  function automatic bit rows_overlap(int first_base, int second_base);
    int forward;
    int backward;
    forward = (first_base - second_base) & 16'hFFFF;
    backward = (second_base - first_base) & 16'hFFFF;
    return (forward < WORDS) || (backward < WORDS);
  endfunction

  // Exponent distribution

  class exponent_mix;
    longint unsigned weight [256];
    longint unsigned total;

    function new();
      foreach (weight[e]) begin
        weight[e] = 0;
      end
      total = 0;
    endfunction

    function void add(int exponent, longint unsigned amount);
      weight[exponent & 255] += amount;
      total += amount;
    endfunction

    function int draw();
      longint unsigned pick;
      pick = random_word() % total;
      for (int e = 0; e < 256; e++) begin
        if (pick < weight[e]) begin
          return e;
        end
        pick -= weight[e];
      end
      return 255;
    endfunction
  endclass

  // Exponents of a normal weight distribution, in octaves below the centre, with a
  // share of outliers (parts per 4096) spread over every exponent.
  function automatic exponent_mix normal_mix(int centre, int outliers);
    exponent_mix mix;
    longint unsigned octave [15] = '{68013, 48787523, 291854027, 321869756, 199192284,
                                      105158196, 53301738, 26742080, 13382469, 6692664,
                                      3346511, 1673278, 836642, 418321, 209161};
    longint unsigned tail;
    mix = new();
    for (int k = 0; k < 15; k++) begin
      mix.add(centre + 2 - k, octave[k]);
    end
    tail = octave[14];
    for (int k = 15; centre + 2 - k >= 1 && tail > 1; k++) begin
      tail = tail / 2;
      mix.add(centre + 2 - k, tail);
    end
    for (int e = 0; e < 256; e++) begin
      mix.add(e, (longint'(1) << 30) * outliers / 4096 / 256);
    end
    return mix;
  endfunction

  // Exponents from first in steps, each weighted ratio percent of the one before
  function automatic exponent_mix geometric_mix(int first, int step, int count, int ratio);
    exponent_mix mix;
    longint unsigned amount;
    mix = new();
    amount = longint'(1) << 40;
    for (int i = 0; i < count; i++) begin
      mix.add(first + step * i, amount + 1);
      amount = amount * ratio / 100;
    end
    return mix;
  endfunction

  // Huffman lengths limited to 8 bits

  function automatic void code_lengths(input longint unsigned frequency [$], output int length [$]);
    longint unsigned node_weight [$];
    bit [MAX_SYMBOLS-1:0] node_members [$];
    int symbols;
    int kraft;
    symbols = frequency.size();
    length.delete();
    for (int s = 0; s < symbols; s++) begin
      length.push_back(0);
      node_weight.push_back(frequency[s] + 1);
      node_members.push_back(1 << s);
    end

    // merge the two lightest nodes until one is left
    while (node_weight.size() > 1) begin
      int first;
      int second;
      first = 0;
      for (int n = 1; n < node_weight.size(); n++) begin
        if (node_weight[n] < node_weight[first]) begin
          first = n;
        end
      end
      second = (first == 0) ? 1 : 0;
      for (int n = 0; n < node_weight.size(); n++) begin
        if (n != first && node_weight[n] < node_weight[second]) begin
          second = n;
        end
      end
      for (int s = 0; s < symbols; s++) begin
        if (node_members[first][s] || node_members[second][s]) begin
          length[s]++;
        end
      end
      node_weight[first] += node_weight[second];
      node_members[first] |= node_members[second];
      node_weight.delete(second);
      node_members.delete(second);
    end
    if (symbols == 1) begin
      length[0] = 1;
    end

    // cap at 8 bits, then lengthen the deepest short codes until the Kraft sum fits
    kraft = 0;
    for (int s = 0; s < symbols; s++) begin
      if (length[s] > MAX_CODE_BITS) begin
        length[s] = MAX_CODE_BITS;
      end
      kraft += 1 << (MAX_CODE_BITS - length[s]);
    end
    while (kraft > (1 << MAX_CODE_BITS)) begin
      int pick;
      pick = -1;
      for (int s = 0; s < symbols; s++) begin
        if (length[s] < MAX_CODE_BITS) begin
          if (pick < 0 || length[s] > length[pick] ||
              (length[s] == length[pick] && frequency[s] < frequency[pick])) begin
            pick = s;
          end
        end
      end
      kraft -= 1 << (MAX_CODE_BITS - 1 - length[pick]);
      length[pick]++;
    end

    // shorten frequent codes while the Kraft sum leaves room
    while (1) begin
      int best;
      best = -1;
      for (int s = 0; s < symbols; s++) begin
        if (length[s] > 1 && kraft + (1 << (MAX_CODE_BITS - length[s])) <= (1 << MAX_CODE_BITS)) begin
          if (best < 0 || frequency[s] > frequency[best]) begin
            best = s;
          end
        end
      end
      if (best < 0) begin
        break;
      end
      kraft += 1 << (MAX_CODE_BITS - length[best]);
      length[best]--;
    end
  endfunction

  // Canonical code table

  class code_table;
    logic [BEAT_BITS-1:0] image;
    int code_length [256];
    int code_value [256];
    bit escape_enable;
    int escape_length;
    int escape_value;
    int limit [9];
    int offset [9];
    int symbol [MAX_SYMBOLS];
    int escape_symbol;
    int longest;

    function new();
      image = '0;
      foreach (code_length[e]) begin
        code_length[e] = 0;
        code_value[e] = 0;
      end
      escape_enable = 0;
      escape_length = 0;
      escape_value = 0;
      escape_symbol = 0;
      longest = 0;
    endfunction

    // Build from exponents and their lengths, with no escape when escape_bits is 0
    function void build(int exponents [$], int lengths [$], int escape_bits);
      int key [$];
      int count [9];
      int first_code [9];
      int first_symbol [9];
      int code;
      int entries;
      if (exponents.size() + (escape_bits > 0 ? 1 : 0) > MAX_SYMBOLS) begin
        $fatal(1, "bench: code table with more than 32 symbols");
      end

      // order symbols by length, then exponent, the escape last in its length
      for (int i = 0; i < exponents.size(); i++) begin
        key.push_back(lengths[i] * 1024 + exponents[i]);
      end
      if (escape_bits > 0) begin
        key.push_back(escape_bits * 1024 + 512);
      end
      key.sort();
      entries = key.size();

      // assign canonical codes
      foreach (count[l]) begin
        count[l] = 0;
      end
      foreach (key[i]) begin
        count[key[i] / 1024]++;
      end
      code = 0;
      for (int l = 1; l <= MAX_CODE_BITS; l++) begin
        first_code[l] = code;
        code = (code + count[l]) << 1;
        if (first_code[l] + count[l] > (1 << l)) begin
          $fatal(1, "bench: code lengths break the Kraft inequality");
        end
      end
      first_symbol[1] = 0;
      for (int l = 2; l <= MAX_CODE_BITS; l++) begin
        first_symbol[l] = first_symbol[l - 1] + count[l - 1];
      end

      // fill the encoder and decoder views
      image = random_beat();
      escape_enable = escape_bits > 0;
      longest = 0;
      foreach (symbol[s]) begin
        symbol[s] = random_below(256);
      end
      for (int s = 0; s < entries; s++) begin
        int bits;
        int value;
        int exponent;
        bits = key[s] / 1024;
        exponent = key[s] % 1024;
        value = first_code[bits] + s - first_symbol[bits];
        if (bits > longest) begin
          longest = bits;
        end
        if (exponent == 512) begin
          escape_symbol = s;
          escape_length = bits;
          escape_value = value;
        end else begin
          symbol[s] = exponent;
          code_length[exponent] = bits;
          code_value[exponent] = value;
        end
      end
      if (!escape_enable) begin
        escape_symbol = random_below(MAX_SYMBOLS);
      end
      for (int l = 1; l <= MAX_CODE_BITS; l++) begin
        limit[l] = (first_code[l] + count[l]) << (MAX_CODE_BITS - l);
        offset[l] = (first_symbol[l] - first_code[l]) & 255;
        image[LIMIT_LSB + LIMIT_BITS * (l - 1) +: LIMIT_BITS] = limit[l];
        image[OFFSET_LSB + 8 * (l - 1) +: 8] = offset[l];
      end
      for (int s = 0; s < MAX_SYMBOLS; s++) begin
        image[SYMBOL_LSB + 8 * s +: 8] = symbol[s];
      end
      image[ESC_SYMBOL_LSB +: 5] = escape_symbol;
      image[ESC_ENABLE_BIT] = escape_enable;
    endfunction

    // Build a Huffman table over the most frequent exponents of a mix
    function void from_mix(exponent_mix mix, int most, bit with_escape);
      int exponents [$];
      longint unsigned frequency [$];
      int lengths [$];
      int order [$];
      longint unsigned rest;
      for (int e = 0; e < 256; e++) begin
        if (mix.weight[e] > 0) begin
          order.push_back(e);
        end
      end

      // rank by weight, ties by exponent, without relying on a stable sort
      for (int i = 0; i < order.size(); i++) begin
        for (int j = i + 1; j < order.size(); j++) begin
          if (mix.weight[order[j]] > mix.weight[order[i]]) begin
            int swap;
            swap = order[i];
            order[i] = order[j];
            order[j] = swap;
          end
        end
      end
      rest = 0;
      foreach (order[i]) begin
        if (i < most) begin
          exponents.push_back(order[i]);
          frequency.push_back(mix.weight[order[i]]);
        end else begin
          rest += mix.weight[order[i]];
        end
      end
      if (with_escape) begin
        frequency.push_back(rest + mix.total / 4096 + 1);
      end
      code_lengths(frequency, lengths);
      build(exponents, lengths, with_escape ? lengths[lengths.size() - 1] : 0);
    endfunction

    // Read the decoder view back from a table image
    function void from_image(logic [BEAT_BITS-1:0] bits);
      image = bits;
      for (int l = 1; l <= MAX_CODE_BITS; l++) begin
        limit[l] = bits[LIMIT_LSB + LIMIT_BITS * (l - 1) +: LIMIT_BITS];
        offset[l] = bits[OFFSET_LSB + 8 * (l - 1) +: 8];
      end
      for (int s = 0; s < MAX_SYMBOLS; s++) begin
        symbol[s] = bits[SYMBOL_LSB + 8 * s +: 8];
      end
      escape_symbol = bits[ESC_SYMBOL_LSB +: 5];
      escape_enable = bits[ESC_ENABLE_BIT];
    endfunction

    function bit can_code(int exponent);
      return code_length[exponent] > 0 || escape_enable;
    endfunction
  endclass

  // One chunk, its packet and its expected words

  class chunk;
    int id;
    string label;
    int tid;
    int tag;
    int mode;
    int table_index;
    int length;
    int base;
    int exponent_beats;
    logic [15:0] weight [WEIGHTS];
    bit specified [WEIGHTS];
    int escapes;
    int escape_phase [$];
    int word_escapes [WORDS];
    logic [BEAT_BITS-1:0] beat [$];
    bit last [$];
    outcome_t outcome;
    int error_bit;
    int drop_beat;
    bit no_credit;
    int pause_after;
    int gap;
    bit header_sent;
    longint header_cycle;
    bit complete;
    longint complete_cycle;
    int next_word;
    bit word_done [WORDS];
    chunk waits_on [$];
    chunk alternative;
    int version;
    longint beat_cycle [$];
    int early_words;
    int wrong_words;

    function new(int number);
      id = number;
      label = "";
      tid = 0;
      tag = HEADER_TAG;
      mode = MODE_HUFFMAN;
      table_index = 0;
      length = 0;
      base = 0;
      exponent_beats = 0;
      escapes = 0;
      outcome = OUTCOME_DELIVER;
      error_bit = -1;
      drop_beat = -1;
      no_credit = 0;
      pause_after = -1;
      gap = 0;
      header_sent = 0;
      header_cycle = 0;
      complete = 0;
      complete_cycle = 0;
      next_word = 0;
      alternative = null;
      version = -1;
      early_words = 0;
      wrong_words = 0;
      foreach (weight[w]) begin
        weight[w] = '0;
        specified[w] = 1;
      end
      foreach (word_done[k]) begin
        word_done[k] = 0;
        word_escapes[k] = 0;
      end
    endfunction

    function string name();
      return $sformatf("chunk %0d%s (base %04h)", id, label == "" ? "" : {" ", label}, base);
    endfunction

    // Draw signs, mantissas and exponents that the table can code
    function void draw_weights(exponent_mix mix, code_table table_in_use);
      for (int w = 0; w < WEIGHTS; w++) begin
        int exponent;
        exponent = mix.draw();
        while (table_in_use != null && !table_in_use.can_code(exponent)) begin
          exponent = mix.draw();
        end
        weight[w] = {random_below(2) == 1, exponent[7:0], random_below(128) == 0 ? 7'd0 : 7'(random_below(128))};
      end
    endfunction

    // Encode the exponents, or return 0 when a Huffman stream would pass 8,192 bits
    function bit encode(code_table table_in_use);
      bit stream [STREAM_BITS];
      int position;
      foreach (stream[i]) begin
        stream[i] = 0;
      end
      position = 0;
      escapes = 0;
      escape_phase.delete();
      foreach (word_escapes[k]) begin
        word_escapes[k] = 0;
      end
      for (int w = 0; w < WEIGHTS; w++) begin
        int exponent;
        exponent = weight[w][14:7];
        if (mode == MODE_RAW) begin
          for (int b = 0; b < 8; b++) begin
            stream[8 * w + b] = exponent[b];
          end
          position = 8 * (w + 1);
        end else if (table_in_use.code_length[exponent] > 0) begin
          int bits;
          bits = table_in_use.code_length[exponent];
          for (int b = 0; b < bits; b++) begin
            stream[position + b] = table_in_use.code_value[exponent][bits - 1 - b];
          end
          position += bits;
        end else begin
          int bits;
          bits = table_in_use.escape_length;
          escape_phase.push_back(position % 32);
          for (int b = 0; b < bits; b++) begin
            stream[position + b] = table_in_use.escape_value[bits - 1 - b];
          end
          for (int b = 0; b < 8; b++) begin
            stream[position + bits + b] = exponent[b];
          end
          position += bits + 8;
          escapes++;
          word_escapes[w / WORDS]++;
        end
        if (position > MAX_LENGTH) begin
          return 0;
        end
      end
      length = position;
      exponent_beats = (length + BEAT_BITS - 1) / BEAT_BITS;

      // fill the ignored tail of the last exponent beat with noise
      for (int i = length; i < exponent_beats * BEAT_BITS; i++) begin
        stream[i] = random_below(2) == 1;
      end
      assemble(stream);
      return 1;
    endfunction

    // Lay out the header, raw and exponent beats in the specified order
    function void assemble(const ref bit stream [STREAM_BITS]);
      logic [BEAT_BITS-1:0] header;
      beat.delete();
      last.delete();
      header = random_beat();
      header[TAG_LSB +: 8] = tag;
      header[MODE_LSB +: 2] = mode;
      header[TABLE_LSB +: 4] = table_index;
      header[LENGTH_LSB +: LENGTH_BITS] = length;
      header[BASE_LSB +: ROW_BITS] = base;
      beat.push_back(header);
      for (int i = 1; i <= RAW_BEATS + exponent_beats; i++) begin
        logic [BEAT_BITS-1:0] data;
        int raw;
        int exp_beat;
        raw = -1;
        exp_beat = -1;
        if (i <= 2 * exponent_beats) begin
          if (i % 2 == 1) begin
            raw = (i - 1) / 2;
          end else begin
            exp_beat = i / 2 - 1;
          end
        end else begin
          raw = i - exponent_beats - 1;
        end
        if (raw >= 0) begin
          for (int j = 0; j < 64; j++) begin
            logic [15:0] value;
            value = weight[64 * raw + j];
            data[8 * j +: 8] = {value[15], value[6:0]};
          end
        end else begin
          for (int b = 0; b < BEAT_BITS; b++) begin
            data[b] = stream[BEAT_BITS * exp_beat + b];
          end
        end
        beat.push_back(data);
      end
      foreach (beat[i]) begin
        last.push_back(i == beat.size() - 1);
      end
    endfunction

    // Decode the packet by the specification's rule and report a length mismatch
    function bit decode(code_table table_in_use);
      bit stream [STREAM_BITS];
      logic [7:0] raw_byte [WEIGHTS];
      int beats;
      int position;
      logic [BEAT_BITS-1:0] header;
      header = beat[0];
      mode = header[MODE_LSB +: 2];
      table_index = header[TABLE_LSB +: 4];
      length = header[LENGTH_LSB +: LENGTH_BITS];
      base = header[BASE_LSB +: ROW_BITS];
      exponent_beats = (length + BEAT_BITS - 1) / BEAT_BITS;
      beats = 1 + RAW_BEATS + exponent_beats;
      foreach (stream[i]) begin
        stream[i] = 0;
      end

      // gather the raw bytes and the exponent stream
      for (int i = 1; i < beats && i < beat.size(); i++) begin
        if (i <= 2 * exponent_beats && i % 2 == 0) begin
          for (int b = 0; b < BEAT_BITS; b++) begin
            stream[BEAT_BITS * (i / 2 - 1) + b] = beat[i][b];
          end
        end else begin
          int raw;
          raw = (i <= 2 * exponent_beats) ? (i - 1) / 2 : i - exponent_beats - 1;
          for (int j = 0; j < 64; j++) begin
            raw_byte[64 * raw + j] = beat[i][8 * j +: 8];
          end
        end
      end

      // walk the codewords
      position = 0;
      escapes = 0;
      foreach (word_escapes[k]) begin
        word_escapes[k] = 0;
      end
      for (int w = 0; w < WEIGHTS; w++) begin
        logic [7:0] exponent;
        int bits;
        if (mode == MODE_RAW) begin
          for (int b = 0; b < 8; b++) begin
            exponent[b] = stream[8 * w + b];
          end
          bits = 8;
        end else begin
          int window;
          int code_bits;
          int symbol_index;
          window = 0;
          for (int b = 0; b < 8; b++) begin
            window = (window << 1) | ((position + b < STREAM_BITS) ? int'(stream[position + b]) : 0);
          end
          code_bits = 8;
          for (int l = 8; l >= 1; l--) begin
            if (window < table_in_use.limit[l]) begin
              code_bits = l;
            end
          end
          symbol_index = ((window >> (8 - code_bits)) + table_in_use.offset[code_bits]) & 31;
          if (table_in_use.escape_enable && symbol_index == table_in_use.escape_symbol) begin
            for (int b = 0; b < 8; b++) begin
              exponent[b] = (position + code_bits + b < STREAM_BITS) ? stream[position + code_bits + b] : 1'b0;
            end
            bits = code_bits + 8;
            escapes++;
            word_escapes[w / WORDS]++;
          end else begin
            exponent = table_in_use.symbol[symbol_index];
            bits = code_bits;
          end
        end
        weight[w] = {raw_byte[w][7], exponent, raw_byte[w][6:0]};
        specified[w] = position + bits <= length;
        position += bits;
      end
      return mode == MODE_HUFFMAN && position != length;
    endfunction

    // Predict the dispatcher's verdict on this packet
    function void predict(bit [15:0] table_valid);
      logic [BEAT_BITS-1:0] header;
      int header_mode;
      int header_length;
      int beats;
      header = beat[0];
      header_mode = header[MODE_LSB +: 2];
      header_length = header[LENGTH_LSB +: LENGTH_BITS];
      outcome = OUTCOME_DROP_HEADER;
      drop_beat = 0;
      if (header[TAG_LSB +: 8] != HEADER_TAG) begin
        error_bit = ERR_BAD_TAG;
      end else if (header_mode > 1) begin
        error_bit = ERR_BAD_MODE;
      end else if (header_mode == MODE_HUFFMAN && !table_valid[header[TABLE_LSB +: 4]]) begin
        error_bit = ERR_BAD_TABLE;
      end else if ((header_mode == MODE_HUFFMAN && (header_length < MIN_HUFFMAN_LENGTH || header_length > MAX_LENGTH)) ||
                   (header_mode == MODE_RAW && header_length != MAX_LENGTH)) begin
        error_bit = ERR_BAD_LENGTH;
      end else begin
        beats = 1 + RAW_BEATS + (header_length + BEAT_BITS - 1) / BEAT_BITS;
        outcome = OUTCOME_DELIVER;
        error_bit = -1;
        drop_beat = -1;
        for (int i = 0; i < beats - 1 && i < last.size(); i++) begin
          if (last[i] && drop_beat < 0) begin
            outcome = OUTCOME_DROP_TLAST;
            error_bit = ERR_EARLY_TLAST;
            drop_beat = i;
          end
        end
        if (outcome == OUTCOME_DELIVER && (last.size() < beats || !last[beats - 1])) begin
          outcome = OUTCOME_DROP_TLAST;
          error_bit = ERR_LATE_TLAST;
          drop_beat = beats - 1;
        end
      end
    endfunction

    function logic [WORD_BITS-1:0] word_data(int k);
      logic [WORD_BITS-1:0] data;
      for (int j = 0; j < WORDS; j++) begin
        data[16 * j +: 16] = weight[WORDS * k + j];
      end
      return data;
    endfunction

    function logic [WORD_BITS-1:0] word_mask(int k);
      logic [WORD_BITS-1:0] mask;
      for (int j = 0; j < WORDS; j++) begin
        mask[16 * j +: 16] = specified[WORDS * k + j] ? 16'hFFFF : 16'h0000;
      end
      return mask;
    endfunction

    function bit owns_row(int row);
      return ((row - base) & 16'hFFFF) < WORDS;
    endfunction
  endclass

  // Build an encoded Huffman chunk, or a raw one when its stream would pass 8,192 bits
  function automatic chunk huffman_chunk(int id, exponent_mix mix, code_table table_in_use,
                                         int table_index, int base);
    chunk c;
    c = new(id);
    c.mode = MODE_HUFFMAN;
    c.table_index = table_index;
    c.base = base & 16'hFFFF;
    c.draw_weights(mix, table_in_use);
    if (!c.encode(table_in_use)) begin
      c.mode = MODE_RAW;
      void'(c.encode(table_in_use));
    end
    return c;
  endfunction

  function automatic chunk raw_chunk(int id, exponent_mix mix, int table_index, int base);
    chunk c;
    c = new(id);
    c.mode = MODE_RAW;
    c.table_index = table_index;
    c.base = base & 16'hFFFF;
    c.draw_weights(mix, null);
    void'(c.encode(null));
    return c;
  endfunction

endpackage
