// Lane end-to-end testbench

module lane_tb;

  import wdec_pkg::*;
  import lane_chunk_pkg::*;

  lane_harness u_harness ();

  code_table_t tables [16];
  chunk_t      slot_chunk [2];
  bit          slot_sending [2];
  int          slot_beat [2];
  int          slot_abort_at [2];
  bit          hold_pending [2];
  int          hold_release [2];
  int          chunks_total;
  int          chunks_started;
  int          chunks_aborted;
  int          chunks_reset;
  int          chunks_raw;
  int          escapes;
  int          table_reloads;
  int          tables_loaded;
  bit          reset_done;

  // draw a random table: any size, sometimes uniform, mostly with an escape
  function automatic code_table_t random_table();
    int symbols;
    int max_length;
    symbols = $urandom_range(32, 2);
    max_length = 8;
    while (max_length > 1 && (symbols << (8 - max_length)) * 2 <= 256 && $urandom_range(3, 0) == 0) begin
      max_length--;
    end
    return make_table(symbols, max_length, $urandom_range(3, 0) != 0, $urandom_range(4, 0) == 0);
  endfunction

  function automatic void load_table(int index);
    tables[index] = random_table();
    u_harness.queue_table(index, tables[index].beat);
  endfunction

  // start a chunk in a free slot, slot 0 first
  function automatic void start_chunk();
    int slot;
    int index;
    bit raw_mode;
    int pad;
    bit hold;
    slot = u_harness.slot_busy[0] ? 1 : 0;
    index = $urandom_range(15, 0);
    raw_mode = $urandom_range(99, 0) < 15;
    pad = ($urandom_range(99, 0) < 8) ? $urandom_range(40, 1) : 0;
    slot_chunk[slot] = make_chunk(tables[index], index, raw_mode, $urandom_range(65535, 0),
                                  $urandom_range(12, 0), pad);
    slot_sending[slot] = 1;
    slot_beat[slot] = 1;
    slot_abort_at[slot] = ($urandom_range(99, 0) < 8) ? $urandom_range(beat_count(slot_chunk[slot]) - 1, 1) : -1;
    hold = $urandom_range(99, 0) < 20;
    hold_pending[slot] = hold;
    hold_release[slot] = u_harness.cycle + $urandom_range(900, 0);
    u_harness.queue_header(slot_chunk[slot], slot, hold, slot_abort_at[slot] < 0);
    chunks_started++;
    chunks_raw += int'(raw_mode);
    if (slot_abort_at[slot] < 0) begin
      escapes += slot_chunk[slot].escapes;
    end
  endfunction

  // queue the next beat of a slot, or its abort
  function automatic void continue_chunk(int slot);
    if (slot_beat[slot] == slot_abort_at[slot]) begin
      u_harness.queue_abort(slot);
      slot_sending[slot] = 0;
      hold_pending[slot] = 0;
      chunks_aborted++;
    end else begin
      u_harness.queue_payload(slot_chunk[slot], slot, slot_beat[slot], slot_beat[slot] + 1);
      slot_beat[slot]++;
      if (slot_beat[slot] == beat_count(slot_chunk[slot])) begin
        slot_sending[slot] = 0;
      end
    end
  endfunction

  // pick the next beat at random among tables, new chunks and open chunks
  function automatic void choose_beat();
    int options [$];
    if (tables_loaded < 16) begin
      load_table(tables_loaded);
      tables_loaded++;
      return;
    end
    if ($urandom_range(199, 0) == 0) begin
      options.push_back(0);
    end
    if (chunks_started < chunks_total && (!u_harness.slot_busy[0] || !u_harness.slot_busy[1])) begin
      options.push_back(1);
    end
    if (slot_sending[0]) begin
      options.push_back(2);
    end
    if (slot_sending[1]) begin
      options.push_back(3);
    end
    if (options.size() == 0) begin
      return;
    end
    case (options[$urandom_range(options.size() - 1, 0)])
      0: begin
        load_table($urandom_range(15, 0));
        table_reloads++;
      end
      1: start_chunk();
      2: continue_chunk(0);
      default: continue_chunk(1);
    endcase
  endfunction

  // release holds once their time has come and the header has gone out
  function automatic void release_holds();
    for (int slot = 0; slot < 2; slot++) begin
      if (hold_pending[slot] && u_harness.slot_hold[slot] && u_harness.cycle >= hold_release[slot]) begin
        u_harness.slot_hold[slot] = 1'b0;
        hold_pending[slot] = 0;
      end
    end
  endfunction

  // reset the lane once with both slots in use
  task automatic reset_in_traffic();
    int mismatch_in_flight;
    mismatch_in_flight = 0;
    foreach (u_harness.expected[i]) begin
      mismatch_in_flight += int'(u_harness.expected[i].mismatch && u_harness.expected[i].last);
    end
    $display("lane_tb: lane reset at cycle %0d with %0d words pending", u_harness.cycle, u_harness.expected.size());

    // chunks decoded but not yet delivered may have reported already
    if (u_harness.mismatch_seen < u_harness.mismatch_expected
        || u_harness.mismatch_seen > u_harness.mismatch_expected + mismatch_in_flight) begin
      u_harness.fail($sformatf("%0d length errors before reset, expected %0d to %0d", u_harness.mismatch_seen,
                               u_harness.mismatch_expected, u_harness.mismatch_expected + mismatch_in_flight));
    end
    for (int slot = 0; slot < 2; slot++) begin
      slot_sending[slot] = 0;
      hold_pending[slot] = 0;
    end
    chunks_reset = chunks_started - chunks_aborted - u_harness.chunks_done;
    u_harness.reset_lane(5);
    tables_loaded = 0;
    reset_done = 1;
  endtask

  initial begin
    int seed;
    chunks_total = 120;
    chunks_started = 0;
    chunks_aborted = 0;
    chunks_reset = 0;
    chunks_raw = 0;
    escapes = 0;
    table_reloads = 0;
    tables_loaded = 0;
    reset_done = 0;
    slot_sending = '{0, 0};
    hold_pending = '{0, 0};
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("chunks=%d", chunks_total));
    u_harness.cycle_limit = 1000 * chunks_total + 50000;
    u_harness.ready_percent = $urandom_range(90, 20);
    u_harness.busy_percent = $urandom_range(100, 30);
    void'($value$plusargs("ready=%d", u_harness.ready_percent));
    void'($value$plusargs("rate=%d", u_harness.busy_percent));
    $display("lane_tb: %0d chunks, take strobe %0d%%, beat rate %0d%%", chunks_total,
             u_harness.ready_percent, u_harness.busy_percent);
    wait (u_harness.running);

    // feed the lane, keeping the dispatcher queue short
    while (chunks_started < chunks_total || slot_sending[0] || slot_sending[1]) begin
      @(posedge u_harness.clk);
      release_holds();
      if (u_harness.beats.size() < 2) begin
        choose_beat();
      end
      if (!reset_done && chunks_started == chunks_total / 2 && u_harness.slot_busy[0] && u_harness.slot_busy[1]) begin
        reset_in_traffic();
      end
    end

    // drain, releasing the last holds
    while (u_harness.expected.size() != 0 && u_harness.errors == 0) begin
      @(posedge u_harness.clk);
      release_holds();
      if (u_harness.cycle > 3000 * chunks_total) begin
        u_harness.fail("timeout while draining");
        break;
      end
    end
    u_harness.wait_idle(2000);
    u_harness.wait_cycles(40);
    u_harness.finish_checks();

    // the run must have exercised holds, aborts and full buffers
    if (u_harness.held_cycles == 0 || chunks_aborted == 0 || u_harness.full_buffer_cycles == 0) begin
      u_harness.fail($sformatf("weak run: %0d held cycles, %0d aborts, %0d full-buffer cycles",
                               u_harness.held_cycles, chunks_aborted, u_harness.full_buffer_cycles));
    end
    $display("lane_tb: %0d chunks decoded (%0d raw mode), %0d aborted, %0d dropped by reset",
             u_harness.chunks_done, chunks_raw, chunks_aborted, chunks_reset);
    $display("lane_tb: %0d words, %0d escapes, %0d length errors, %0d table reloads, %0d cycles",
             u_harness.words_seen, escapes, u_harness.mismatch_seen, table_reloads, u_harness.cycle);
    $display("lane_tb: %0d held cycles, %0d full-buffer cycles, %0d both-captured cycles, %0d aborts of a head",
             u_harness.held_cycles, u_harness.full_buffer_cycles, u_harness.both_captured_cycles,
             u_harness.head_aborts);
    if (u_harness.errors == 0) begin
      $display("lane_tb: PASS");
    end else begin
      $display("lane_tb: FAIL with %0d errors", u_harness.errors);
    end
    $finish;
  end

endmodule
