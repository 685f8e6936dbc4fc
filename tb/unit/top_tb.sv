// Top datapath testbench with lane models

`timescale 1ps/1ps

module top_tb;

  import wdec_pkg::*;

  localparam int LANES = wdec_pkg::NUM_LANES;
  localparam int SLOTS = 2 * LANES;
  localparam int SCAN_BITS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;
  localparam int CLK_HIGH = 455;
  localparam int CLK_LOW = 454;
  localparam int PCLK_HALF = 5000;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h014;
  localparam logic [11:0] ADDR_TABLE_LOAD = 12'h018;
  localparam logic [11:0] ADDR_STAGE = 12'h100;

  // design under test
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 pclk = 1'b0;
  logic                 presetn = 1'b0;
  logic [BEAT_BITS-1:0] s_axis_tdata = '0;
  logic                 s_axis_tvalid = 1'b0;
  logic                 s_axis_tready;
  logic                 s_axis_tlast = 1'b0;
  logic [TID_BITS-1:0]  s_axis_tid = '0;
  logic                 s_axis_credit;
  logic [WORD_BITS-1:0] wb_data;
  logic [ROW_BITS-1:0]  wb_addr;
  logic                 wb_valid;
  logic                 wb_ready = 1'b0;
  logic [11:0]          apb_paddr = '0;
  logic                 apb_psel = 1'b0;
  logic                 apb_penable = 1'b0;
  logic                 apb_pwrite = 1'b0;
  logic [31:0]          apb_pwdata = '0;
  logic [3:0]           apb_pstrb = '0;
  logic [2:0]           apb_pprot = '0;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic                 irq;
  logic                 scan_en = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  logic [SCAN_BITS-1:0] scan_out;

  wdec_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tid(s_axis_tid),
    .s_axis_credit(s_axis_credit),
    .wb_data(wb_data),
    .wb_addr(wb_addr),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always begin
    #PCLK_HALF pclk = ~pclk;
  end

  // chunk descriptions
  typedef enum int {
    FAULT_NONE,
    FAULT_TAG,
    FAULT_MODE,
    FAULT_TABLE,
    FAULT_LENGTH,
    FAULT_EARLY_HEADER,
    FAULT_EARLY,
    FAULT_LATE,
    FAULT_MISMATCH
  } fault_t;

  typedef struct {
    int     serial;
    int     tid;
    int     base;
    bit     raw;
    int     table_index;
    int     length;
    fault_t fault;
    int     header_cycle;
  } chunk_t;

  chunk_t chunks[int];
  int     next_serial = 1;
  int     errors;
  longint cycle;
  string  test;

  function automatic void fail(string message);
    errors++;
    $display("[top_tb] cycle %0d FAIL: %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  // expected outcomes, counted as chunks are queued
  int expect_error[ERROR_BITS];
  int expect_drops;
  int expect_aborts;
  int expect_words;

  function automatic bit makes_words(fault_t fault);
    return fault == FAULT_NONE || fault == FAULT_MISMATCH;
  endfunction

  function automatic int beat_count(int length);
    return 17 + (length + 511) / 512;
  endfunction

  // build the beats of a packet, bit 512 is TLAST
  function automatic void build_packet(chunk_t chunk, ref logic [BEAT_BITS:0] beats[$]);
    logic [BEAT_BITS-1:0] header;
    logic [BEAT_BITS-1:0] data;
    int total;
    int length;
    int cut;
    int extra;
    for (int word = 0; word < BEAT_BITS / 32; word++) begin
      header[32 * word +: 32] = $urandom();
    end
    length = chunk.length;
    header[TAG_LSB +: 8] = HEADER_TAG;
    header[MODE_LSB +: 2] = chunk.raw ? MODE_RAW : MODE_HUFFMAN;
    header[TABLE_LSB +: 4] = 4'(chunk.table_index);
    header[BASE_LSB +: ROW_BITS] = 16'(chunk.base);
    header[63:48] = 16'(chunk.serial);
    header[64] = chunk.fault == FAULT_MISMATCH;
    // a bad header may break later checks too, and only its first failure counts
    case (chunk.fault)
      FAULT_TAG: begin
        header[TAG_LSB +: 8] = 8'hC4 ^ 8'($urandom_range(1, 255));
        if ($urandom_range(1) == 1) begin
          header[MODE_LSB +: 2] = 2'($urandom_range(2, 3));
        end
      end
      FAULT_MODE: begin
        header[MODE_LSB +: 2] = 2'($urandom_range(2, 3));
        if ($urandom_range(1) == 1) begin
          length = 9000;
        end
      end
      FAULT_TABLE: begin
        if ($urandom_range(1) == 1) begin
          length = 512;
        end
      end
      FAULT_LENGTH: length = chunk.raw ? 4096 : (($urandom_range(1) == 1) ? 8200 : 1000);
      default: begin
      end
    endcase
    if (chunk.fault == FAULT_TAG && header[TAG_LSB +: 8] == HEADER_TAG) begin
      header[TAG_LSB +: 8] = 8'h00;
    end
    header[LENGTH_LSB +: LENGTH_BITS] = 14'(length);
    total = beat_count(chunk.length);
    beats.delete();
    case (chunk.fault)
      FAULT_EARLY_HEADER: total = 1;
      FAULT_EARLY: total = $urandom_range(2, beat_count(chunk.length) - 1);
      FAULT_LATE: total = beat_count(chunk.length) + $urandom_range(1, 3);
      FAULT_TAG, FAULT_MODE, FAULT_TABLE, FAULT_LENGTH: total = $urandom_range(1, 20);
      default: begin
      end
    endcase
    beats.push_back({total == 1, header});
    for (int index = 1; index < total; index++) begin
      for (int word = 0; word < BEAT_BITS / 32; word++) begin
        data[32 * word +: 32] = $urandom();
      end
      data[15:0] = 16'(chunk.serial);
      data[21:16] = 6'(index);
      beats.push_back({index == total - 1, data});
    end
  endfunction

  // stream source: one packet at a time on each TID, TIDs interleaved beat by beat
  int              tid_chunks[8][$];
  logic [BEAT_BITS:0] tid_beats[8][$];
  int              tid_serial[8];
  int              tid_index[8];
  int              credits;
  bit              use_credits = 1'b1;
  bit              source_enable = 1'b0;
  int              valid_percent = 100;
  int              ready_percent = 100;
  int              source_turn;
  int              beats_in;
  int              current_tid;

  function automatic void queue_chunk(int tid, int base, bit raw, int table_index, int length, fault_t fault);
    chunk_t chunk;
    if (fault == FAULT_TABLE) begin
      raw = 1'b0;
      table_index = 12;
    end
    chunk.serial = next_serial;
    chunk.tid = tid;
    chunk.base = base & 16'hFFFF;
    chunk.raw = raw;
    chunk.table_index = table_index;
    chunk.length = raw ? MAX_LENGTH : length;
    chunk.fault = fault;
    chunk.header_cycle = -1;
    chunks[chunk.serial] = chunk;
    tid_chunks[tid].push_back(chunk.serial);
    next_serial = (next_serial == 65535) ? 1 : next_serial + 1;
    case (fault)
      FAULT_TAG: expect_error[ERR_BAD_TAG]++;
      FAULT_MODE: expect_error[ERR_BAD_MODE]++;
      FAULT_TABLE: expect_error[ERR_BAD_TABLE]++;
      FAULT_LENGTH: expect_error[ERR_BAD_LENGTH]++;
      FAULT_EARLY_HEADER: expect_error[ERR_EARLY_TLAST]++;
      FAULT_EARLY: expect_error[ERR_EARLY_TLAST]++;
      FAULT_LATE: expect_error[ERR_LATE_TLAST]++;
      FAULT_MISMATCH: expect_error[ERR_LENGTH_MISMATCH]++;
      default: begin
      end
    endcase
    if (makes_words(fault)) begin
      expect_words += 32;
    end else begin
      expect_drops++;
    end
    if (fault == FAULT_EARLY || fault == FAULT_LATE) begin
      expect_aborts++;
    end
  endfunction

  function automatic bit source_busy();
    for (int tid = 0; tid < 8; tid++) begin
      if (tid_chunks[tid].size() > 0 || tid_beats[tid].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // scoreboard state
  int  row_queue[65536][$];
  int  next_word[int];
  int  waits_on[int][$];
  bit  finished[int];
  int  words_seen;
  int  words_pending;

  // rows of an accepted header, in header order, and the chunks it must wait for
  function automatic void header_accepted(int serial);
    chunk_t chunk;
    chunk_t other;
    int distance;
    chunk = chunks[serial];
    chunks[serial].header_cycle = int'(cycle);
    if (!makes_words(chunk.fault)) begin
      return;
    end
    waits_on[serial] = {};
    foreach (next_word[other_serial]) begin
      if (!finished[other_serial]) begin
        other = chunks[other_serial];
        distance = (chunk.base - other.base) & 16'hFFFF;
        if (distance < 32 || distance > 16'hFFFF - 31) begin
          waits_on[serial].push_back(other_serial);
        end
      end
    end
    for (int word = 0; word < 32; word++) begin
      row_queue[(chunk.base + word) & 16'hFFFF].push_back(serial);
    end
    next_word[serial] = 0;
    finished[serial] = 1'b0;
    words_pending += 32;
  endfunction

  always @(posedge clk) begin
    int tid;
    int serial;
    logic [BEAT_BITS:0] beat;
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      if (s_axis_credit) begin
        credits++;
      end
      if (s_axis_tvalid && s_axis_tready) begin
        beats_in++;
        void'(tid_beats[current_tid].pop_front());
        if (tid_index[current_tid] == 0) begin
          credits--;
          header_accepted(tid_serial[current_tid]);
        end
        tid_index[current_tid]++;
        s_axis_tvalid <= 1'b0;
      end
      if (source_enable && (!s_axis_tvalid || s_axis_tready) && $urandom_range(99) < valid_percent) begin
        for (int step = 0; step < 8; step++) begin
          tid = (source_turn + step) % 8;
          if (tid_beats[tid].size() == 0 && tid_chunks[tid].size() > 0 && (credits > 0 || !use_credits)) begin
            serial = tid_chunks[tid].pop_front();
            tid_serial[tid] = serial;
            tid_index[tid] = 0;
            build_packet(chunks[serial], tid_beats[tid]);
          end
          if (tid_beats[tid].size() > 0) begin
            beat = tid_beats[tid][0];
            s_axis_tvalid <= 1'b1;
            s_axis_tdata <= beat[BEAT_BITS-1:0];
            s_axis_tlast <= beat[BEAT_BITS];
            s_axis_tid <= 3'(tid);
            current_tid = tid;
            source_turn = tid + 1;
            break;
          end
        end
      end
    end
  end

  // output sink and word checks
  always @(posedge clk) begin
    int serial;
    int number;
    int base;
    int front;
    if (rst_n) begin
      if (wb_valid && wb_ready) begin
        serial = int'(wb_data[63:48]);
        number = int'(wb_data[47:32]);
        base = int'(wb_data[31:16]);
        words_seen++;
        if (wb_data != {8{wb_data[63:0]}} || wb_data[15:0] != 16'hD0D0) begin
          fail("output word is not a lane model word");
        end else if (!next_word.exists(serial)) begin
          fail($sformatf("word %0d of chunk %0d, which must make no words", number, serial));
        end else begin
          check(number == next_word[serial], $sformatf("chunk %0d: word %0d, expected %0d", serial, number,
                                                       next_word[serial]));
          check(wb_addr == 16'(base + number), $sformatf("chunk %0d: word %0d at row 0x%04h", serial, number,
                                                         wb_addr));
          front = (row_queue[wb_addr].size() > 0) ? row_queue[wb_addr][0] : -1;
          check(front == serial, $sformatf("row 0x%04h: chunk %0d wrote before chunk %0d", wb_addr, serial, front));
          if (front == serial) begin
            void'(row_queue[wb_addr].pop_front());
          end
          if (number == 0) begin
            for (int position = 0; position < waits_on[serial].size(); position++) begin
              check(finished[waits_on[serial][position]], $sformatf("chunk %0d left before chunk %0d completed",
                                                                    serial, waits_on[serial][position]));
            end
          end
          next_word[serial] = number + 1;
          words_pending--;
          if (number == 31) begin
            finished[serial] = 1'b1;
          end
        end
      end
      wb_ready <= $urandom_range(99) < ready_percent;
    end else begin
      wb_ready <= 1'b0;
    end
  end

  // a header that must wait leaves with its hold level set
  function automatic void check_hold(int serial, int slot);
    bit waiting;
    waiting = 1'b0;
    if (waits_on.exists(serial)) begin
      for (int position = 0; position < waits_on[serial].size(); position++) begin
        waiting |= !finished[waits_on[serial][position]];
      end
    end
    if (waiting) begin
      check(dut.bc_hold[0][slot], $sformatf("chunk %0d: header sent to slot %0d without its hold", serial, slot));
    end
  endfunction

  // event monitors
  int seen_error[ERROR_BITS];
  int seen_drops;
  int seen_done;
  int seen_words;
  int seen_aborts;
  int seen_tables[LANES];
  int header_lane[$];
  int header_slot[$];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int bit_index = 0; bit_index < ERROR_BITS; bit_index++) begin
        seen_error[bit_index] += int'(dut.error_event[bit_index]);
      end
      seen_drops += int'(dut.chunk_drop_event);
      seen_done += int'(dut.chunk_done_event);
      seen_words += int'(dut.word_out_event);
      for (int lane = 0; lane < LANES; lane++) begin
        if (dut.lane_bc_valid[lane] && dut.lane_bc_kind[lane] == KIND_ABORT) begin
          seen_aborts++;
        end
        if (dut.lane_bc_valid[lane] && dut.lane_bc_kind[lane] == KIND_TABLE) begin
          seen_tables[lane]++;
        end
        // headers in dispatch order, taken from the first column's register
        if (dut.bc_select[0][lane] && dut.bc_kind[0] == KIND_HEADER) begin
          header_lane.push_back(lane);
          header_slot.push_back(int'(dut.bc_slot[0]));
          check_hold(int'(dut.bc_data[0][63:48]), 2 * lane + int'(dut.bc_slot[0]));
        end
      end
    end
  end

  // failures found by the lane models
  int lane_errors[LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_errors
    always @(posedge clk) begin
      lane_errors[lane] = dut.u_lane[lane].errors;
    end
  end

  function automatic int lane_error_total();
    int total;
    total = 0;
    foreach (lane_errors[lane]) begin
      total += lane_errors[lane];
    end
    return total;
  endfunction

  // ports that must stay low while the clk domain or a lane is in reset
  logic lanes_out_before;
  logic reset_before;

  always @(posedge clk) begin
    reset_before <= !dut.clk_rst_n;
    if (!dut.clk_rst_n && reset_before) begin
      check(!s_axis_tready && !wb_valid && !s_axis_credit, "a stream port is active during reset");
    end
    if (s_axis_tready) begin
      check(lanes_out_before && (&dut.lane_reset), "s_axis_tready high while a lane is in reset");
    end
    lanes_out_before <= &dut.lane_reset;
  end

  // APB access on pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= wdata;
    apb_pstrb <= write ? 4'hF : 4'h0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic load_table(int index);
    logic [31:0] rdata;
    bit error;
    do begin
      apb_access(1'b0, ADDR_STATUS, '0, rdata, error);
    end while (rdata[0] || rdata[1]);
    for (int word = 0; word < 16; word++) begin
      apb_access(1'b1, ADDR_STAGE + 12'(4 * word), $urandom(), rdata, error);
    end
    apb_access(1'b1, ADDR_TABLE_INDEX, 32'(index), rdata, error);
    apb_access(1'b1, ADDR_TABLE_LOAD, 32'h1, rdata, error);
    check(!error, $sformatf("table %0d load refused", index));
    do begin
      apb_access(1'b0, ADDR_STATUS, '0, rdata, error);
    end while (rdata[1]);
  endtask

  // reset the block and every count of the bench
  task automatic reset_block(int cycles);
    rst_n = 1'b0;
    source_enable = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    for (int tid = 0; tid < 8; tid++) begin
      tid_chunks[tid].delete();
      tid_beats[tid].delete();
      tid_serial[tid] = 0;
    end
    foreach (next_word[serial]) begin
      for (int word = 0; word < 32; word++) begin
        row_queue[(chunks[serial].base + word) & 16'hFFFF].delete();
      end
    end
    next_word.delete();
    waits_on.delete();
    finished.delete();
    chunks.delete();
    words_pending = 0;
    credits = SLOTS;
    expect_error = '{default: 0};
    seen_error = '{default: 0};
    seen_tables = '{default: 0};
    expect_drops = 0;
    expect_aborts = 0;
    expect_words = 0;
    seen_drops = 0;
    seen_done = 0;
    seen_words = 0;
    seen_aborts = 0;
    words_seen = 0;
    header_lane.delete();
    header_slot.delete();
    rst_n = 1'b1;
  endtask

  // wait until the source is empty and every expected word has left
  task automatic wait_idle(string name, int limit);
    int waited;
    waited = 0;
    source_enable = 1'b1;
    while ((source_busy() || words_pending > 0 || s_axis_tvalid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
    check(waited < limit, $sformatf("%s: still busy after %0d cycles, %0d words pending", name, limit, words_pending));
  endtask

  // compare the counts of the run with what its chunks must give
  task automatic check_counts(string name);
    for (int bit_index = 0; bit_index < ERROR_BITS; bit_index++) begin
      check(seen_error[bit_index] == expect_error[bit_index], $sformatf("%s: error bit %0d pulsed %0d times, expected %0d",
                                                                        name, bit_index, seen_error[bit_index],
                                                                        expect_error[bit_index]));
    end
    check(seen_drops == expect_drops, $sformatf("%s: %0d drops, expected %0d", name, seen_drops, expect_drops));
    check(seen_aborts == expect_aborts, $sformatf("%s: %0d ABORT beats, expected %0d", name, seen_aborts,
                                                  expect_aborts));
    check(words_seen == expect_words, $sformatf("%s: %0d words, expected %0d", name, words_seen, expect_words));
    check(seen_words == words_seen, $sformatf("%s: %0d word events for %0d words", name, seen_words, words_seen));
    check(seen_done == expect_words / 32, $sformatf("%s: %0d completions, expected %0d", name, seen_done,
                                                    expect_words / 32));
    check(credits == SLOTS, $sformatf("%s: source holds %0d credits, expected %0d", name, credits, SLOTS));
    $display("[top_tb] %s: %0d words, %0d drops, %0d aborts, errors %0d %0d %0d %0d %0d %0d %0d", name, words_seen,
             seen_drops, seen_aborts, seen_error[0], seen_error[1], seen_error[2], seen_error[3], seen_error[4],
             seen_error[5], seen_error[6]);
  endtask

  function automatic int random_length();
    return $urandom_range(MIN_HUFFMAN_LENGTH, MAX_LENGTH);
  endfunction

  // scenarios
  task automatic run_basic();
    queue_chunk(0, 16'h0000, 1'b1, 0, 0, FAULT_NONE);
    wait_idle("basic raw", 3000);
    queue_chunk(1, 16'h0100, 1'b0, 3, 4000, FAULT_NONE);
    wait_idle("basic huffman", 3000);
    check_counts("basic");
  endtask

  task automatic run_traffic(int count);
    int base;
    longint start;
    int beats_before;
    for (int chunk = 0; chunk < count; chunk++) begin
      base = $urandom_range(0, 65535);
      queue_chunk(chunk % 8, base, $urandom_range(3) == 0, $urandom_range(3), random_length(), FAULT_NONE);
    end
    start = cycle;
    beats_before = beats_in;
    wait_idle("traffic", 400 * count + 5000);
    $display("[top_tb] traffic: %0d beats in %0d cycles, %.3f beats a cycle", beats_in - beats_before,
             cycle - start, real'(beats_in - beats_before) / real'(cycle - start));
    check_counts("traffic");
  endtask

  task automatic run_errors();
    fault_t faults[$];
    faults = '{FAULT_TAG, FAULT_MODE, FAULT_TABLE, FAULT_LENGTH, FAULT_EARLY_HEADER, FAULT_EARLY, FAULT_LATE,
               FAULT_MISMATCH};
    // each malformed packet followed by good traffic on another TID
    foreach (faults[index]) begin
      queue_chunk(index % 8, 16'h1000 + 64 * index, faults[index] == FAULT_LENGTH && index % 2 == 1,
                  (faults[index] == FAULT_TABLE) ? 9 : 1, random_length(), faults[index]);
      queue_chunk((index + 3) % 8, 16'h2000 + 64 * index, 1'b0, 2, random_length(), FAULT_NONE);
    end
    wait_idle("errors", 20000);
    check_counts("errors one by one");
    // back-to-back errors on every TID at once, then good chunks
    for (int round = 0; round < 3; round++) begin
      for (int tid = 0; tid < 8; tid++) begin
        queue_chunk(tid, 16'h4000 + 64 * (8 * round + tid), tid % 2 == 0, 0, random_length(),
                    faults[$urandom_range(faults.size() - 1)]);
      end
    end
    for (int tid = 0; tid < 8; tid++) begin
      queue_chunk(tid, 16'h6000 + 64 * tid, 1'b0, 1, random_length(), FAULT_NONE);
    end
    wait_idle("errors back to back", 40000);
    check_counts("errors");
  endtask

  task automatic run_order();
    // interleaved overlap on two TIDs
    queue_chunk(0, 16'h0100, 1'b0, 0, random_length(), FAULT_NONE);
    queue_chunk(1, 16'h0110, 1'b0, 0, random_length(), FAULT_NONE);
    wait_idle("order interleaved", 6000);
    // a dropped chunk releases the chunk that waits on it
    queue_chunk(0, 16'h0200, 1'b0, 0, 8192, FAULT_EARLY);
    queue_chunk(1, 16'h0210, 1'b0, 0, random_length(), FAULT_NONE);
    queue_chunk(2, 16'h0300, 1'b1, 0, 0, FAULT_LATE);
    queue_chunk(3, 16'h02F0, 1'b0, 0, random_length(), FAULT_NONE);
    wait_idle("order drop releases", 6000);
    // a chunk over two earlier chunks, and one whose first row is clear of its elder
    queue_chunk(0, 16'h0400, 1'b0, 0, random_length(), FAULT_NONE);
    queue_chunk(1, 16'h0420, 1'b0, 0, random_length(), FAULT_NONE);
    queue_chunk(2, 16'h0410, 1'b0, 0, 1024, FAULT_NONE);
    queue_chunk(3, 16'h03F8, 1'b1, 0, 0, FAULT_NONE);
    wait_idle("order two elders", 6000);
    // overlap inside one lane: the ninth header lands in the first lane again
    for (int tid = 0; tid < 8; tid++) begin
      queue_chunk(tid, 16'h1000 + 16'h0100 * tid, 1'b0, 0, random_length(), FAULT_NONE);
    end
    for (int tid = 0; tid < 8; tid++) begin
      queue_chunk(tid, 16'h1008 + 16'h0100 * tid, 1'b0, 0, 1024, FAULT_NONE);
    end
    wait_idle("order one lane", 12000);
    // overlap across columns with the output mostly stalled, rows wrapping at 0xFFFF
    ready_percent = 20;
    for (int chunk = 0; chunk < 48; chunk++) begin
      queue_chunk(chunk % 8, 16'hFFC0 + 16 * $urandom_range(7), $urandom_range(3) == 0, 0, random_length(),
                  FAULT_NONE);
    end
    wait_idle("order under backpressure", 60000);
    ready_percent = 100;
    check_counts("order");
  endtask

  task automatic run_tables();
    check(dut.table_valid == 16'h0000, $sformatf("TABLE_VALID 0x%04h after reset", dut.table_valid));
    load_table(0);
    load_table(1);
    queue_chunk(0, 16'h0000, 1'b0, 5, random_length(), FAULT_TABLE);
    wait_idle("tables before load", 2000);
    // load while Huffman traffic on loaded tables runs
    for (int chunk = 0; chunk < 24; chunk++) begin
      queue_chunk(chunk % 8, 64 * chunk, 1'b0, chunk % 2, random_length(), FAULT_NONE);
    end
    source_enable = 1'b1;
    repeat (200) @(posedge clk);
    load_table(5);
    check(dut.table_valid == 16'h0023, $sformatf("TABLE_VALID 0x%04h after loading table 5", dut.table_valid));
    for (int lane = 0; lane < LANES; lane++) begin
      check(seen_tables[lane] == 3, $sformatf("lane %0d saw %0d table beats, expected 3", lane, seen_tables[lane]));
    end
    for (int chunk = 0; chunk < 16; chunk++) begin
      queue_chunk(chunk % 8, 16'h8000 + 64 * chunk, 1'b0, 5, random_length(), FAULT_NONE);
    end
    wait_idle("tables", 20000);
    check_counts("tables");
  endtask

  task automatic run_credits();
    // headers sent without credits wait for a slot and stall the stream
    use_credits = 1'b0;
    ready_percent = 50;
    for (int chunk = 0; chunk < 3 * SLOTS; chunk++) begin
      queue_chunk(chunk % 8, 64 * chunk, chunk % 3 == 0, 0, random_length(), FAULT_NONE);
    end
    wait_idle("credits ignored", 40000);
    use_credits = 1'b1;
    ready_percent = 100;
    // one TID alone sends its beats back to back into one lane at a time
    for (int chunk = 0; chunk < 4; chunk++) begin
      queue_chunk(0, 16'h8000 + 64 * chunk, chunk % 2 == 0, 0, random_length(), FAULT_NONE);
    end
    wait_idle("credits one TID", 20000);
    check_counts("credits");
  endtask

  task automatic run_round_robin();
    int expected_lane;
    // with the output stopped, every slot fills in round-robin order
    ready_percent = 0;
    for (int chunk = 0; chunk < SLOTS; chunk++) begin
      queue_chunk(chunk % 8, 64 * chunk, 1'b1, 0, 0, FAULT_NONE);
    end
    source_enable = 1'b1;
    for (int waited = 0; waited < 4000 && (source_busy() || s_axis_tvalid); waited++) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    check(header_lane.size() == SLOTS, $sformatf("%0d headers reached the lanes, expected %0d", header_lane.size(),
                                                 SLOTS));
    foreach (header_lane[index]) begin
      expected_lane = index % LANES;
      check(header_lane[index] == expected_lane && header_slot[index] == index / LANES,
            $sformatf("header %0d went to lane %0d slot %0d, expected lane %0d slot %0d", index, header_lane[index],
                      header_slot[index], expected_lane, index / LANES));
    end
    // one more header waits until a chunk completes
    queue_chunk(0, 16'h5000, 1'b1, 0, 0, FAULT_NONE);
    use_credits = 1'b0;
    repeat (400) @(posedge clk);
    check(header_lane.size() == SLOTS, "a header went out with every slot busy");
    ready_percent = 100;
    wait_idle("round robin", 20000);
    use_credits = 1'b1;
    check_counts("round robin");
  endtask

  task automatic run_reset();
    // clk reset in mid traffic drops every chunk in flight
    for (int chunk = 0; chunk < 80; chunk++) begin
      queue_chunk(chunk % 8, 64 * chunk, chunk % 2 == 0, 0, random_length(), FAULT_NONE);
    end
    source_enable = 1'b1;
    repeat (1500) @(posedge clk);
    $display("[top_tb] reset: rst_n asserted with %0d words pending", words_pending);
    check(words_pending > 0 && seen_words > 0, "reset: no traffic in flight when rst_n was asserted");
    reset_block(3);
    check(dut.table_valid == 16'h0000, "TABLE_VALID kept over a clk reset");
    // a beat offered in the first cycle after reset waits for s_axis_tready
    queue_chunk(0, 16'h0000, 1'b1, 0, 0, FAULT_NONE);
    source_enable = 1'b1;
    load_table(0);
    for (int chunk = 0; chunk < 24; chunk++) begin
      queue_chunk(chunk % 8, 16'h2000 + 64 * chunk, chunk % 2 == 0, 0, random_length(), FAULT_NONE);
    end
    wait_idle("reset", 30000);
    check_counts("reset");
  endtask

  initial begin
    int seed;
    int count;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    count = 200;
    void'($value$plusargs("chunks=%d", count));
    $display("[top_tb] test %s, %0d lanes", test, LANES);

    // leave reset and load tables 0 to 3
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    reset_block(4);
    wait (s_axis_tready);
    for (int index = 0; index < 4; index++) begin
      load_table(index);
    end
    seen_tables = '{default: 0};

    if (test == "basic" || test == "all") begin
      $display("[top_tb] basic");
      run_basic();
    end
    if (test == "traffic" || test == "all") begin
      $display("[top_tb] traffic");
      valid_percent = 80;
      ready_percent = 90;
      void'($value$plusargs("valid_percent=%d", valid_percent));
      void'($value$plusargs("ready_percent=%d", ready_percent));
      run_traffic(count);
      valid_percent = 100;
      ready_percent = 100;
    end
    if (test == "errors" || test == "all") begin
      $display("[top_tb] errors");
      reset_block(3);
      for (int index = 0; index < 4; index++) begin
        load_table(index);
      end
      run_errors();
    end
    if (test == "order" || test == "all") begin
      $display("[top_tb] order");
      reset_block(3);
      load_table(0);
      run_order();
    end
    if (test == "tables" || test == "all") begin
      $display("[top_tb] tables");
      reset_block(3);
      run_tables();
    end
    if (test == "credits" || test == "all") begin
      $display("[top_tb] credits");
      reset_block(3);
      load_table(0);
      run_credits();
    end
    if (test == "roundrobin" || test == "all") begin
      $display("[top_tb] round robin");
      reset_block(3);
      run_round_robin();
    end
    if (test == "reset" || test == "all") begin
      $display("[top_tb] reset");
      reset_block(3);
      load_table(0);
      run_reset();
    end

    if (lane_error_total() > 0) begin
      fail($sformatf("the lane models found %0d faults", lane_error_total()));
    end
    if (errors == 0) begin
      $display("[top_tb] PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("[top_tb] FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
      $error("top_tb failed");
    end
    $finish;
  end

endmodule
