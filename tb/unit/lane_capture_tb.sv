// Lane capture testbench

module lane_capture_tb;

  import wdec_pkg::*;
  import lane_chunk_pkg::*;

  lane_harness u_harness ();

  code_table_t tables [16];
  bit          table_loaded [16];
  chunk_t      slot_record [2];
  int          header_order [$];
  int          abort_order [$];
  int          captures [2];
  int          errors_before;

  // queue reference
  logic        model_head_valid;
  logic        model_head_slot;
  logic        model_next_valid;
  logic        model_next_slot;
  logic [1:0]  captured_before;
  logic [1:0]  done_before;

  function automatic void fail(string text);
    u_harness.fail(text);
  endfunction

  // load a table and remember its contents
  function automatic void load_table(int index, int symbols, int max_length, bit with_escape);
    tables[index] = make_table(symbols, max_length, with_escape, 0);
    table_loaded[index] = 1;
    u_harness.queue_table(index, tables[index].beat);
  endfunction

  // encode a chunk on a table and queue its header
  function automatic chunk_t open_chunk(int slot, int index, bit raw_mode, int pad, bit hold, bit expect_words);
    chunk_t chunk;
    chunk = make_chunk(tables[index], index, raw_mode, $urandom_range(65535, 0), 5, pad);
    slot_record[slot] = chunk;
    header_order.push_back(slot);
    u_harness.queue_header(chunk, slot, hold, expect_words);
    return chunk;
  endfunction

  function automatic void abort_chunk(int slot);
    abort_order.push_back(slot);
    u_harness.queue_abort(slot);
  endfunction

  // compare a captured slot with the chunk sent to it
  function automatic void check_capture(int slot);
    chunk_t               chunk;
    logic [TABLE_USED_BITS-1:0] table_bits;
    int                   wrong_raw;
    int                   wrong_exp;
    chunk = slot_record[slot];
    wrong_raw = 0;
    wrong_exp = 0;
    for (int n = 0; n < 128; n++) begin
      logic [63:0] raw_word;
      logic [63:0] exp_word;
      raw_word = (slot == 0) ? u_harness.dut.u_raw0.u_macro.mem[n] : u_harness.dut.u_raw1.u_macro.mem[n];
      exp_word = (slot == 0) ? u_harness.dut.u_exp0.u_macro.mem[n] : u_harness.dut.u_exp1.u_macro.mem[n];
      if (raw_word !== chunk.raw[n / 8][64*(n % 8) +: 64]) begin
        wrong_raw++;
      end
      if (n < 8 * chunk.exp_beats && exp_word !== chunk.exp[n / 8][64*(n % 8) +: 64]) begin
        wrong_exp++;
      end
    end
    if (wrong_raw != 0 || wrong_exp != 0) begin
      fail($sformatf("slot %0d captured with %0d raw and %0d exponent words wrong", slot, wrong_raw, wrong_exp));
    end
    if (u_harness.dut.slot_length[slot] !== LENGTH_BITS'(chunk.length)
        || u_harness.dut.slot_base[slot] !== ROW_BITS'(chunk.base)
        || u_harness.dut.slot_raw_mode[slot] !== chunk.raw_mode) begin
      fail($sformatf("slot %0d registers: length %0d base %h raw %b, expected %0d %h %b", slot,
                     u_harness.dut.slot_length[slot], u_harness.dut.slot_base[slot], u_harness.dut.slot_raw_mode[slot],
                     chunk.length, chunk.base, chunk.raw_mode));
    end
    table_bits = chunk.raw_mode ? '0 : chunk.table_bits;
    if (u_harness.dut.slot_table[slot] !== table_bits) begin
      fail($sformatf("slot %0d table registers differ from table %0d as sent before the header", slot,
                     chunk.table_index));
    end
    captures[slot]++;
  endfunction

  // check captures, the captured flag and the chunk queue every cycle
  always @(posedge u_harness.clk) begin
    if (!u_harness.running) begin
      model_head_valid = 1'b0;
      model_next_valid = 1'b0;
      captured_before = '0;
      done_before = '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (u_harness.dut.slot_captured[slot] && !captured_before[slot]) begin
          check_capture(slot);
        end
        if (!u_harness.dut.slot_captured[slot] && captured_before[slot] && !done_before[slot]) begin
          fail($sformatf("slot %0d lost its captured flag before its decode ended", slot));
        end
      end
      if (u_harness.dut.head_valid !== model_head_valid || u_harness.dut.next_valid !== model_next_valid
          || (model_head_valid && u_harness.dut.head_slot !== model_head_slot)
          || (model_next_valid && u_harness.dut.next_slot !== model_next_slot)) begin
        fail($sformatf("chunk queue head %b/%b next %b/%b, expected %b/%b %b/%b",
                       u_harness.dut.head_valid, u_harness.dut.head_slot, u_harness.dut.next_valid,
                       u_harness.dut.next_slot, model_head_valid, model_head_slot, model_next_valid,
                       model_next_slot));
      end

      // follow decode ends, aborts and headers in that order
      done_before = '0;
      if (u_harness.dut.decode_done) begin
        done_before[model_head_slot] = 1'b1;
        model_head_valid = model_next_valid;
        model_head_slot = model_next_slot;
        model_next_valid = 1'b0;
      end
      if (u_harness.dut.abort_valid) begin
        if (abort_order.size() == 0 || u_harness.dut.abort_slot !== 1'(abort_order[0])) begin
          fail("abort taken for the wrong slot");
        end else begin
          void'(abort_order.pop_front());
        end
        if (model_head_valid && model_head_slot == u_harness.dut.abort_slot) begin
          model_head_valid = model_next_valid;
          model_head_slot = model_next_slot;
          model_next_valid = 1'b0;
        end else if (model_next_valid && model_next_slot == u_harness.dut.abort_slot) begin
          model_next_valid = 1'b0;
        end
      end
      if (u_harness.dut.header_valid) begin
        if (header_order.size() == 0 || u_harness.dut.header_slot !== 1'(header_order[0])) begin
          fail("header taken out of order");
        end else begin
          void'(header_order.pop_front());
        end
        if (!model_head_valid) begin
          model_head_valid = 1'b1;
          model_head_slot = u_harness.dut.header_slot;
        end else begin
          model_next_valid = 1'b1;
          model_next_slot = u_harness.dut.header_slot;
        end
      end
      captured_before = u_harness.dut.slot_captured;
    end
  end

  // end a test step and report it
  task automatic finish_step(string name);
    u_harness.wait_idle(20000);
    u_harness.wait_cycles(20);
    if (u_harness.credit_pulses != u_harness.beats_sent) begin
      fail($sformatf("%0d credit pulses for %0d beats", u_harness.credit_pulses, u_harness.beats_sent));
    end
    $display("lane_capture_tb: %s: %s (cycle %0d, %0d words so far)", name,
             (u_harness.errors == errors_before) ? "ok" : "FAILED", u_harness.cycle, u_harness.words_seen);
    errors_before = u_harness.errors;
  endtask

  // check that table store words 8t to 8t+7 hold the table beat
  function automatic void check_table_store(int index);
    beat_t beat;
    beat = {4'(index), tables[index].beat[TABLE_INDEX_LSB-1:0]};
    for (int word = 0; word < 8; word++) begin
      if (u_harness.dut.u_tables.u_macro.mem[8 * index + word] !== beat[64*word +: 64]) begin
        fail($sformatf("table store word %0d of table %0d differs", word, index));
      end
    end
  endfunction

  initial begin
    chunk_t first_chunk;
    chunk_t second_chunk;
    int     seed;
    int     held_from;
    int     capture_start;

    errors_before = 0;
    captures = '{0, 0};
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    u_harness.ready_percent = 60;
    wait (u_harness.running);
    @(posedge u_harness.clk);

    // tables land in the store at 8t to 8t+7
    load_table(0, 12, 8, 1);
    load_table(1, 20, 8, 1);
    load_table(2, 8, 3, 0);
    load_table(15, 32, 8, 1);
    finish_step("table beats");
    for (int index = 0; index < 16; index++) begin
      if (table_loaded[index]) begin
        check_table_store(index);
      end
    end

    // two chunks interleaved beat by beat, Huffman in slot 0, raw mode in slot 1
    first_chunk = open_chunk(0, 0, 0, 0, 0, 1);
    second_chunk = open_chunk(1, 9, 1, 0, 0, 1);
    for (int i = 1; i < beat_count(second_chunk); i++) begin
      if (i < beat_count(first_chunk)) begin
        u_harness.queue_payload(first_chunk, 0, i, i + 1);
      end
      u_harness.queue_payload(second_chunk, 1, i, i + 1);
    end
    finish_step("interleaved Huffman and raw");

    // A raw-mode chunk alternates 16 raw and 16 exponent beats. Drained in parallel they
    // take about 16 x 8 cycles behind the credit loop, and one at a time at least 256.
    first_chunk = open_chunk(0, 0, 1, 0, 0, 1);
    u_harness.queue_payload(first_chunk, 0, 1, beat_count(first_chunk));
    capture_start = u_harness.cycle;
    while (!u_harness.dut.slot_captured[0] && u_harness.cycle - capture_start < 1000) begin
      @(posedge u_harness.clk);
    end
    $display("lane_capture_tb: raw-mode chunk captured %0d cycles after its header was queued",
             u_harness.cycle - capture_start);
    if (u_harness.cycle - capture_start > 220) begin
      fail("raw and exponent beats did not drain in parallel");
    end
    finish_step("parallel drain");

    // the later chunk captures first but decodes second
    first_chunk = open_chunk(1, 1, 0, 0, 0, 1);
    second_chunk = open_chunk(0, 2, 0, 0, 0, 1);
    u_harness.queue_payload(second_chunk, 0, 1, beat_count(second_chunk));
    u_harness.wait_cycles(400);
    if (!u_harness.dut.slot_captured[0] || u_harness.dut.slot_captured[1] || u_harness.dut.head_slot !== 1'b1) begin
      fail("second chunk not waiting captured behind the first");
    end
    u_harness.queue_payload(first_chunk, 1, 1, beat_count(first_chunk));
    finish_step("decode in header order");

    // a table reloaded after a header leaves that chunk on the old table
    first_chunk = open_chunk(0, 1, 0, 0, 0, 1);
    load_table(1, 6, 5, 1);
    second_chunk = open_chunk(1, 1, 0, 0, 0, 1);
    u_harness.queue_payload(first_chunk, 0, 1, beat_count(first_chunk));
    u_harness.queue_payload(second_chunk, 1, 1, beat_count(second_chunk));
    finish_step("table reload between headers");

    // abort after a few beats, right after a header, and of the next chunk
    first_chunk = open_chunk(0, 0, 0, 0, 0, 0);
    u_harness.queue_payload(first_chunk, 0, 1, 6);
    abort_chunk(0);
    first_chunk = open_chunk(0, 15, 0, 0, 0, 0);
    abort_chunk(0);
    first_chunk = open_chunk(0, 0, 0, 0, 0, 1);
    u_harness.queue_payload(first_chunk, 0, 1, beat_count(first_chunk));
    second_chunk = open_chunk(1, 15, 1, 0, 0, 0);
    u_harness.queue_payload(second_chunk, 1, 1, 20);
    abort_chunk(1);
    u_harness.wait_idle(20000);
    second_chunk = open_chunk(1, 2, 0, 0, 0, 1);
    u_harness.queue_payload(second_chunk, 1, 1, beat_count(second_chunk));
    finish_step("aborts");

    // abort the head chunk while the next one waits captured
    first_chunk = open_chunk(0, 1, 0, 0, 0, 0);
    second_chunk = open_chunk(1, 0, 1, 0, 0, 1);
    u_harness.queue_payload(second_chunk, 1, 1, beat_count(second_chunk));
    u_harness.queue_payload(first_chunk, 0, 1, 4);
    u_harness.wait_cycles(400);
    if (!u_harness.dut.slot_captured[1] || u_harness.dut.head_slot !== 1'b0) begin
      fail("next chunk not waiting captured behind an open head");
    end
    abort_chunk(0);
    finish_step("abort of the head");
    if (u_harness.head_aborts == 0) begin
      fail("no abort reached the head chunk");
    end

    // a held chunk keeps its first word, and the next chunk queues behind it
    first_chunk = open_chunk(0, 15, 0, 0, 1, 1);
    second_chunk = open_chunk(1, 0, 0, 0, 0, 1);
    u_harness.queue_payload(first_chunk, 0, 1, beat_count(first_chunk));
    u_harness.queue_payload(second_chunk, 1, 1, beat_count(second_chunk));
    held_from = u_harness.held_cycles;
    u_harness.wait_cycles(1200);
    if (u_harness.expected.size() != 64) begin
      fail("words left the lane while the first chunk was held");
    end
    if (u_harness.held_cycles - held_from < 100) begin
      fail("held word did not wait at the head of the word buffers");
    end
    u_harness.slot_hold[0] = 1'b0;
    finish_step("hold");

    // a length mismatch is reported once and the words still arrive
    first_chunk = open_chunk(0, 2, 0, 9, 0, 1);
    u_harness.queue_payload(first_chunk, 0, 1, beat_count(first_chunk));
    finish_step("length mismatch");
    if (u_harness.mismatch_seen != 1 || u_harness.mismatch_expected != 1) begin
      fail($sformatf("%0d length errors reported, expected 1", u_harness.mismatch_seen));
    end

    // long output backpressure with both slots full
    u_harness.ready_percent = 3;
    for (int round = 0; round < 3; round++) begin
      first_chunk = open_chunk(0, 1, round == 1, 0, 0, 1);
      second_chunk = open_chunk(1, 15, 0, 0, 0, 1);
      for (int i = 1; i < beat_count(first_chunk) || i < beat_count(second_chunk); i++) begin
        if (i < beat_count(second_chunk)) begin
          u_harness.queue_payload(second_chunk, 1, i, i + 1);
        end
        if (i < beat_count(first_chunk)) begin
          u_harness.queue_payload(first_chunk, 0, i, i + 1);
        end
      end
      while (u_harness.slot_busy[0] || u_harness.slot_busy[1]) begin
        @(posedge u_harness.clk);
      end
    end
    u_harness.ready_percent = 60;
    finish_step("output backpressure");

    // reset in mid-capture, then reload a table and decode on it
    first_chunk = open_chunk(0, 0, 0, 0, 0, 1);
    u_harness.queue_payload(first_chunk, 0, 1, 12);
    u_harness.wait_cycles(60);
    header_order.delete();
    abort_order.delete();
    u_harness.reset_lane(4);
    u_harness.credit_pulses = 0;
    u_harness.beats_sent = 0;
    load_table(3, 16, 8, 1);
    first_chunk = open_chunk(1, 3, 0, 0, 0, 1);
    u_harness.queue_payload(first_chunk, 1, 1, beat_count(first_chunk));
    finish_step("reset in mid-capture");

    u_harness.finish_checks();
    if (captures[0] == 0 || captures[1] == 0) begin
      fail("a slot was never captured");
    end
    $display("lane_capture_tb: %0d chunks decoded, %0d words, %0d full-buffer cycles, %0d held cycles",
             u_harness.chunks_done, u_harness.words_seen, u_harness.full_buffer_cycles, u_harness.held_cycles);
    if (u_harness.errors == 0) begin
      $display("lane_capture_tb: PASS");
    end else begin
      $display("lane_capture_tb: FAIL with %0d errors", u_harness.errors);
    end
    $finish;
  end

endmodule
