// Lane bench harness

module lane_harness;

  import wdec_pkg::*;
  import lane_chunk_pkg::*;

  // spine stages between the dispatcher and the lane, each way
  localparam int LATENCY = 3;

  typedef struct {
    logic [2:0] kind;
    logic       slot;
    beat_t      data;
    bit         hold;
  } beat_item_t;

  typedef struct {
    logic [WORD_BITS-1:0] data;
    logic [ROW_BITS-1:0]  addr;
    logic                 slot;
    logic                 last;
    logic                 first;
    bit                   mismatch;
    int                   chunk;
  } word_t;

  logic                        clk;
  logic                        rst_n;
  logic                        scan_en;
  logic [LANE_SCAN_CHAINS-1:0] scan_in;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic                        bc_valid;
  logic [2:0]                  bc_kind;
  logic                        bc_slot;
  logic [BEAT_BITS-1:0]        bc_data;
  logic [1:0]                  bc_hold;
  logic                        bc_credit;
  logic                        mw_valid;
  logic [WORD_BITS-1:0]        mw_data;
  logic [ROW_BITS-1:0]         mw_addr;
  logic                        mw_slot;
  logic                        mw_last;
  logic                        mw_ready;
  logic                        st_error;

  wdec_lane dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // settings and state shared with the bench
  int                          ready_percent = 50;
  int                          cycle_limit = 400000;
  int                          busy_percent = 100;
  int                          errors = 0;
  int                          cycle = 0;
  int                          credits = LANE_BEAT_BUFFERS;
  int                          chunks_queued = 0;
  int                          chunks_done = 0;
  int                          words_seen = 0;
  int                          mismatch_expected = 0;
  int                          mismatch_seen = 0;
  int                          held_cycles = 0;
  int                          full_buffer_cycles = 0;
  int                          head_aborts = 0;
  int                          both_captured_cycles = 0;
  int                          credit_pulses = 0;
  int                          beats_sent = 0;
  bit                          running = 0;
  bit                          slot_busy [2] = '{0, 0};
  logic [1:0]                  slot_hold = '0;
  beat_item_t                  beats [$];
  word_t                       expected [$];

  // spine stages and port history
  logic                        send_valid;
  logic [2:0]                  send_kind;
  logic                        send_slot;
  beat_t                       send_data;
  logic [LATENCY-1:0]          pipe_valid;
  logic [LATENCY-1:0][2:0]     pipe_kind;
  logic [LATENCY-1:0]          pipe_slot;
  logic [LATENCY-1:0][BEAT_BITS-1:0] pipe_data;
  logic [LATENCY-1:0][1:0]     pipe_hold;
  logic [LATENCY-1:0]          pipe_credit;
  logic [1:0]                  hold_history [2];
  logic                        valid_history;
  bit                          transfer_history [2];
  word_t                       offered_history;

  function automatic void fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endfunction

  // queue beats for the dispatcher
  function automatic void queue_beat(logic [2:0] kind, logic slot, beat_t data);
    beat_item_t item;
    item.kind = kind;
    item.slot = slot;
    item.data = data;
    item.hold = 0;
    beats.push_back(item);
  endfunction

  function automatic void queue_table(int index, beat_t data);
    queue_beat(KIND_TABLE, 1'($urandom()), {4'(index), data[TABLE_INDEX_LSB-1:0]});
  endfunction

  // Queue a header and, unless the chunk will be aborted, its 32 words in header order.
  function automatic void queue_header(chunk_t chunk, int slot, bit hold, bit expect_words);
    beat_item_t item;
    slot_busy[slot] = 1;
    if (expect_words) begin
      for (int k = 0; k < 32; k++) begin
        word_t word;
        word.data = chunk.word_data[k];
        word.addr = chunk.word_addr[k];
        word.slot = 1'(slot);
        word.last = k == 31;
        word.first = k == 0;
        word.mismatch = chunk.mismatch;
        word.chunk = chunks_queued;
        expected.push_back(word);
      end
    end
    item.kind = KIND_HEADER;
    item.slot = 1'(slot);
    item.data = chunk.header;
    item.hold = hold;
    beats.push_back(item);
    chunks_queued++;
  endfunction

  function automatic void queue_payload(chunk_t chunk, int slot, int first, int last);
    for (int i = first; i < last; i++) begin
      logic [2:0] kind;
      beat_t      data;
      packet_beat(chunk, i, kind, data);
      queue_beat(kind, 1'(slot), data);
    end
  endfunction

  function automatic void queue_abort(int slot);
    queue_beat(KIND_ABORT, 1'(slot), random_beat());
  endfunction

  // check a word taken by the merge stage
  function automatic void check_transfer();
    word_t word;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected word at row %h", mw_addr));
      return;
    end
    word = expected.pop_front();
    if (mw_data !== word.data || mw_addr !== word.addr || mw_slot !== word.slot || mw_last !== word.last) begin
      fail($sformatf("chunk %0d row %h: got row %h slot %b last %b, data differs in %0d bits",
                     word.chunk, word.addr, mw_addr, mw_slot, mw_last, $countones(mw_data ^ word.data)));
    end
    words_seen++;
    if (word.last) begin
      slot_busy[word.slot] = 0;
      slot_hold[word.slot] = 1'b0;
      mismatch_expected += int'(word.mismatch);
      chunks_done++;
      if (chunks_done % 25 == 0) begin
        $display("lane bench: %0d chunks checked at cycle %0d", chunks_done, cycle);
      end
    end
  endfunction

  // merge stage, handshake rules and scoreboard
  function automatic void check_port();
    bit transfer;
    bit new_offer;

    // never raise the take strobe right after a transfer
    mw_ready = !transfer_history[0] && $urandom_range(99, 0) < ready_percent;
    transfer = mw_valid === 1'b1 && mw_ready === 1'b1;
    new_offer = mw_valid === 1'b1 && (valid_history !== 1'b1 || transfer_history[1]);

    if ($isunknown({mw_valid, bc_credit, st_error})) begin
      fail("lane control output unknown");
    end
    if (mw_valid === 1'b1 && $isunknown({mw_data, mw_addr, mw_slot, mw_last})) begin
      fail("offered word unknown");
    end

    // an offer stays unchanged until two cycles after its transfer
    if (valid_history === 1'b1 && !transfer_history[1]) begin
      if (mw_valid !== 1'b1 || mw_data !== offered_history.data || mw_addr !== offered_history.addr
          || mw_slot !== offered_history.slot || mw_last !== offered_history.last) begin
        fail("offered word changed or withdrawn before it was taken");
      end
    end

    // a held first word is offered only after hold was low at the port
    if (new_offer && expected.size() != 0 && expected[0].first && hold_history[1][expected[0].slot] !== 1'b0) begin
      fail($sformatf("first word of chunk %0d offered while held", expected[0].chunk));
    end

    if (transfer) begin
      check_transfer();
    end
    if (st_error === 1'b1) begin
      mismatch_seen++;
    end
    if (bc_credit === 1'b1) begin
      credit_pulses++;
    end

    // coverage of holds and full buffers
    if (dut.u_words.head_full && dut.u_words.head_first && !mw_valid) begin
      held_cycles++;
    end
    if (&dut.entry_valid) begin
      full_buffer_cycles++;
    end
    if (&dut.slot_captured) begin
      both_captured_cycles++;
    end
    if (dut.abort_valid && dut.head_valid && dut.head_slot == dut.abort_slot && dut.next_valid) begin
      head_aborts++;
    end

    valid_history = mw_valid;
    offered_history.data = mw_data;
    offered_history.addr = mw_addr;
    offered_history.slot = mw_slot;
    offered_history.last = mw_last;
    transfer_history[1] = transfer_history[0];
    transfer_history[0] = transfer;
  endfunction

  // send one queued beat when a credit is held
  function automatic void dispatch();
    beat_item_t item;
    if (pipe_credit[LATENCY-1] === 1'b1) begin
      credits++;
      if (credits > LANE_BEAT_BUFFERS) begin
        fail("more credits returned than beats sent");
      end
    end
    send_valid = 1'b0;
    if (credits == 0 || beats.size() == 0 || $urandom_range(99, 0) >= busy_percent) begin
      return;
    end
    item = beats.pop_front();
    send_valid = 1'b1;
    send_kind = item.kind;
    send_slot = item.slot;
    send_data = item.data;
    if (item.kind == KIND_HEADER) begin
      slot_hold[item.slot] = item.hold;
    end
    if (item.kind == KIND_ABORT) begin
      slot_busy[item.slot] = 0;
      slot_hold[item.slot] = 1'b0;
    end
    credits--;
    beats_sent++;
  endfunction

  // advance the spine stages
  function automatic void advance_spine();
    pipe_credit = {pipe_credit[LATENCY-2:0], bc_credit};
    pipe_valid = {pipe_valid[LATENCY-2:0], send_valid};
    pipe_kind = {pipe_kind[LATENCY-2:0], send_kind};
    pipe_slot = {pipe_slot[LATENCY-2:0], send_slot};
    pipe_data = {pipe_data[LATENCY-2:0], send_data};
    pipe_hold = {pipe_hold[LATENCY-2:0], slot_hold};
    bc_valid = pipe_valid[LATENCY-1];
    bc_kind = pipe_kind[LATENCY-1];
    bc_slot = pipe_slot[LATENCY-1];
    bc_data = pipe_data[LATENCY-1];
    bc_hold = pipe_hold[LATENCY-1];
    hold_history[1] = hold_history[0];
    hold_history[0] = bc_hold;
  endfunction

  // The harness acts on the falling edge, so every value it drives stands for a whole
  // cycle, and the bench acts on the rising edge, so the two never race.
  always @(negedge clk) begin
    cycle++;

    // stop a run that hangs or fails throughout
    if (cycle > cycle_limit || errors > 20) begin
      fail($sformatf("stopped after %0d errors at cycle %0d", errors, cycle));
      $display("lane bench: FAIL with %0d errors", errors);
      $finish;
    end
    if (running) begin
      check_port();
      dispatch();
    end else begin
      mw_ready = 1'b0;
      send_valid = 1'b0;
    end
    advance_spine();
  end

  // reset the lane and forget everything in flight
  task automatic reset_lane(int cycles);
    @(posedge clk);
    running = 0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (LATENCY + 3) @(posedge clk);
    if (mw_valid !== 1'b0 || bc_credit !== 1'b0) begin
      fail("lane outputs active during reset");
    end
    repeat (cycles) @(posedge clk);
    beats.delete();
    expected.delete();
    slot_busy = '{0, 0};
    slot_hold = '0;
    credits = LANE_BEAT_BUFFERS;
    pipe_credit = '0;
    mismatch_expected = 0;
    mismatch_seen = 0;
    valid_history = 1'b0;
    transfer_history = '{0, 0};
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    running = 1;
  endtask

  // start from reset
  initial begin
    rst_n = 1'b0;
    send_valid = 1'b0;
    send_kind = '0;
    send_slot = 1'b0;
    send_data = '0;
    mw_ready = 1'b0;
    pipe_valid = '0;
    pipe_kind = '0;
    pipe_slot = '0;
    pipe_data = '0;
    pipe_hold = '0;
    pipe_credit = '0;
    hold_history = '{2'b00, 2'b00};
    valid_history = 1'b0;
    transfer_history = '{0, 0};
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    running = 1;
  end

  // wait until every queued beat is sent and every expected word taken
  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while (beats.size() != 0 || expected.size() != 0 || credits != LANE_BEAT_BUFFERS) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d beats queued, %0d words expected, %0d credits",
                       limit, beats.size(), expected.size(), credits));
        return;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // final checks shared by the benches
  function automatic void finish_checks();
    if (mw_valid !== 1'b0) begin
      fail("word offered after the last chunk");
    end
    if (credits != LANE_BEAT_BUFFERS) begin
      fail($sformatf("%0d credits held at the end, expected %0d", credits, LANE_BEAT_BUFFERS));
    end
    if (mismatch_seen != mismatch_expected) begin
      fail($sformatf("%0d length errors reported, expected %0d", mismatch_seen, mismatch_expected));
    end
  endfunction

endmodule
