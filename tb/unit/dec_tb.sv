// Lane decode unit testbench

module dec_tb;

  import dec_codec_pkg::*;

  localparam int TIMEOUT_CYCLES = 400000;
  localparam int MODEL_BEATS = 4096;

  // A chunk captured this long before the previous one ends has its first windows ready.
  localparam int PREPARE_CYCLES = 40;

  // Enough short chunks that some end by chance at LENGTH after running out of windows.
  localparam int OVERRUN_CHUNKS = 96;
  localparam int MODEL_WORDS = 2048;

  logic clk;
  logic rst_n;
  logic head_valid;
  logic head_slot;
  logic next_valid;
  logic next_slot;
  logic [1:0] slot_captured;
  logic [1:0] slot_raw_mode;
  logic [1:0][13:0] slot_length;
  logic [1:0][15:0] slot_base;
  logic [1:0][397:0] slot_table;
  logic decode_done;
  logic length_error;
  logic [1:0] exp_rd_en;
  logic [1:0][6:0] exp_rd_addr;
  logic [1:0][63:0] exp_rd_data;
  logic [1:0] raw_rd_en;
  logic [1:0][6:0] raw_rd_addr;
  logic [1:0][63:0] raw_rd_data;
  logic word_valid;
  logic [511:0] word_data;
  logic [15:0] word_addr;
  logic word_slot;
  logic word_first;
  logic word_last;
  logic word_ready;

  logic [1:0] exp_we;
  logic [1:0][6:0] exp_waddr;
  logic [1:0][63:0] exp_wdata;
  logic [1:0] raw_we;
  logic [1:0][6:0] raw_waddr;
  logic [1:0][63:0] raw_wdata;

  wdec_lane_decode dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .next_valid(next_valid),
    .next_slot(next_slot),
    .slot_captured(slot_captured),
    .slot_raw_mode(slot_raw_mode),
    .slot_length(slot_length),
    .slot_base(slot_base),
    .slot_table(slot_table),
    .decode_done(decode_done),
    .length_error(length_error),
    .exp_rd_en(exp_rd_en),
    .exp_rd_addr(exp_rd_addr),
    .exp_rd_data(exp_rd_data),
    .raw_rd_en(raw_rd_en),
    .raw_rd_addr(raw_rd_addr),
    .raw_rd_data(raw_rd_data),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_addr(word_addr),
    .word_slot(word_slot),
    .word_first(word_first),
    .word_last(word_last),
    .word_ready(word_ready)
  );

  // slot memories; capture and decode share each port as the lane does
  for (genvar slot = 0; slot < 2; slot++) begin : gen_memory
    wdec_sram_128x64 u_exp (
      .clk(clk),
      .ce(exp_rd_en[slot] || exp_we[slot]),
      .we(exp_we[slot]),
      .addr(exp_we[slot] ? exp_waddr[slot] : exp_rd_addr[slot]),
      .wdata(exp_wdata[slot]),
      .rdata(exp_rd_data[slot])
    );

    wdec_sram_128x64 u_raw (
      .clk(clk),
      .ce(raw_rd_en[slot] || raw_we[slot]),
      .we(raw_we[slot]),
      .addr(raw_we[slot] ? raw_waddr[slot] : raw_rd_addr[slot]),
      .wdata(raw_wdata[slot]),
      .rdata(raw_rd_data[slot])
    );
  end

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // bench state
  int cycle;
  int errors;
  int checked_words;
  int ready_percent;
  int capture_percent;
  int length_errors;
  int overruns;
  Chunk pending[$];
  Chunk order[$];
  Chunk expect_words[$];
  Chunk expect_done[$];
  Chunk waiting_start[$];
  Chunk history[$];
  Chunk decoding;
  Chunk slot_chunk[2];
  bit slot_busy[2];
  bit slot_done[2];
  bit slot_written[2];
  int raw_written[2];
  int exp_written[2];

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR [%0d] %s", cycle, message);
    end
  endtask

  // check one word against the reference decode
  task automatic check_word();
    Chunk chunk;
    int word;
    if (expect_words.size() == 0) begin
      fail("word with no chunk expected");
      return;
    end
    chunk = expect_words[0];
    word = chunk.words_seen;
    if (word_slot !== 1'(chunk.slot)) begin
      fail($sformatf("%s word %0d: slot %0d, expected %0d", chunk.kind, word, word_slot, chunk.slot));
    end
    if (word_addr !== 16'(chunk.base + 16'(word))) begin
      fail($sformatf("%s word %0d: address %h, expected %h", chunk.kind, word, word_addr, 16'(chunk.base + 16'(word))));
    end
    if (word_first !== (word == 0) || word_last !== (word == 31)) begin
      fail($sformatf("%s word %0d: first %b last %b", chunk.kind, word, word_first, word_last));
    end
    for (int slot = 0; slot < 32; slot++) begin
      if (chunk.specified[32 * word + slot] && word_data[16 * slot +: 16] !== chunk.weight[32 * word + slot]) begin
        fail($sformatf("%s word %0d weight %0d: %h, expected %h", chunk.kind, word, slot, word_data[16 * slot +: 16], chunk.weight[32 * word + slot]));
      end
    end
    checked_words++;
    chunk.words_seen++;
    if (chunk.words_seen == 32) begin
      void'(expect_words.pop_front());
      expect_done.push_back(chunk);
    end
  endtask

  // drop a chunk that is still capturing, as an ABORT beat does
  task automatic abort_chunk(int slot);
    Chunk chunk;
    chunk = slot_chunk[slot];
    foreach (order[index]) begin
      if (order[index] == chunk) begin
        order.delete(index);
        break;
      end
    end
    foreach (expect_words[index]) begin
      if (expect_words[index] == chunk) begin
        expect_words.delete(index);
        break;
      end
    end
    foreach (waiting_start[index]) begin
      if (waiting_start[index] == chunk) begin
        waiting_start.delete(index);
        break;
      end
    end
    slot_busy[slot] = 1'b0;
    $display("[%0d] abort %s in slot %0d after %0d beats' words", cycle, chunk.kind, slot, exp_written[slot]);
  endtask

  always @(negedge clk) begin
    cycle++;
  end

  // capture side: slots, header order and memory writes
  always @(posedge clk) begin
    if (!rst_n) begin
      exp_we <= '0;
      raw_we <= '0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      slot_captured <= '0;
      word_ready <= 1'b0;
    end else begin
      // reads only of captured slots
      for (int slot = 0; slot < 2; slot++) begin
        if (exp_rd_en[slot] && !slot_captured[slot]) begin
          fail($sformatf("exponent read of slot %0d before it is captured", slot));
        end
        if (raw_rd_en[slot] && !slot_captured[slot]) begin
          fail($sformatf("raw read of slot %0d before it is captured", slot));
        end
      end

      // outputs of the decode
      if (word_valid && word_ready) begin
        check_word();
      end
      if (length_error && !decode_done) begin
        fail("length_error without decode_done");
      end
      if (decode_done) begin
        if (order.size() == 0 || expect_done.size() == 0 || expect_done[0] != order[0]) begin
          fail("decode_done before the head chunk's last word");
        end else begin
          Chunk chunk;
          chunk = order.pop_front();
          void'(expect_done.pop_front());
          if (length_error !== chunk.mismatch) begin
            fail($sformatf("%s: length_error %b, expected %b", chunk.kind, length_error, chunk.mismatch));
          end
          if (length_error) begin
            length_errors++;
          end
          slot_busy[chunk.slot] = 1'b0;
          slot_done[chunk.slot] = 1'b0;
        end
      end

      // new headers take free slots, slot 0 first
      for (int slot = 0; slot < 2; slot++) begin
        if (!slot_busy[slot] && pending.size() != 0) begin
          Chunk chunk;
          chunk = pending.pop_front();
          chunk.slot = slot;
          slot_chunk[slot] = chunk;
          slot_busy[slot] = 1'b1;
          slot_done[slot] = 1'b0;
          slot_written[slot] = 1'b0;
          raw_written[slot] = 0;
          exp_written[slot] = 0;
          order.push_back(chunk);
          expect_words.push_back(chunk);
          waiting_start.push_back(chunk);
          slot_raw_mode[slot] <= chunk.raw_mode;
          slot_length[slot] <= 14'(chunk.length);
          slot_base[slot] <= chunk.base;
          slot_table[slot] <= chunk.table_bits;
        end
      end

      // write the slot memories, one word a cycle each
      for (int slot = 0; slot < 2; slot++) begin
        exp_we[slot] <= 1'b0;
        raw_we[slot] <= 1'b0;
        if (slot_busy[slot] && !slot_done[slot] && slot_written[slot]) begin
          slot_done[slot] = 1'b1;
          slot_chunk[slot].captured_cycle = cycle;
        end else if (slot_busy[slot] && !slot_done[slot] && $urandom_range(99) < capture_percent) begin
          Chunk chunk;
          chunk = slot_chunk[slot];
          if (chunk.abort_after >= 0 && exp_written[slot] >= chunk.abort_after) begin
            abort_chunk(slot);
          end else begin
            if (raw_written[slot] < 128) begin
              raw_we[slot] <= 1'b1;
              raw_waddr[slot] <= 7'(raw_written[slot]);
              for (int index = 0; index < 8; index++) begin
                raw_wdata[slot][8 * index +: 8] <= chunk.raw_byte[8 * raw_written[slot] + index];
              end
              raw_written[slot]++;
            end
            if (exp_written[slot] < 8 * chunk.exp_beats) begin
              exp_we[slot] <= 1'b1;
              exp_waddr[slot] <= 7'(exp_written[slot]);
              exp_wdata[slot] <= chunk.stream[64 * exp_written[slot] +: 64];
              exp_written[slot]++;
            end
            slot_written[slot] = raw_written[slot] == 128 && exp_written[slot] == 8 * chunk.exp_beats;
          end
        end
      end

      // the slot shows captured from the cycle after its last write
      for (int slot = 0; slot < 2; slot++) begin
        slot_captured[slot] <= slot_done[slot];
      end
      head_valid <= order.size() >= 1;
      head_slot <= order.size() >= 1 ? 1'(order[0].slot) : 1'b0;
      next_valid <= order.size() >= 2;
      next_slot <= order.size() >= 2 ? 1'(order[1].slot) : 1'b0;
      word_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // cycle counts of the pointer: first group, groups and last group of every chunk
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_pointer.issue && dut.u_pointer.seek) begin
        if (waiting_start.size() == 0) begin
          fail("decode started with no chunk waiting");
        end else begin
          decoding = waiting_start.pop_front();
          decoding.start_cycle = cycle;
          history.push_back(decoding);
        end
      end
      if (dut.u_pointer.issue && decoding != null) begin
        decoding.groups++;
        if (dut.u_pointer.finish) begin
          decoding.end_cycle = cycle;
          if (dut.u_pointer.issue_overrun) begin
            overruns++;
          end
        end
      end
    end
  end

  // chunk builders
  function automatic Chunk make_chunk(string kind, CodeTable codes, int escape_percent);
    Chunk chunk;
    int total;
    int coded[$];
    int others[$];
    int weights[$];
    chunk = new();
    chunk.kind = kind;
    chunk.raw_mode = 1'b0;
    chunk.table_codes = codes;
    chunk.table_bits = codes.bits;
    chunk.base = 16'($urandom);
    for (int exponent = 0; exponent < 256; exponent++) begin
      if (codes.book_code[exponent] >= 0) begin
        coded.push_back(exponent);
        weights.push_back(1 << (8 - codes.book_size[exponent]));
      end else begin
        others.push_back(exponent);
      end
    end
    total = 0;
    foreach (weights[index]) begin
      total += weights[index];
    end
    for (int index = 0; index < WEIGHTS; index++) begin
      if (codes.has_escape && $urandom_range(99) < escape_percent) begin
        chunk.exponent[index] = 8'(others[$urandom_range(others.size() - 1)]);
      end else begin
        int draw;
        draw = $urandom_range(total - 1);
        foreach (weights[entry]) begin
          if (draw < weights[entry]) begin
            chunk.exponent[index] = 8'(coded[entry]);
            break;
          end
          draw -= weights[entry];
        end
      end
      chunk.raw_byte[index] = 8'($urandom);
    end
    chunk.encode();
    return chunk;
  endfunction

  function automatic CodeTable random_table(bit allow_escape);
    CodeTable codes;
    int sizes[$];
    int exponents[$];
    int count;
    int first;
    codes = new();
    count = $urandom_range(31, 2);
    first = $urandom_range(200, 0);
    for (int index = 0; index < count; index++) begin
      exponents.push_back(first + index * $urandom_range(2, 1));
      sizes.push_back($urandom_range(8, 1));
    end
    if (allow_escape && $urandom_range(9) != 0) begin
      exponents.push_back(ESCAPE);
      sizes.push_back($urandom_range(8, 2));
    end
    fit_kraft(sizes);
    codes.build(sizes, exponents);
    return codes;
  endfunction

  function automatic CodeTable uniform_table(int size);
    CodeTable codes;
    int sizes[$];
    int exponents[$];
    int count;
    codes = new();
    count = (1 << size) < 32 ? (1 << size) : 32;
    for (int index = 0; index < count - 1; index++) begin
      exponents.push_back(110 + index);
      sizes.push_back(size);
    end
    exponents.push_back(ESCAPE);
    sizes.push_back(size);
    codes.build(sizes, exponents);
    return codes;
  endfunction

  // a 1-bit code, a 2-bit code and a 2-bit escape: escapes land at every bit phase
  function automatic CodeTable escape_table();
    CodeTable codes;
    int sizes[$];
    int exponents[$];
    codes = new();
    sizes = '{1, 2, 2};
    exponents = '{127, 126, ESCAPE};
    codes.build(sizes, exponents);
    return codes;
  endfunction

  function automatic Chunk finish_chunk(Chunk chunk, int header_length);
    chunk.pad(header_length);
    chunk.reference();
    return chunk;
  endfunction

  function automatic Chunk huffman_chunk(string kind, CodeTable codes, int escape_percent);
    Chunk chunk;
    int percent;
    percent = escape_percent;
    forever begin
      chunk = make_chunk(kind, codes, percent);
      if (chunk.true_length <= STREAM_BITS) begin
        break;
      end
      percent = percent / 2;
    end
    void'(finish_chunk(chunk, chunk.true_length));
    if (chunk.mismatch) begin
      $fatal(1, "bench encoder: %s does not decode to its own length", kind);
    end
    for (int index = 0; index < WEIGHTS; index++) begin
      if (chunk.weight[index][14:7] !== chunk.exponent[index]) begin
        $fatal(1, "bench encoder: %s weight %0d does not decode to its exponent", kind, index);
      end
    end
    return chunk;
  endfunction

  function automatic Chunk raw_chunk(string kind);
    Chunk chunk;
    chunk = new();
    chunk.kind = kind;
    chunk.raw_mode = 1'b1;
    chunk.table_bits = {398{1'b1}};
    chunk.base = 16'($urandom);
    for (int index = 0; index < WEIGHTS; index++) begin
      chunk.exponent[index] = 8'($urandom);
      chunk.raw_byte[index] = 8'($urandom);
    end
    chunk.encode();
    return finish_chunk(chunk, STREAM_BITS);
  endfunction

  // random register contents as the table and random stream bits, cut where 1,024 codewords end
  function automatic Chunk arbitrary_chunk(string kind);
    Chunk chunk;
    forever begin
      chunk = new();
      chunk.kind = kind;
      chunk.raw_mode = 1'b0;
      chunk.base = 16'($urandom);
      for (int index = 0; index < 398; index += 32) begin
        chunk.table_bits[index +: 32] = $urandom;
      end
      for (int index = 0; index < STREAM_BITS; index += 32) begin
        chunk.stream[index +: 32] = $urandom;
      end
      for (int index = 0; index < WEIGHTS; index++) begin
        chunk.raw_byte[index] = 8'($urandom);
      end
      chunk.length = STREAM_BITS;
      chunk.reference();

      // Cutting the stream at LENGTH can move the end where a code reads past it, so settle it.
      for (int attempt = 0; attempt < 4 && chunk.end_position != chunk.length; attempt++) begin
        chunk.length = chunk.end_position;
        chunk.reference();
      end
      if (!chunk.mismatch && chunk.length <= STREAM_BITS && chunk.length >= 1024) begin
        break;
      end
    end
    chunk.true_length = chunk.length;
    return finish_chunk(chunk, chunk.length);
  endfunction

  // LENGTH off from the stream, either way
  function automatic Chunk mismatch_chunk(string kind, bit longer, int shortest = 1, int longest = 70);
    Chunk chunk;
    int length;
    forever begin
      chunk = huffman_chunk(kind, random_table(1'b1), $urandom_range(20));
      if (longer && chunk.true_length < STREAM_BITS - 8) begin
        break;
      end
      if (!longer && chunk.true_length > 1100) begin
        break;
      end
    end
    if (longer) begin
      length = chunk.true_length + $urandom_range(STREAM_BITS - chunk.true_length < 300 ? STREAM_BITS - chunk.true_length : 300, 1);
    end else begin
      length = chunk.true_length - $urandom_range(longest, shortest);
    end
    return finish_chunk(chunk, length);
  endfunction

  // run chunks and wait until every one has left
  task automatic run_chunks(Chunk chunks[$]);
    int start;
    int expected;
    start = cycle;
    expected = 0;
    foreach (chunks[index]) begin
      pending.push_back(chunks[index]);
    end
    while ((pending.size() != 0 || order.size() != 0) && cycle - start < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    if (pending.size() != 0 || order.size() != 0) begin
      fail($sformatf("time-out with %0d chunks waiting and %0d in the lane", pending.size(), order.size()));
    end
    repeat (4) @(posedge clk);
  endtask

  // throughput of the chunks, 100 x ideal cycles over measured cycles
  task automatic report(string name, Chunk chunks[$], bit require_ideal);
    real ideal;
    real measured;
    int idle_max;
    int idle_total;
    int switches;
    int groups;
    bit [31:0] phases;
    ideal = 0.0;
    measured = 0.0;
    idle_max = 0;
    idle_total = 0;
    switches = 0;
    groups = 0;
    phases = '0;
    foreach (chunks[index]) begin
      Chunk chunk;
      chunk = chunks[index];
      if (chunk.start_cycle < 0 || chunk.end_cycle < 0) begin
        continue;
      end
      ideal += 256.0 + chunk.escapes;
      measured += real'(chunk.end_cycle - chunk.start_cycle + 1);
      groups += chunk.groups;
      phases |= chunk.escape_phases;
      if (index > 0 && chunks[index - 1].end_cycle >= 0 && chunk.captured_cycle + PREPARE_CYCLES < chunks[index - 1].end_cycle) begin
        int idle;
        idle = chunk.start_cycle - chunks[index - 1].end_cycle - 1;
        idle_total += idle;
        switches++;
        if (idle > idle_max) begin
          idle_max = idle;
        end
        if (idle > 1) begin
          fail($sformatf("%s: %0d idle cycles before %s, whose chunk was captured in advance", name, idle, chunk.kind));
        end
      end
    end
    if (measured == 0.0) begin
      fail($sformatf("%s: nothing measured", name));
      return;
    end
    $display("FIGURE %s_pct %0.2f", name, 100.0 * ideal / measured);
    $display("[%0d] %s: %0d chunks, %0.3f groups a cycle, %0.1f escapes a chunk, switches %0d with at most %0d idle (%0d in all)",
             cycle, name, chunks.size(), real'(groups) / measured, (ideal / chunks.size()) - 256.0, switches, idle_max, idle_total);
    if (phases != '0) begin
      $display("[%0d] %s: escapes at %0d of 32 window phases", cycle, name, $countones(phases));
    end
    if (require_ideal && measured > ideal) begin
      fail($sformatf("%s: %0.0f cycles against %0.0f ideal", name, measured, ideal));
    end
  endtask

  // test runs
  task automatic test_basic();
    Chunk chunks[$];
    $display("[%0d] basic: random tables, output always ready", cycle);
    ready_percent = 100;
    capture_percent = 100;
    for (int index = 0; index < 12; index++) begin
      chunks.push_back(huffman_chunk($sformatf("basic%0d", index), random_table(1'b1), $urandom_range(10)));
    end
    run_chunks(chunks);
    report("basic", chunks, 1'b1);
  endtask

  task automatic test_random();
    Chunk chunks[$];
    $display("[%0d] random: tables, raw, mismatch and an ABORT under output and capture stalls", cycle);
    ready_percent = 60;
    capture_percent = 70;
    for (int index = 0; index < 40; index++) begin
      int pick;
      pick = $urandom_range(19);
      if (pick == 0) begin
        chunks.push_back(raw_chunk($sformatf("random%0d_raw", index)));
      end else if (pick == 1) begin
        chunks.push_back(mismatch_chunk($sformatf("random%0d_mismatch", index), 1'($urandom)));
      end else begin
        chunks.push_back(huffman_chunk($sformatf("random%0d", index), random_table(1'b1), $urandom_range(30)));
      end
      if (index == 20) begin
        Chunk aborted;
        aborted = huffman_chunk("aborted", random_table(1'b1), 5);
        aborted.abort_after = 6;
        chunks.push_back(aborted);
      end
    end
    run_chunks(chunks);
    $display("[%0d] random: %0d words checked so far", cycle, checked_words);
  endtask

  task automatic test_uniform();
    int sizes[3];
    sizes = '{3, 5, 7};
    ready_percent = 100;
    capture_percent = 100;
    foreach (sizes[pick]) begin
      Chunk chunks[$];
      CodeTable codes;
      codes = uniform_table(sizes[pick]);
      $display("[%0d] uniform: %0d-bit codes", cycle, sizes[pick]);
      for (int index = 0; index < 6; index++) begin
        chunks.push_back(huffman_chunk($sformatf("uniform%0d_%0d", sizes[pick], index), codes, 0));
      end
      run_chunks(chunks);
      report($sformatf("uniform%0d", sizes[pick]), chunks, 1'b1);
    end
  endtask

  task automatic test_escapes();
    Chunk chunks[$];
    Chunk long_chunks[$];
    bit [31:0] phases;
    $display("[%0d] escapes: escapes at every window phase", cycle);
    ready_percent = 100;
    capture_percent = 100;
    phases = '0;
    for (int index = 0; index < 8; index++) begin
      chunks.push_back(huffman_chunk($sformatf("escapes%0d", index), escape_table(), 25));
      phases |= chunks[index].escape_phases;
    end
    for (int index = 0; index < 4; index++) begin
      chunks.push_back(huffman_chunk($sformatf("escapes_wide%0d", index), random_table(1'b1), 40));
    end
    for (int index = 0; index < 4; index++) begin
      long_chunks.push_back(huffman_chunk($sformatf("escapes_long%0d", index), uniform_table(6 + index % 2), 10 + 10 * (index % 2 == 0)));
      chunks.push_back(long_chunks[index]);
    end
    if (phases != '1) begin
      fail($sformatf("escapes: phases covered %b", phases));
    end
    run_chunks(chunks);
    report("escapes", chunks, 1'b1);
    report("escapes_long", long_chunks, 1'b1);
  endtask

  task automatic test_raw();
    Chunk chunks[$];
    $display("[%0d] raw: raw-exponent chunks", cycle);
    ready_percent = 100;
    capture_percent = 100;
    for (int index = 0; index < 8; index++) begin
      chunks.push_back(raw_chunk($sformatf("raw%0d", index)));
    end
    run_chunks(chunks);
    report("raw", chunks, 1'b1);
  endtask

  task automatic test_mismatch();
    Chunk chunks[$];
    int errors_before;
    $display("[%0d] mismatch: LENGTH past and short of the last codeword", cycle);
    ready_percent = 80;
    capture_percent = 100;
    errors_before = length_errors;
    for (int index = 0; index < 8; index++) begin
      chunks.push_back(mismatch_chunk($sformatf("mismatch%0d", index), index % 2 == 0));
      chunks.push_back(huffman_chunk($sformatf("after_mismatch%0d", index), random_table(1'b1), 5));
    end
    run_chunks(chunks);
    if (length_errors - errors_before != 8) begin
      fail($sformatf("mismatch: %0d length errors, expected 8", length_errors - errors_before));
    end
  endtask

  // LENGTH short by more than a half-word, so the pointer runs out of windows before the end
  task automatic test_overrun();
    Chunk chunks[$];
    int errors_before;
    $display("[%0d] overrun: LENGTH short by 33 to 90 bits", cycle);
    ready_percent = 100;
    capture_percent = 100;
    errors_before = length_errors;
    for (int index = 0; index < OVERRUN_CHUNKS; index++) begin
      chunks.push_back(mismatch_chunk($sformatf("overrun%0d", index), 1'b0, 33, 90));
    end
    chunks.push_back(huffman_chunk("after_overrun", random_table(1'b1), 5));
    run_chunks(chunks);
    if (length_errors - errors_before != OVERRUN_CHUNKS) begin
      fail($sformatf("overrun: %0d length errors, expected %0d", length_errors - errors_before, OVERRUN_CHUNKS));
    end
    $display("[%0d] overrun: %0d chunks ran out of windows", cycle, overruns);
  endtask

  task automatic test_arbitrary();
    Chunk chunks[$];
    $display("[%0d] arbitrary: tables of random register contents", cycle);
    ready_percent = 90;
    capture_percent = 100;
    for (int index = 0; index < 12; index++) begin
      chunks.push_back(arbitrary_chunk($sformatf("arbitrary%0d", index)));
    end
    run_chunks(chunks);
    foreach (chunks[index]) begin
      if (chunks[index].mismatch) begin
        fail($sformatf("%s: bench chunk does not end at its LENGTH", chunks[index].kind));
      end
    end
  endtask

  task automatic test_slow();
    Chunk chunks[$];
    $display("[%0d] slow: capture slower than decode, so slots repeat", cycle);
    ready_percent = 90;
    capture_percent = 25;
    for (int index = 0; index < 6; index++) begin
      chunks.push_back(huffman_chunk($sformatf("slow%0d", index), random_table(1'b1), 5));
    end
    chunks.push_back(raw_chunk("slow_raw"));
    run_chunks(chunks);
  endtask

  // chunks from the reference model's case files, through a minimal dispatcher
  task automatic test_model(string prefix);
    logic [515:0] beats[MODEL_BEATS];
    logic [511:0] tables[17];
    logic [527:0] words[MODEL_WORDS];
    int beat_count;
    int word_count;
    logic [31:0] counts[2];
    logic [31:0] error_bits[1];
    Chunk chunks[$];
    Chunk open_chunk[8];
    bit open_good[8];
    int open_beats[8];
    int open_expected[8];
    bit discard[8];
    Chunk ordered[$];
    bit dropped[$];
    int word_index;
    bit any_mismatch;
    $display("[%0d] model: %s", cycle, prefix);
    ready_percent = 75;
    capture_percent = 100;
    $readmemh({prefix, "_count.hex"}, counts);
    if (counts[0] === 'x || counts[0] == 0) begin
      fail($sformatf("model: cannot read %s_count.hex", prefix));
      return;
    end
    beat_count = int'(counts[0]);
    word_count = int'(counts[1]);
    if (beat_count > MODEL_BEATS || word_count > MODEL_WORDS) begin
      fail($sformatf("model: %s is larger than the bench takes", prefix));
      return;
    end
    $readmemh({prefix, "_beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({prefix, "_tables.hex"}, tables);
    $readmemh({prefix, "_words.hex"}, words, 0, word_count - 1);
    $readmemh({prefix, "_errors.hex"}, error_bits);
    for (int tid = 0; tid < 8; tid++) begin
      open_chunk[tid] = null;
      discard[tid] = 1'b0;
    end

    // split the packets by TID and check their headers
    for (int index = 0; index < beat_count; index++) begin
      logic [511:0] data;
      bit last;
      int tid;
      data = beats[index][511:0];
      last = beats[index][515];
      tid = int'(beats[index][514:512]);
      if (discard[tid]) begin
        discard[tid] = !last;
      end else if (open_chunk[tid] == null) begin
        Chunk chunk;
        int mode;
        int length;
        int table_index;
        chunk = new();
        mode = int'(data[9:8]);
        table_index = int'(data[13:10]);
        length = int'(data[27:14]);
        chunk.kind = $sformatf("model%0d", ordered.size());
        chunk.raw_mode = mode == 1;
        chunk.length = length;
        chunk.base = data[43:28];
        chunk.table_bits = tables[1 + table_index][397:0];
        chunk.exp_beats = (length + 511) / 512;
        open_good[tid] = data[7:0] == 8'hC5 && mode < 2 && (mode == 1 || tables[0][table_index])
                         && (mode == 1 ? length == 8192 : length >= 1024 && length <= 8192);
        open_beats[tid] = 1;
        open_expected[tid] = 17 + chunk.exp_beats;
        ordered.push_back(chunk);
        dropped.push_back(1'b1);
        if (!last) begin
          open_chunk[tid] = chunk;
        end
      end else begin
        Chunk chunk;
        int beat;
        int exp_count;
        chunk = open_chunk[tid];
        beat = open_beats[tid];
        exp_count = chunk.exp_beats;
        if (beat <= 2 * exp_count) begin
          if (beat % 2 == 1) begin
            for (int byte_index = 0; byte_index < 64; byte_index++) begin
              chunk.raw_byte[64 * ((beat - 1) / 2) + byte_index] = data[8 * byte_index +: 8];
            end
          end else if (beat / 2 - 1 < 16) begin
            chunk.stream[512 * (beat / 2 - 1) +: 512] = data;
          end
        end else if (beat - exp_count - 1 < 16) begin
          for (int byte_index = 0; byte_index < 64; byte_index++) begin
            chunk.raw_byte[64 * (beat - exp_count - 1) + byte_index] = data[8 * byte_index +: 8];
          end
        end
        open_beats[tid]++;
        if (last || open_beats[tid] == open_expected[tid]) begin
          if (last && open_beats[tid] == open_expected[tid] && open_good[tid]) begin
            foreach (ordered[place]) begin
              if (ordered[place] == chunk) begin
                dropped[place] = 1'b0;
              end
            end
          end
          open_chunk[tid] = null;
          discard[tid] = !last;
        end
      end
    end

    // expected words of the model against the bench's own decode
    word_index = 0;
    any_mismatch = 1'b0;
    foreach (ordered[place]) begin
      Chunk chunk;
      if (dropped[place]) begin
        continue;
      end
      chunk = ordered[place];
      chunk.reference();
      any_mismatch |= chunk.mismatch;
      for (int word = 0; word < 32; word++) begin
        if (word_index >= word_count) begin
          fail("model: fewer words in the case than chunks");
          break;
        end
        if (words[word_index][527:512] !== 16'(chunk.base + 16'(word))) begin
          fail($sformatf("model: %s word %0d address differs from the case", chunk.kind, word));
        end
        for (int slot = 0; slot < 32; slot++) begin
          if (chunk.specified[32 * word + slot] && words[word_index][16 * slot +: 16] !== chunk.weight[32 * word + slot]) begin
            fail($sformatf("model: %s word %0d weight %0d: bench decode %h, case %h", chunk.kind, word, slot, chunk.weight[32 * word + slot], words[word_index][16 * slot +: 16]));
          end
        end
        word_index++;
      end
      chunks.push_back(chunk);
    end
    if (word_index != word_count) begin
      fail($sformatf("model: %0d words in the case, %0d from its chunks", word_count, word_index));
    end
    if (any_mismatch != error_bits[0][6]) begin
      fail("model: LENGTH_MISMATCH of the case differs from the bench decode");
    end
    $display("[%0d] model: %0d chunks accepted of %0d headers", cycle, chunks.size(), ordered.size());
    run_chunks(chunks);
  endtask

  initial begin
    string test;
    string cases;
    int errors_before;
    errors = 0;
    cycle = 0;
    checked_words = 0;
    length_errors = 0;
    overruns = 0;
    ready_percent = 100;
    capture_percent = 100;
    decoding = null;
    slot_busy = '{1'b0, 1'b0};
    slot_done = '{1'b0, 1'b0};
    slot_written = '{1'b0, 1'b0};
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    $display("dec_tb: test %s", test);

    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(posedge clk);

    if (test == "all" || test == "basic") begin
      test_basic();
    end
    if (test == "all" || test == "uniform") begin
      test_uniform();
    end
    if (test == "all" || test == "escapes") begin
      test_escapes();
    end
    if (test == "all" || test == "raw") begin
      test_raw();
    end
    if (test == "all" || test == "mismatch") begin
      test_mismatch();
    end
    if (test == "all" || test == "overrun") begin
      test_overrun();
    end
    if (test == "all" || test == "random") begin
      test_random();
    end
    if (test == "all" || test == "arbitrary") begin
      test_arbitrary();
    end
    if (test == "all" || test == "slow") begin
      test_slow();
    end
    if (test == "all" || test == "model") begin
      test_model({cases, "/mixed"});
      test_model({cases, "/mismatch"});
    end

    if (checked_words == 0) begin
      fail($sformatf("no test named %s", test));
    end
    $display("dec_tb: %0d words checked, %0d length errors seen", checked_words, length_errors);
    if (errors == 0) begin
      $display("PASS dec_tb %s", test);
      $finish;
    end else begin
      $display("FAIL dec_tb %s: %0d errors", test, errors);
      $fatal(1, "dec_tb failed");
    end
  end

endmodule
