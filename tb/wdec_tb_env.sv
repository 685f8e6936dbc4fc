// WDEC testbench environment

package wdec_tb_env;

  timeunit 1ns;
  timeprecision 1ps;

  import wdec_pkg::*;
  import wdec_tb_pkg::*;

  localparam int LANES = NUM_LANES;
  localparam int CREDITS = 2 * LANES;
  localparam int TIDS = 8;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_ERROR_CLEAR = 12'h010;
  localparam logic [11:0] REG_TABLE_INDEX = 12'h014;
  localparam logic [11:0] REG_TABLE_LOAD = 12'h018;
  localparam logic [11:0] REG_SNAPSHOT = 12'h01C;
  localparam logic [11:0] REG_TABLE_VALID = 12'h020;
  localparam logic [11:0] REG_CHUNKS_DONE = 12'h024;
  localparam logic [11:0] REG_CHUNKS_DROPPED = 12'h028;
  localparam logic [11:0] REG_WORDS_OUT = 12'h02C;
  localparam logic [11:0] REG_STAGE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5744_4543;
  localparam int STATUS_CLK_RESET = 0;
  localparam int STATUS_LOAD_BUSY = 1;
  localparam int STATUS_SNAPSHOT_BUSY = 2;
  localparam int STATUS_CLEAR_BUSY = 3;
  localparam logic [31:0] ERROR_MASK = (1 << ERROR_BITS) - 1;

  class wdec_bench;

    virtual wdec_tb_if bus;

    // run settings
    real period_ns = 0.909;
    string test_name = "workload";
    int seed = 1;
    int chunks_per_lane = 0;
    longint watchdog_cycles = 60000;
    bit started = 1'b0;

    // failure reporting

    int failures = 0;
    longint cycle = 0;

    function automatic void fail(string message);
      failures++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $error("%s", message);
      if (failures >= 10) begin
        $fatal(1, "too many failures");
      end
    endfunction

    function automatic void note(string message);
      $display("[%0d ns, cycle %0d] %s", longint'($realtime), cycle, message);
    endfunction

    // source, sink and scoreboard state

    chunk tid_queue [TIDS][$];
    chunk tid_packet [TIDS];
    int tid_position [TIDS];
    bit tid_paused [TIDS];
    longint tid_ready_cycle [TIDS];
    chunk feed [$];
    chunk ordered_chunk [$];
    int ordered_position [$];
    int tid_next = 0;
    bit source_valid = 1'b0;
    chunk source_chunk;
    int source_position = 0;

    chunk in_flight [$];
    int credits = CREDITS;
    longint credit_pulses = 0;
    longint completions = 0;
    longint headers_accepted = 0;
    longint beats_accepted = 0;
    longint chunks_done = 0;
    longint chunks_dropped = 0;
    longint words_out = 0;
    logic [31:0] expected_errors = '0;
    int next_chunk_id = 0;

    bit sink_stop = 1'b0;
    chunk sink_hold = null;
    int sink_percent = 100;
    int sink_low_cycles = 0;
    int sink_high_cycles = 0;
    int sink_phase_left = 0;
    bit sink_phase_high = 1'b1;

    bit measuring = 1'b0;
    longint measured_cycle [$];
    real measured_cost [$];
    longint input_transfers [$];
    longint input_stalls [$];
    longint transfer_count = 0;
    longint stall_count = 0;
    longint header_credit_meets = 0;
    bit logging = 1'b0;
    longint word_log [$];
    longint done_log [$];
    longint drop_log [$];

    bit powered = 1'b0;
    int reset_edges = 0;
    int release_samples = 99;
    int release_edges = 99;
    logic last_wb_valid = 1'b0;
    logic last_wb_ready = 1'b0;
    logic [ROW_BITS-1:0] last_wb_addr = '0;
    logic [WORD_BITS-1:0] last_wb_data = '0;

    code_table table_loaded [16];
    bit [15:0] table_valid_model = '0;
    bit [15:0] table_valid_unknown = '0;

    function new(virtual wdec_tb_if bus_handle);
      bus = bus_handle;
      for (int t = 0; t < TIDS; t++) begin
        tid_packet[t] = null;
        tid_position[t] = 0;
        tid_paused[t] = 1'b0;
        tid_ready_cycle[t] = 0;
      end
      for (int i = 0; i < 16; i++) begin
        table_loaded[i] = null;
      end
      source_chunk = null;
    endfunction

    // Inputs change at 20% of the period and outputs are sampled at 70%, away from both edges.

    task automatic engine();
      wait (started);
      forever begin
        @(posedge bus.clk);
        cycle++;
        if (!bus.rst_n) begin
          reset_edges++;
        end
        #(0.2 * period_ns);
        drive_step();
        #(0.5 * period_ns);
        sample_step();
      end
    endtask

    function automatic bit sink_ready_now();
      if (sink_stop) begin
        return 1'b0;
      end
      if (sink_hold != null && sink_hold.next_word >= WORDS - 1) begin
        return 1'b0;
      end
      if (sink_low_cycles > 0) begin
        if (sink_phase_left <= 0) begin
          sink_phase_high = !sink_phase_high;
          sink_phase_left = sink_phase_high ? 1 + random_below(sink_high_cycles) : 1 + random_below(sink_low_cycles);
        end
        sink_phase_left--;
        if (!sink_phase_high) begin
          return 1'b0;
        end
      end
      return random_below(100) < sink_percent;
    endfunction

    function automatic void choose_beat();
      if (ordered_chunk.size() > 0) begin
        if (ordered_position[0] == 0 && credits <= 0) begin
          return;
        end
        source_chunk = ordered_chunk.pop_front();
        source_position = ordered_position.pop_front();
        source_valid = 1'b1;
        return;
      end

      // give idle TIDs their next packet
      for (int t = 0; t < TIDS; t++) begin
        if (tid_packet[t] == null) begin
          if (tid_queue[t].size() > 0) begin
            tid_packet[t] = tid_queue[t].pop_front();
            tid_position[t] = 0;
          end else if (feed.size() > 0) begin
            tid_packet[t] = feed.pop_front();
            tid_packet[t].tid = t;
            tid_position[t] = 0;
          end
        end
      end

      // pick the next TID in turn that may send
      for (int i = 0; i < TIDS; i++) begin
        int t;
        chunk c;
        t = (tid_next + i) % TIDS;
        c = tid_packet[t];
        if (c == null || tid_paused[t] || cycle < tid_ready_cycle[t]) begin
          continue;
        end
        if (tid_position[t] == 0 && credits <= 0 && !c.no_credit) begin
          continue;
        end
        source_chunk = c;
        source_position = tid_position[t];
        source_valid = 1'b1;
        tid_next = (t + 1) % TIDS;
        break;
      end
    endfunction

    function automatic void drive_step();
      if (!source_valid && bus.rst_n) begin
        choose_beat();
      end
      bus.s_axis_tvalid = source_valid;
      if (source_valid) begin
        bus.s_axis_tdata = source_chunk.beat[source_position];
        bus.s_axis_tlast = source_chunk.last[source_position];
        bus.s_axis_tid = source_chunk.tid;
      end else begin
        bus.s_axis_tdata = random_beat();
        bus.s_axis_tlast = random_below(2) == 1;
        bus.s_axis_tid = random_below(TIDS);
      end
      bus.wb_ready = bus.rst_n ? sink_ready_now() : 1'b0;
    endfunction

    function automatic void chunk_finished(chunk c, bit dropped);
      c.complete = 1'b1;
      c.complete_cycle = cycle;
      if (c.early_words > 0 || c.wrong_words > 1) begin
        note($sformatf("%s %s with %0d words early and %0d words wrong", c.name(), dropped ? "dropped" : "completed",
                       c.early_words, c.wrong_words));
      end
      completions++;
      if (dropped) begin
        chunks_dropped++;
      end else begin
        chunks_done++;
      end
      if (logging) begin
        if (dropped) begin
          drop_log.push_back(cycle);
        end else begin
          done_log.push_back(cycle);
        end
      end
      foreach (in_flight[i]) begin
        if (in_flight[i] == c) begin
          in_flight.delete(i);
          break;
        end
      end
    endfunction

    function automatic void header_accepted(chunk c);
      c.header_sent = 1'b1;
      c.header_cycle = cycle;
      headers_accepted++;
      if (credits <= 0 && !c.no_credit) begin
        fail($sformatf("bench sent the header of %s without a credit", c.name()));
      end
      credits--;
      if (c.error_bit >= 0) begin
        expected_errors[c.error_bit] = 1'b1;
      end
      if (c.outcome == OUTCOME_DROP_HEADER) begin
        chunk_finished(c, 1'b1);
        return;
      end
      c.waits_on.delete();
      foreach (in_flight[i]) begin
        if (rows_overlap(in_flight[i].base, c.base)) begin
          c.waits_on.push_back(in_flight[i]);
        end
      end
      in_flight.push_back(c);
    endfunction

    function automatic void stream_accept();
      chunk c;
      int position;
      c = source_chunk;
      position = source_position;
      source_valid = 1'b0;
      beats_accepted++;
      c.beat_cycle.push_back(cycle);
      if (position == 0) begin
        header_accepted(c);
      end
      if (c.outcome == OUTCOME_DROP_TLAST && position == c.drop_beat) begin
        chunk_finished(c, 1'b1);
      end
      if (tid_packet[c.tid] == c) begin
        tid_position[c.tid]++;
        tid_ready_cycle[c.tid] = cycle + 1 + c.gap;
        if (position == c.pause_after) begin
          tid_paused[c.tid] = 1'b1;
        end
        if (position == c.beat.size() - 1) begin
          tid_packet[c.tid] = null;
          tid_position[c.tid] = 0;
        end
      end
    endfunction

    // A chunk with an alternative decode keeps both until a word matches only one of them.
    function automatic void settle_version(chunk owner, int k, logic [WORD_BITS-1:0] data);
      chunk other;
      bit first_fits;
      bit other_fits;
      other = owner.alternative;
      if (other == null) begin
        return;
      end
      first_fits = ((data ^ owner.word_data(k)) & owner.word_mask(k)) == '0;
      other_fits = ((data ^ other.word_data(k)) & other.word_mask(k)) == '0;
      if (first_fits && !other_fits) begin
        owner.version = 0;
        owner.alternative = null;
      end else if (other_fits && !first_fits) begin
        owner.weight = other.weight;
        owner.specified = other.specified;
        owner.version = 1;
        owner.alternative = null;
      end
    endfunction

    // Report the first word of a chunk that leaves before the last beat of its packet, since that beat can
    // still drop the chunk. A dropped chunk must deliver no word.
    function automatic void early_word(chunk c, int k);
      c.early_words++;
      if (c.early_words == 1) begin
        fail($sformatf("%s: word %0d left when %0d of its %0d beats had transferred%s", c.name(), k,
                       c.beat_cycle.size(), c.beat.size(),
                       c.outcome == OUTCOME_DELIVER ? "" : $sformatf(", and its beat %0d drops it", c.drop_beat)));
      end
    endfunction

    function automatic int wrong_weights(logic [WORD_BITS-1:0] data, logic [WORD_BITS-1:0] expected,
                                         logic [WORD_BITS-1:0] mask);
      int count;
      count = 0;
      for (int j = 0; j < WORDS; j++) begin
        if (((data[16*j +: 16] ^ expected[16*j +: 16]) & mask[16*j +: 16]) != 0 || $isunknown(data[16*j +: 16] & mask[16*j +: 16])) begin
          count++;
        end
      end
      return count;
    endfunction

    function automatic void word_accepted(logic [ROW_BITS-1:0] row, logic [WORD_BITS-1:0] data);
      chunk owner;
      int k;
      logic [WORD_BITS-1:0] mask;
      logic [WORD_BITS-1:0] expected;
      words_out++;
      if (logging) begin
        word_log.push_back(cycle);
      end
      owner = null;
      if ($isunknown(row)) begin
        fail("wb_addr is unknown while wb_valid is 1");
        return;
      end

      // the oldest chunk in header order that still owes this row must own the word
      foreach (in_flight[i]) begin
        if (in_flight[i].outcome == OUTCOME_DELIVER && in_flight[i].owns_row(row)) begin
          k = (row - in_flight[i].base) & 16'hFFFF;
          if (!in_flight[i].word_done[k]) begin
            owner = in_flight[i];
            break;
          end
        end
      end
      if (owner == null) begin
        foreach (in_flight[i]) begin
          if (in_flight[i].owns_row(row)) begin
            owner = in_flight[i];
            break;
          end
        end
        if (owner == null) begin
          fail($sformatf("word at row %04h matches no chunk in flight", row));
        end else begin
          early_word(owner, (row - owner.base) & 16'hFFFF);
        end
        return;
      end
      k = (row - owner.base) & 16'hFFFF;
      if (owner.beat_cycle.size() < owner.beat.size()) begin
        early_word(owner, k);
      end
      settle_version(owner, k, data);
      expected = owner.word_data(k);
      mask = owner.word_mask(k);
      if (((data ^ expected) & mask) != '0 || $isunknown(data & mask)) begin
        foreach (in_flight[i]) begin
          if (in_flight[i] != owner && in_flight[i].outcome == OUTCOME_DELIVER && in_flight[i].owns_row(row)) begin
            int other;
            other = (row - in_flight[i].base) & 16'hFFFF;
            if (!in_flight[i].word_done[other] && ((data ^ in_flight[i].word_data(other)) & in_flight[i].word_mask(other)) == '0) begin
              fail($sformatf("row %04h: word %0d of %s left before word %0d of %s, which came first in header order",
                             row, other, in_flight[i].name(), k, owner.name()));
              return;
            end
          end
        end
        owner.wrong_words++;
        for (int j = 0; j < WORDS && owner.wrong_words == 1; j++) begin
          if (((data[16*j +: 16] ^ expected[16*j +: 16]) & mask[16*j +: 16]) != 0 || $isunknown(data[16*j +: 16] & mask[16*j +: 16])) begin
            fail($sformatf("%s word %0d (row %04h): weight %0d is %04h, expected %04h, %0d of 32 weights wrong",
                           owner.name(), k, row, WORDS * k + j, data[16*j +: 16], expected[16*j +: 16],
                           wrong_weights(data, expected, mask)));
            break;
          end
        end
      end
      if (k != owner.next_word) begin
        fail($sformatf("%s: word %0d left before word %0d", owner.name(), k, owner.next_word));
      end
      if (k == 0) begin
        foreach (owner.waits_on[i]) begin
          if (!owner.waits_on[i].complete) begin
            fail($sformatf("%s left its first word before the overlapping %s completed",
                           owner.name(), owner.waits_on[i].name()));
          end
        end
      end
      owner.word_done[k] = 1'b1;
      owner.next_word = k + 1;
      if (measuring) begin
        measured_cycle.push_back(cycle);
        measured_cost.push_back((8.0 + owner.word_escapes[k]) / LANES);
        input_transfers.push_back(transfer_count);
        input_stalls.push_back(stall_count);
      end
      if (k == WORDS - 1) begin
        chunk_finished(owner, 1'b0);
      end
    endfunction

    // A pulse with no completion behind it is reported and not counted, so that one extra credit does not
    // fail every pulse after it.
    function automatic void credit_pulse();
      if (credit_pulses >= completions) begin
        fail($sformatf("credit pulse %0d came before a chunk completed or was dropped (%0d so far)",
                       credit_pulses + 1, completions));
        return;
      end
      credits++;
      credit_pulses++;
      if (credits > CREDITS) begin
        fail($sformatf("s_axis_credit raised the source above %0d credits", CREDITS));
      end
    endfunction

    function automatic void sample_step();
      bit stream_transfer;
      bit word_transfer;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %0d cycles passed in run %s", watchdog_cycles, test_name));
        $fatal(1, "watchdog");
      end

      // check the stream and output ports around a clk reset
      if (!bus.rst_n && powered && reset_edges >= 1) begin
        if (bus.s_axis_tready !== 1'b0 || bus.wb_valid !== 1'b0 || bus.s_axis_credit !== 1'b0) begin
          fail($sformatf("in clk reset: s_axis_tready %b, wb_valid %b, s_axis_credit %b (all must be 0)",
                         bus.s_axis_tready, bus.wb_valid, bus.s_axis_credit));
        end
      end
      // Sample s after the release follows clk edge s - 1 after rst_n rose. s_axis_tready must rise at edge 7 or 8.
      if (bus.rst_n && release_edges < 9) begin
        release_edges++;
        if (release_edges <= 7 && bus.s_axis_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready is %b after clk edge %0d since rst_n rose", bus.s_axis_tready, release_edges - 1));
        end
        if (release_edges == 9 && bus.s_axis_tready !== 1'b1) begin
          fail("s_axis_tready is not 1 after the eighth clk edge since rst_n rose");
        end
      end
      if (bus.rst_n && release_samples < 3) begin
        release_samples++;
        if (bus.s_axis_tready !== 1'b0) begin
          fail("s_axis_tready rose before the clk reset synchronizer released");
        end
      end
      if (bus.rst_n && powered) begin
        if ($isunknown(bus.s_axis_tready) || $isunknown(bus.wb_valid) || $isunknown(bus.s_axis_credit)) begin
          fail($sformatf("unknown control output: s_axis_tready %b, wb_valid %b, s_axis_credit %b",
                         bus.s_axis_tready, bus.wb_valid, bus.s_axis_credit));
        end
      end

      // check that a stalled word stays
      if (bus.rst_n && last_wb_valid === 1'b1 && !last_wb_ready) begin
        if (bus.wb_valid !== 1'b1 || bus.wb_addr !== last_wb_addr || bus.wb_data !== last_wb_data) begin
          fail($sformatf("word at row %04h changed or vanished while wb_ready was 0", last_wb_addr));
        end
      end
      last_wb_valid = bus.rst_n ? bus.wb_valid : 1'b0;
      last_wb_ready = bus.wb_ready;
      last_wb_addr = bus.wb_addr;
      last_wb_data = bus.wb_data;

      if (!bus.rst_n) begin
        return;
      end

      // record the transfers at the coming edge
      stream_transfer = source_valid && bus.s_axis_tvalid && bus.s_axis_tready === 1'b1;
      word_transfer = bus.wb_valid === 1'b1 && bus.wb_ready;
      if (stream_transfer && source_position == 0 && bus.s_axis_credit === 1'b1) begin
        header_credit_meets++;
      end
      if (stream_transfer) begin
        stream_accept();
        transfer_count++;
      end else if (source_valid) begin
        stall_count++;
      end
      if (word_transfer) begin
        word_accepted(bus.wb_addr, bus.wb_data);
      end
      if (bus.s_axis_credit === 1'b1) begin
        credit_pulse();
      end
    endfunction

    // clk domain resets

    task automatic clk_reset_assert();
      logic held_tready;
      logic held_valid;
      logic held_credit;
      logic [ROW_BITS-1:0] held_addr;
      logic [WORD_BITS-1:0] held_data;
      @(posedge bus.clk);
      #(0.35 * period_ns);
      held_tready = bus.s_axis_tready;
      held_valid = bus.wb_valid;
      held_credit = bus.s_axis_credit;
      held_addr = bus.wb_addr;
      held_data = bus.wb_data;
      bus.rst_n = 1'b0;
      fork
        begin
          // the outputs must hold until the first clk edge of the reset
          #(0.45 * period_ns);
          if (powered && (bus.s_axis_tready !== held_tready || bus.wb_valid !== held_valid ||
                          bus.s_axis_credit !== held_credit || (held_valid && (bus.wb_addr !== held_addr || bus.wb_data !== held_data)))) begin
            fail($sformatf("outputs changed before the first clk edge of the reset: s_axis_tready %b to %b, wb_valid %b to %b, s_axis_credit %b to %b",
                           held_tready, bus.s_axis_tready, held_valid, bus.wb_valid, held_credit, bus.s_axis_credit));
          end
        end
      join_none
      reset_edges = 0;
      source_valid = 1'b0;
      for (int t = 0; t < TIDS; t++) begin
        tid_queue[t].delete();
        tid_packet[t] = null;
        tid_position[t] = 0;
        tid_paused[t] = 1'b0;
      end
      feed.delete();
      ordered_chunk.delete();
      ordered_position.delete();
      foreach (in_flight[i]) begin
        in_flight[i].complete = 1'b1;
      end
      in_flight.delete();
      credits = CREDITS;
      credit_pulses = 0;
      completions = 0;
      chunks_done = 0;
      chunks_dropped = 0;
      words_out = 0;
      expected_errors = '0;
      table_valid_model = '0;
      table_valid_unknown = '0;
    endtask

    task automatic clk_reset_release();
      @(posedge bus.clk);
      #(0.35 * period_ns);
      bus.rst_n = 1'b1;
      release_samples = 0;
      release_edges = 0;
    endtask

    // APB inputs change 1 ns after the pclk edge, and outputs are sampled 2 ns before the next one.

    realtime apb_free_at = -1.0;

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
      int waits;
      if ($realtime != apb_free_at) begin
        @(posedge bus.pclk);
        #1.0;
      end
      bus.apb_psel = 1'b1;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = write;
      bus.apb_paddr = address;
      bus.apb_pwdata = write ? data : data | 32'(random_word());
      bus.apb_pstrb = write ? strobe : 4'b0000;
      bus.apb_pprot = 3'(random_below(8));
      @(posedge bus.pclk);
      #1.0;
      bus.apb_penable = 1'b1;
      #7.0;
      waits = 0;
      while (bus.apb_pready !== 1'b1) begin
        waits++;
        if (waits > 1000) begin
          fail($sformatf("APB access to %03h never completed", address));
          break;
        end
        @(posedge bus.pclk);
        #8.0;
      end
      read_data = bus.apb_prdata;
      error = bus.apb_pslverr;
      if ($isunknown(bus.apb_pslverr)) begin
        fail($sformatf("apb_pslverr unknown at the end of an access to %03h", address));
      end
      @(posedge bus.pclk);
      #1.0;
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
      apb_free_at = $realtime;
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      logic error;
      apb_access(1'b0, address, '0, '0, data, error);
      if (error !== 1'b0) begin
        fail($sformatf("read of %03h got PSLVERR", address));
      end
      if ($isunknown(data)) begin
        fail($sformatf("read of %03h returned unknown bits %h", address, data));
      end
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("%s: register %03h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
      end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
      logic [31:0] unused;
      logic error;
      apb_access(1'b1, address, data, strobe, unused, error);
      if (error !== 1'b0) begin
        fail($sformatf("write of %h to %03h got PSLVERR", data, address));
      end
    endtask

    task automatic reg_write_refused(input logic [11:0] address, input logic [31:0] data, input string what);
      logic [31:0] unused;
      logic error;
      apb_access(1'b1, address, data, 4'hF, unused, error);
      if (error !== 1'b1) begin
        fail($sformatf("%s: write to %03h was not refused with PSLVERR", what, address));
      end
    endtask

    task automatic reg_read_refused(input logic [11:0] address, input string what);
      logic [31:0] data;
      logic error;
      apb_access(1'b0, address, '0, '0, data, error);
      if (error !== 1'b1) begin
        fail($sformatf("%s: read of %03h was not refused with PSLVERR", what, address));
      end
      if (data !== 32'h0) begin
        fail($sformatf("%s: refused read of %03h returned %h, not 0", what, address, data));
      end
    endtask

    // A read of a write-only register completes without PSLVERR, and its data is not specified.
    task automatic reg_read_write_only(input logic [11:0] address, input string what);
      logic [31:0] data;
      logic error;
      apb_access(1'b0, address, '1, '0, data, error);
      if (error !== 1'b0) begin
        fail($sformatf("%s: read of write-only register %03h got PSLVERR %b", what, address, error));
      end
    endtask

    task automatic wait_status_clear(input int status_bit, input string what);
      logic [31:0] status;
      for (int polls = 0; polls < 200; polls++) begin
        reg_read(REG_STATUS, status);
        if (!status[status_bit] && !status[STATUS_CLK_RESET]) begin
          return;
        end
      end
      fail($sformatf("%s: STATUS bit %0d stayed set (STATUS %h)", what, status_bit, status));
    endtask

    task automatic pclk_cycles(int count);
      repeat (count) @(posedge bus.pclk);
    endtask

    task automatic clk_cycles(int count);
      repeat (count) @(posedge bus.clk);
    endtask

    // tables, snapshots and errors over APB

    task automatic stage_table(logic [BEAT_BITS-1:0] image);
      for (int n = 0; n < 16; n++) begin
        reg_write(REG_STAGE + 12'(4 * n), image[32 * n +: 32]);
      end
    endtask

    task automatic load_table(int index, code_table table_image);
      stage_table(table_image.image);
      reg_write(REG_TABLE_INDEX, index);
      reg_write(REG_TABLE_LOAD, 32'h1);
      wait_status_clear(STATUS_LOAD_BUSY, $sformatf("load of table %0d", index));
      table_loaded[index] = table_image;
      table_valid_model[index] = 1'b1;
      table_valid_unknown[index] = 1'b0;
    endtask

    task automatic check_snapshot(string what);
      reg_write(REG_SNAPSHOT, 32'h1);
      wait_status_clear(STATUS_SNAPSHOT_BUSY, what);
      reg_expect(REG_TABLE_VALID, 32'(table_valid_model), 32'(~table_valid_unknown), {what, ": TABLE_VALID"});
      reg_expect(REG_CHUNKS_DONE, 32'(chunks_done), '1, {what, ": CHUNKS_DONE"});
      reg_expect(REG_CHUNKS_DROPPED, 32'(chunks_dropped), '1, {what, ": CHUNKS_DROPPED"});
      reg_expect(REG_WORDS_OUT, 32'(words_out), '1, {what, ": WORDS_OUT"});
    endtask

    // Poll ERROR until it shows the expected bits, since it crosses from clk.
    task automatic expect_error_register(logic [31:0] expected, string what);
      logic [31:0] data;
      for (int polls = 0; polls < 12; polls++) begin
        reg_read(REG_ERROR, data);
        if ((data & ERROR_MASK) == expected) begin
          break;
        end
      end
      if ((data & ERROR_MASK) != expected) begin
        fail($sformatf("%s: ERROR reads %h, expected %h", what, data & ERROR_MASK, expected));
      end
    endtask

    task automatic clear_errors(logic [31:0] bits, string what);
      logic [31:0] data;
      reg_write(REG_ERROR_CLEAR, bits);
      wait_status_clear(STATUS_CLEAR_BUSY, what);
      reg_read(REG_ERROR, data);
      if ((data & bits) != 0) begin
        fail($sformatf("%s: ERROR reads %h after CLEAR_BUSY fell, cleared bits %h still set", what, data, bits));
      end
      expected_errors &= ~bits;
    endtask

    task automatic expect_irq(logic level, string what);
      pclk_cycles(3);
      if (bus.irq !== level) begin
        fail($sformatf("%s: irq is %b, expected %b", what, bus.irq, level));
      end
    endtask

    // chunk construction

    function automatic code_table table_from_image(int index);
      code_table reader;
      reader = new();
      reader.from_image(table_loaded[index].image);
      return reader;
    endfunction

    // Check the bench's own encoding against the specification's decode and verdict
    function automatic void self_check(chunk c);
      chunk copy;
      bit mismatch;
      copy = new(-1);
      copy.beat = c.beat;
      copy.last = c.last;
      copy.predict(table_valid_model);
      if (copy.outcome != c.outcome || copy.error_bit != c.error_bit && !(c.error_bit == ERR_LENGTH_MISMATCH && copy.error_bit < 0)) begin
        $fatal(1, "bench: %s is built for verdict %0d/%0d but reads as %0d/%0d",
               c.name(), c.outcome, c.error_bit, copy.outcome, copy.error_bit);
      end
      if (c.outcome != OUTCOME_DELIVER) begin
        return;
      end
      mismatch = copy.decode(c.mode == MODE_HUFFMAN ? table_from_image(c.table_index) : null);
      if (mismatch != (c.error_bit == ERR_LENGTH_MISMATCH)) begin
        $fatal(1, "bench: %s length mismatch reads %0d", c.name(), mismatch);
      end
      for (int w = 0; w < WEIGHTS; w++) begin
        if (c.specified[w] && copy.weight[w] != c.weight[w]) begin
          $fatal(1, "bench: %s weight %0d decodes to %h, drawn %h", c.name(), w, copy.weight[w], c.weight[w]);
        end
        if (c.specified[w] != copy.specified[w]) begin
          $fatal(1, "bench: %s weight %0d specified flag differs", c.name(), w);
        end
      end
    endfunction

    function automatic chunk make_chunk(exponent_mix mix, int table_index, int base);
      chunk c;
      c = huffman_chunk(next_chunk_id++, mix, table_loaded[table_index], table_index, base);
      self_check(c);
      return c;
    endfunction

    // Build a chunk whose verdict follows the tables valid now, without the delivery check
    function automatic chunk make_as_sent(exponent_mix mix, int table_index, int base);
      chunk c;
      c = huffman_chunk(next_chunk_id++, mix, table_loaded[table_index], table_index, base);
      c.predict(table_valid_model);
      return c;
    endfunction

    function automatic chunk make_raw(exponent_mix mix, int table_index, int base);
      chunk c;
      c = raw_chunk(next_chunk_id++, mix, table_index, base);
      self_check(c);
      return c;
    endfunction

    function automatic void send(int tid, chunk c);
      c.tid = tid;
      tid_queue[tid].push_back(c);
    endfunction

    function automatic bit source_idle();
      if (source_valid || feed.size() > 0 || ordered_chunk.size() > 0) begin
        return 1'b0;
      end
      for (int t = 0; t < TIDS; t++) begin
        if (tid_packet[t] != null || tid_queue[t].size() > 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    task automatic wait_sent(chunk c);
      while (!c.header_sent || tid_packet[c.tid] == c) begin
        @(posedge bus.clk);
      end
    endtask

    task automatic wait_header(chunk c);
      while (!c.header_sent) begin
        @(posedge bus.clk);
      end
    endtask

    // Wait until every packet is sent, every word has left and every credit is back.
    task automatic wait_drained(int limit, string what);
      longint start;
      start = cycle;
      while (!(source_idle() && in_flight.size() == 0 && credits == CREDITS)) begin
        @(posedge bus.clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s did not drain in %0d cycles: %0d chunks in flight (first %s, next word %0d), %0d credits, source idle %0d",
                         what, limit, in_flight.size(), in_flight.size() > 0 ? in_flight[0].name() : "none",
                         in_flight.size() > 0 ? in_flight[0].next_word : 0, credits, source_idle()));
          return;
        end
      end
      clk_cycles(40);
      note($sformatf("%s drained: %0d chunks done, %0d dropped, %0d words", what, chunks_done, chunks_dropped, words_out));
    endtask

    // Measure throughput over the steady part, leaving out one chunk per lane at each end.
    task automatic measure_start();
      measuring = 1'b1;
      measured_cycle.delete();
      measured_cost.delete();
      input_transfers.delete();
      input_stalls.delete();
    endtask

    task automatic measure_report(string figure);
      int first;
      int final_word;
      real ideal;
      real spent;
      real percent;
      real port_demand;
      measuring = 1'b0;
      first = LANES * WORDS - 1;
      final_word = measured_cycle.size() - 1 - LANES * WORDS;
      if (final_word - first < 4 * WORDS) begin
        fail($sformatf("%s: only %0d words measured, too few for a steady window", figure, measured_cycle.size()));
        return;
      end
      ideal = 0.0;
      for (int i = first + 1; i <= final_word; i++) begin
        ideal += measured_cost[i];
      end
      spent = real'(measured_cycle[final_word] - measured_cycle[first]);
      percent = 100.0 * ideal / spent;
      note($sformatf("%s: %0d words over cycles %0d to %0d, ideal %0.1f cycles, measured %0.0f",
                     figure, final_word - first, measured_cycle[first], measured_cycle[final_word], ideal, spent));
      note($sformatf("%s: input port busy %0.1f%%, a beat waiting on s_axis_tready %0.1f%% of the window", figure,
                     100.0 * (input_transfers[final_word] - input_transfers[first]) / spent,
                     100.0 * (input_stalls[final_word] - input_stalls[first]) / spent));
      $display("FIGURE %s %0.2f", figure, percent);

      // The target is 99.5% of four weights per lane per cycle, with at most one idle cycle at a chunk
      // switch. It is checked where the chunks need under 90% of the input port at that rate, because the
      // source and the port limit the others (raw and 7-bit chunks at eight lanes).
      port_demand = 100.0 * (input_transfers[final_word] - input_transfers[first]) / ideal;
      if (percent < 99.5 && port_demand < 90.0) begin
        fail($sformatf("%s: throughput %0.2f%% is under 99.5%% while the chunks needed %0.1f%% of the input port",
                       figure, percent, port_demand));
      end
      if (figure == "throughput_pct") begin
        $display("FIGURE steady_start_ns %0d", longint'(real'(measured_cycle[first]) * period_ns));
        $display("FIGURE steady_end_ns %0d", longint'(real'(measured_cycle[final_word]) * period_ns));
      end
    endtask

    function automatic int lane_chunks(int fallback);
      return chunks_per_lane > 0 ? chunks_per_lane : fallback;
    endfunction

    // runs

    task automatic power_up();
      #0.1;
      bus.rst_n = 1'b0;
      bus.presetn = 1'b0;
      pclk_cycles(4);
      #3.0;
      bus.presetn = 1'b1;
      clk_cycles(40);
      #(0.35 * period_ns);
      bus.rst_n = 1'b1;
      release_samples = 0;
      release_edges = 0;
      powered = 1'b1;
      wait_status_clear(STATUS_CLK_RESET, "power-up");
      reg_expect(REG_ID, ID_VALUE, '1, "power-up ID");
      reg_expect(REG_ERROR, 32'h0, ERROR_MASK, "power-up ERROR");
      note("reset done");
    endtask

    task automatic run_workload();
      exponent_mix mix [2];
      code_table table_image;
      int total;
      mix[0] = normal_mix(121, 16);
      mix[1] = normal_mix(117, 24);
      for (int t = 0; t < 2; t++) begin
        table_image = new();
        table_image.from_mix(mix[t], 31, 1'b1);
        load_table(t, table_image);
      end
      total = lane_chunks(12) * LANES;
      note($sformatf("workload: %0d Huffman chunks at full input rate", total));
      for (int i = 0; i < total; i++) begin
        feed.push_back(make_chunk(mix[i % 2], i % 2, 16'hFFF0 + WORDS * i));
      end
      measure_start();
      wait_drained(total * 400, "workload");
      measure_report("throughput_pct");
      check_snapshot("workload");
      expect_error_register(32'h0, "workload");
    endtask

    task automatic run_uniform();
      int widths [3] = '{3, 5, 7};
      int firsts [3] = '{118, 100, 96};
      int counts [3] = '{8, 32, 32};
      code_table table_image [3];
      exponent_mix mix [3];
      for (int u = 0; u < 3; u++) begin
        int exponents [$];
        int lengths [$];
        for (int s = 0; s < counts[u]; s++) begin
          exponents.push_back(firsts[u] + s);
          lengths.push_back(widths[u]);
        end
        table_image[u] = new();
        table_image[u].build(exponents, lengths, 0);
        mix[u] = geometric_mix(firsts[u], 1, counts[u], 100);
        load_table(u, table_image[u]);
      end
      for (int u = 0; u < 3; u++) begin
        int total;
        total = lane_chunks(5) * LANES;
        note($sformatf("uniform %0d-bit codes: %0d chunks", widths[u], total));
        for (int i = 0; i < total; i++) begin
          feed.push_back(make_chunk(mix[u], u, 16'h4000 * u + WORDS * i));
        end
        measure_start();
        wait_drained(total * 500, $sformatf("uniform %0d-bit", widths[u]));
        measure_report($sformatf("uniform%0d_throughput_pct", widths[u]));
      end
      check_snapshot("uniform");
    endtask

    // A table whose escape symbol has codes of 4, 5 and 8 bits, so that two codewords span up to 32 bits
    function automatic code_table split_escape_table();
      code_table split;
      logic [BEAT_BITS-1:0] image;
      int limit [9] = '{0, 128, 192, 192, 208, 216, 216, 216, 256};
      int offset [9] = '{0, 1, 0, 0, 244, 230, 0, 0, 0};
      image = random_beat();
      for (int l = 1; l <= MAX_CODE_BITS; l++) begin
        image[LIMIT_LSB + LIMIT_BITS * (l - 1) +: LIMIT_BITS] = limit[l];
        image[OFFSET_LSB + 8 * (l - 1) +: 8] = offset[l];
      end
      image[ESC_SYMBOL_LSB +: 5] = 0;
      image[ESC_ENABLE_BIT] = 1'b1;
      split = new();
      split.from_image(image);
      return split;
    endfunction

    // Draw codewords of that table directly and take the weights from the specification's decode
    function automatic chunk split_escape_chunk(int table_index, int base);
      chunk c;
      bit stream [STREAM_BITS];
      int position;
      do begin
        c = new(next_chunk_id++);
        c.mode = MODE_HUFFMAN;
        c.table_index = table_index;
        c.base = base & 16'hFFFF;
        foreach (stream[i]) begin
          stream[i] = 0;
        end
        position = 0;
        for (int w = 0; w < WEIGHTS; w++) begin
          int pick;
          int code;
          int code_bits;
          pick = random_below(100);
          code_bits = pick < 30 ? 1 : pick < 45 ? 2 : pick < 60 ? 4 : pick < 75 ? 5 : 8;
          case (code_bits)
            1: code = 0;
            2: code = 2;
            4: code = 12;
            5: code = 26;
            default: code = pick < 88 ? 224 : 216 + random_below(40);
          endcase
          for (int b = 0; b < code_bits; b++) begin
            stream[position + b] = code[code_bits - 1 - b];
          end
          position += code_bits;
          if (code_bits == 4 || code_bits == 5 || code == 224) begin
            for (int b = 0; b < 8; b++) begin
              stream[position + b] = random_below(2) == 1;
            end
            position += 8;
          end
          c.weight[w] = {random_below(2) == 1, 8'h00, 7'(random_below(128))};
        end
      end while (position > MAX_LENGTH || position < MIN_HUFFMAN_LENGTH);
      c.length = position;
      c.exponent_beats = (position + BEAT_BITS - 1) / BEAT_BITS;
      for (int i = position; i < c.exponent_beats * BEAT_BITS; i++) begin
        stream[i] = random_below(2) == 1;
      end
      c.assemble(stream);
      if (c.decode(table_loaded[table_index])) begin
        $fatal(1, "bench: %s does not end at its LENGTH", c.name());
      end
      self_check(c);
      return c;
    endfunction

    task automatic run_escapes();
      exponent_mix mix;
      code_table table_image;
      int total;
      int phase_count [32];
      int fewest;
      int escape_total;
      mix = normal_mix(121, 360);
      table_image = new();
      table_image.from_mix(mix, 15, 1'b1);
      load_table(0, table_image);
      total = lane_chunks(5) * LANES;
      foreach (phase_count[p]) begin
        phase_count[p] = 0;
      end
      escape_total = 0;
      for (int i = 0; i < total; i++) begin
        chunk c;
        c = make_chunk(mix, 0, 16'h2000 + WORDS * i);
        if (c.mode != MODE_HUFFMAN) begin
          $fatal(1, "bench: escape chunk %0d fell back to raw exponents", i);
        end
        foreach (c.escape_phase[j]) begin
          phase_count[c.escape_phase[j]]++;
        end
        escape_total += c.escapes;
        feed.push_back(c);
      end
      fewest = phase_count[0];
      foreach (phase_count[p]) begin
        if (phase_count[p] < fewest) begin
          fewest = phase_count[p];
        end
      end
      note($sformatf("escapes: %0d chunks, %0d escapes, at least %0d at each of the 32 bit phases (code of %0d bits)",
                     total, escape_total, fewest, table_image.escape_length));
      if (fewest == 0) begin
        fail("the escape run does not cover every bit phase of the window step");
      end
      measure_start();
      wait_drained(total * 500, "escapes");
      measure_report("escapes_throughput_pct");
      $display("FIGURE escapes_per_chunk %0d", escape_total / total);

      // hold words with a full spill while the output stalls
      note("escapes: the same chunks with the output at 25%");
      sink_percent = 25;
      for (int i = 0; i < 2 * LANES; i++) begin
        feed.push_back(make_chunk(mix, 0, 16'h3000 + WORDS * i));
      end
      wait_drained(total * 1000, "escapes with a stalling output");
      sink_percent = 100;

      // escape codes of three lengths
      note("escapes: a table whose escape symbol has codes of 4, 5 and 8 bits");
      load_table(1, split_escape_table());
      for (int i = 0; i < 2 * LANES; i++) begin
        feed.push_back(split_escape_chunk(1, 16'h6000 + WORDS * i));
      end
      wait_drained(6000, "escape codes of three lengths");
      check_snapshot("escapes");
    endtask

    task automatic run_raw();
      exponent_mix mix;
      int total;
      mix = normal_mix(121, 64);
      total = lane_chunks(5) * LANES;
      note($sformatf("raw exponents: %0d chunks with no table loaded", total));
      for (int i = 0; i < total; i++) begin
        feed.push_back(make_raw(mix, i % 16, 16'h8000 + WORDS * i));
      end
      measure_start();
      wait_drained(total * 500, "raw");
      measure_report("raw_throughput_pct");
      check_snapshot("raw");
    endtask

    task automatic run_sizes();
      exponent_mix table_mix;
      code_table table_image;
      int ratios [$] = '{10, 20, 30, 40, 50, 55, 60, 65, 70, 74, 78, 82, 85, 88, 91, 94, 97, 100};
      int ratio_for [10];
      int seen [10];
      chunk made [$];
      table_mix = geometric_mix(110, 1, 31, 50);
      table_image = new();
      table_image.from_mix(table_mix, 31, 1'b1);
      load_table(0, table_image);

      // pick a chunk mix for each size from its expected stream length
      for (int beats = 4; beats <= 9; beats++) begin
        real best;
        best = 1.0e9;
        for (int r = 0; r < ratios.size(); r++) begin
          exponent_mix trial;
          real bits;
          trial = geometric_mix(110, 1, 31, ratios[r]);
          bits = 0.0;
          for (int e = 0; e < 256; e++) begin
            if (trial.weight[e] > 0) begin
              bits += 1024.0 * real'(trial.weight[e]) / real'(trial.total) * table_image.code_length[e];
            end
          end
          if ((bits - (beats - 0.5) * 512.0) ** 2 < best) begin
            best = (bits - (beats - 0.5) * 512.0) ** 2;
            ratio_for[beats] = ratios[r];
          end
        end
        seen[beats] = 0;
      end

      // draw each size until a chunk lands on it
      for (int i = 0; i < lane_chunks(1) * 6 * LANES; i++) begin
        int beats;
        int tries;
        chunk c;
        beats = 4 + (i * 5 + i / 6) % 6;
        tries = 0;
        do begin
          c = make_chunk(geometric_mix(110, 1, 31, ratio_for[beats]), 0, 16'hC000 + WORDS * i);
          tries++;
        end while (c.exponent_beats != beats && tries < 60);
        if (c.exponent_beats != beats) begin
          $fatal(1, "bench: could not draw a chunk of %0d exponent beats", beats);
        end
        seen[beats]++;
        made.push_back(c);
      end
      note($sformatf("sizes: chunks of 4..9 exponent beats: %0d %0d %0d %0d %0d %0d",
                     seen[4], seen[5], seen[6], seen[7], seen[8], seen[9]));
      foreach (made[i]) begin
        feed.push_back(made[i]);
      end
      measure_start();
      wait_drained(made.size() * 500, "sizes");
      measure_report("sizes_throughput_pct");
      check_snapshot("sizes");
    endtask

    // Send pairs of an open chunk, paused after its first beats, and a complete chunk over its rows, and
    // check that no covering chunk leaves a word while its open chunk waits. Holders in every slot 0 send
    // the pairs to slot 1, and a spacer moves them one lane on.
    task automatic overlap_round(exponent_mix mix, bit use_holders, bit use_spacer, int base);
      chunk holders [$];
      chunk opened [$];
      chunk covering [$];
      chunk c;
      string where;
      where = "";
      if (use_holders) begin
        where = ", behind a held chunk in every slot 0";
      end
      if (use_spacer) begin
        where = {where, ", one lane on"};
      end
      note($sformatf("order: %0d open chunks each covered by a later one%s", LANES / 2, where));
      if (use_holders) begin
        sink_stop = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          holders.push_back(make_chunk(mix, 0, base));
          base += WORDS;
          feed.push_back(holders[lane]);
        end
        foreach (holders[i]) begin
          wait_header(holders[i]);
        end
      end
      if (use_spacer) begin
        c = make_chunk(mix, 0, base);
        c.label = "spacer";
        base += WORDS;
        feed.push_back(c);
        wait_header(c);
      end
      for (int i = 0; i < LANES / 2; i++) begin
        c = make_chunk(mix, 0, base);
        c.label = "open";
        c.pause_after = 2;
        send((2 * i) % TIDS, c);
        opened.push_back(c);
        wait (tid_paused[c.tid]);
        c = make_chunk(mix, 0, base + WORDS / 2);
        c.label = "covering";
        send((2 * i + 1) % TIDS, c);
        covering.push_back(c);
        base += 2 * WORDS;
      end

      // give the covering chunks time to decode and offer their words
      sink_stop = 1'b0;
      foreach (covering[i]) begin
        wait_sent(covering[i]);
      end
      clk_cycles(700);
      foreach (covering[i]) begin
        if (covering[i].waits_on.size() != 1 || covering[i].waits_on[0] != opened[i]) begin
          fail($sformatf("%s was not recorded as waiting on %s", covering[i].name(), opened[i].name()));
        end
        if (covering[i].next_word != 0) begin
          fail($sformatf("%s left words while %s was open", covering[i].name(), opened[i].name()));
        end
      end
      foreach (opened[i]) begin
        tid_paused[opened[i].tid] = 1'b0;
      end
      wait_drained(8000, "open chunks and their covering chunks");
    endtask

    task automatic run_order();
      exponent_mix mix;
      code_table table_image;
      chunk x;
      chunk y;
      chunk a;
      chunk b;
      chunk first;
      chunk second;
      chunk third;
      chunk group [$];
      int waited;
      mix = normal_mix(121, 16);
      table_image = new();
      table_image.from_mix(mix, 31, 1'b1);
      load_table(0, table_image);
      reg_write(REG_CTRL, 32'h1);

      // start Y while the overlapping X is half sent
      note("order: Y (rows 0110..012F) starts while X (rows 0100..011F) is half sent");
      x = make_chunk(mix, 0, 16'h0100);
      x.label = "X";
      x.pause_after = 9;
      y = make_chunk(mix, 0, 16'h0110);
      y.label = "Y";
      send(0, x);
      wait (tid_paused[0]);
      send(1, y);
      wait_sent(y);
      clk_cycles(100);
      tid_paused[0] = 1'b0;
      wait_drained(4000, "interleaved overlap");
      if (y.waits_on.size() != 1) begin
        fail("Y was not recorded as waiting on X");
      end

      // drop a chunk that another one waits on
      note("order: B waits on A, which ends with an early TLAST");
      a = make_chunk(mix, 0, 16'h0200);
      a.label = "A";
      a.beat = a.beat[0:5];
      a.last = a.last[0:5];
      a.last[5] = 1'b1;
      a.outcome = OUTCOME_DROP_TLAST;
      a.error_bit = ERR_EARLY_TLAST;
      a.drop_beat = 5;
      a.pause_after = 3;
      self_check(a);
      b = make_chunk(mix, 0, 16'h0210);
      b.label = "B";
      send(2, a);
      wait (tid_paused[2]);
      send(3, b);
      wait_sent(b);
      clk_cycles(300);
      if (b.next_word != 0) begin
        fail("B left words while A was still open");
      end
      tid_paused[2] = 1'b0;
      wait_drained(4000, "dropped chunk with a waiter");
      expect_error_register(32'h1 << ERR_EARLY_TLAST, "early TLAST of A");
      expect_irq(1'b1, "early TLAST of A");
      clear_errors(32'h1 << ERR_EARLY_TLAST, "early TLAST of A");
      expect_irq(1'b0, "after clearing");

      // overlap two earlier chunks, the first arriving slowly
      note("order: rows 0310..032F against 0300..031F (slow) and 0320..033F");
      first = make_chunk(mix, 0, 16'h0300);
      first.label = "first";
      first.gap = 12;
      second = make_chunk(mix, 0, 16'h0320);
      second.label = "second";
      third = make_chunk(mix, 0, 16'h0310);
      third.label = "third";
      send(4, first);
      wait_header(first);
      send(5, second);
      wait_header(second);
      send(6, third);
      wait_drained(8000, "overlap of two");
      if (third.waits_on.size() != 2) begin
        fail("the third chunk was not recorded as waiting on two chunks");
      end

      // Hold the output so that no chunk completes. The chunk after one per lane then lands in the first one's lane.
      note($sformatf("order: %0d chunks with the output held, the last in the first one's lane over its rows", LANES + 1));
      sink_stop = 1'b1;
      group.delete();
      for (int i = 0; i <= LANES; i++) begin
        chunk c;
        c = make_chunk(mix, 0, i == 0 ? 16'h0400 : i == LANES ? 16'h0408 : 16'h0800 + 16'h40 * i);
        c.label = i == LANES ? "lane repeat" : "";
        send(i % TIDS, c);
        wait_header(c);
        group.push_back(c);
      end
      while (!source_idle()) begin
        @(posedge bus.clk);
      end
      clk_cycles(400);
      sink_stop = 1'b0;
      wait_drained(8000, "overlap in one lane");

      // an open chunk in every slot
      overlap_round(mix, 1'b0, 1'b0, 16'h2000);
      overlap_round(mix, 1'b0, 1'b1, 16'h2400);
      overlap_round(mix, 1'b1, 1'b0, 16'h2800);
      overlap_round(mix, 1'b1, 1'b1, 16'h2C00);

      // overlap across columns with a trickling output
      note($sformatf("order: %0d chunks, each of the second half over the last row of one two lanes before it", 2 * LANES));
      sink_stop = 1'b1;
      group.delete();
      for (int i = 0; i < 2 * LANES; i++) begin
        chunk c;
        int row;
        row = i < LANES ? 16'h1000 + 16'h100 * i : 16'h1000 + 16'h100 * ((i + LANES - 2) % LANES) + WORDS - 1;
        c = make_chunk(mix, 0, row);
        send(i % TIDS, c);
        wait_header(c);
        group.push_back(c);
      end
      while (!source_idle()) begin
        @(posedge bus.clk);
      end
      clk_cycles(300);
      sink_percent = 30;
      sink_stop = 1'b0;
      wait_drained(16000, "overlap across columns");
      sink_percent = 100;
      for (int i = LANES; i < 2 * LANES; i++) begin
        if (group[i].waits_on.size() != 1) begin
          fail($sformatf("%s was not recorded as waiting on one chunk", group[i].name()));
        end
      end

      // Hold the last word of a chunk at the output and release it from 3 cycles after to 9 cycles before
      // the header of a chunk over its rows, so that some header meets the completion at the dispatcher.
      // The new chunk must then be released and deliver every word.
      note("order: a header over the rows of a chunk whose last word is released 3 cycles after to 9 before it");
      waited = 0;
      for (int offset = -3; offset <= 9; offset++) begin
        first = make_chunk(mix, 0, 16'h0600);
        first.label = "completing";
        first.tid = 0;
        second = make_chunk(mix, 0, 16'h0610);
        second.label = $sformatf("header %0d cycles after the completion", offset);
        second.tid = 1;
        sink_hold = first;
        queue_beats(first, 0, first.beat.size() - 1);
        while (first.next_word < WORDS - 1) begin
          @(posedge bus.clk);
        end
        clk_cycles(40);
        #(0.7 * period_ns);
        if (bus.wb_valid !== 1'b1 || bus.wb_addr !== 16'(first.base + WORDS - 1)) begin
          fail($sformatf("the last word of %s was not waiting at the output", first.name()));
        end
        @(posedge bus.clk);
        if (offset < 0) begin
          queue_beats(second, 0, second.beat.size() - 1);
          clk_cycles(-offset);
          sink_hold = null;
        end else begin
          sink_hold = null;
          clk_cycles(offset);
          queue_beats(second, 0, second.beat.size() - 1);
        end
        wait_drained(3000, second.label);
        if (second.waits_on.size() > 0) begin
          waited++;
        end
      end
      note($sformatf("order: %0d of 13 headers reached the port before the completing chunk's last word left", waited));
      check_snapshot("order");
      expect_error_register(32'h0, "order");
    endtask

    // Give a table the codes of another with every exponent one higher. A stream then decodes under both
    // without a length mismatch, but to different exponents.
    function automatic code_table shifted_table(code_table original);
      code_table shifted;
      int exponents [$];
      int lengths [$];
      if (original.code_length[255] > 0) begin
        $fatal(1, "bench: exponent 255 has a code and cannot be shifted");
      end
      for (int e = 0; e < 255; e++) begin
        if (original.code_length[e] > 0) begin
          exponents.push_back(e + 1);
          lengths.push_back(original.code_length[e]);
        end
      end
      shifted = new();
      shifted.build(exponents, lengths, original.escape_enable ? original.escape_length : 0);
      shifted.image[BEAT_BITS-1:TABLE_USED_BITS] = original.image[BEAT_BITS-1:TABLE_USED_BITS];
      if (shifted.image[SYMBOL_LSB-1:0] != original.image[SYMBOL_LSB-1:0] ||
          shifted.image[ESC_ENABLE_BIT:ESC_SYMBOL_LSB] != original.image[ESC_ENABLE_BIT:ESC_SYMBOL_LSB]) begin
        $fatal(1, "bench: the shifted table changed the limits, offsets or escape of its original");
      end
      return shifted;
    endfunction

    // Build a Huffman chunk whose words follow one table, or either of two when a second is given
    function automatic chunk two_table_chunk(exponent_mix mix, code_table encoder, code_table first, code_table second,
                                             int table_index, int base);
      chunk c;
      chunk other;
      c = huffman_chunk(next_chunk_id++, mix, encoder, table_index, base);
      if (c.mode != MODE_HUFFMAN || c.decode(first)) begin
        $fatal(1, "bench: %s does not decode under its first table", c.name());
      end
      c.predict(table_valid_model);
      if (second != null) begin
        other = new(-1);
        other.beat = c.beat;
        other.last = c.last;
        if (other.decode(second)) begin
          $fatal(1, "bench: %s does not decode under its second table", c.name());
        end
        c.alternative = other;
      end
      return c;
    endfunction

    // Write only the staging words that differ from the image staged now
    task automatic stage_changes(logic [BEAT_BITS-1:0] staged, logic [BEAT_BITS-1:0] image);
      for (int n = 0; n < 16; n++) begin
        if (staged[32 * n +: 32] != image[32 * n +: 32]) begin
          reg_write(REG_STAGE + 12'(4 * n), image[32 * n +: 32]);
        end
      end
    endtask

    // A header that reached the port at least two cycles before the TABLE_LOAD write edge is taken by the
    // dispatcher before the TABLE beat, because the command needs two synchronizer edges and a cycle more to
    // inject. Such a chunk must keep the old contents, and one sent after LOAD_BUSY read 0 must take the new.
    function automatic void check_reload_side(chunk c, longint written, longint cleared);
      if (c.header_cycle < written && c.version == 1) begin
        fail($sformatf("%s was sent %0d cycles before TABLE_LOAD was written, but used the new table",
                       c.name(), written - c.header_cycle));
      end
      if (c.header_cycle > cleared && c.version == 0) begin
        fail($sformatf("%s was sent %0d cycles after LOAD_BUSY read 0, but used the old table",
                       c.name(), c.header_cycle - cleared));
      end
    endfunction

    // Tell whether a chunk decodes to other weights under another table
    function automatic bit decodes_apart(chunk c, code_table other_table);
      chunk copy;
      copy = new(-1);
      copy.beat = c.beat;
      copy.last = c.last;
      void'(copy.decode(other_table));
      for (int w = 0; w < WEIGHTS; w++) begin
        if (copy.weight[w] != c.weight[w]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // table loads, table changes in each lane and clk resets around a load
    task automatic run_tables();
      exponent_mix mix [4];
      code_table table_image [4];
      code_table replacement;
      code_table spoiled;
      code_table reload_old;
      code_table reload_new;
      logic [BEAT_BITS-1:0] spoiled_image;
      chunk early;
      chunk late;
      chunk c;
      chunk group [$];
      chunk opened [$];
      chunk held;
      logic [31:0] data;
      int total;
      int decoding;
      int mixed;
      longint load_written;
      mix[0] = normal_mix(121, 16);
      mix[1] = normal_mix(112, 40);
      mix[2] = geometric_mix(90, 3, 31, 80);
      mix[3] = geometric_mix(60, 1, 31, 95);

      // write the staging area with byte strobes
      note("tables: staging area write and read back with byte strobes");
      for (int n = 0; n < 16; n++) begin
        reg_write(REG_STAGE + 12'(4 * n), 32'hA5A5_0000 + n);
      end
      reg_write(REG_STAGE + 12'h004, 32'h1122_3344, 4'b0101);
      reg_expect(REG_STAGE + 12'h004, 32'hA522_0044, '1, "STAGE[1] after strobes 0101");
      reg_write(REG_STAGE + 12'h03C, 32'h5566_7788, 4'b1000);
      reg_expect(REG_STAGE + 12'h03C, 32'h55A5_000F, '1, "STAGE[15] after strobe 1000");
      reg_write(REG_STAGE + 12'h020, 32'hFFFF_FFFF, 4'b0000);
      reg_expect(REG_STAGE + 12'h020, 32'hA5A5_0008, '1, "STAGE[8] after no strobe");
      reg_write(REG_TABLE_INDEX, 32'h0000_0009);
      reg_write(REG_TABLE_INDEX, 32'h0000_000C, 4'b0000);
      reg_expect(REG_TABLE_INDEX, 32'h9, 32'hF, "TABLE_INDEX after no strobe");

      for (int t = 0; t < 4; t++) begin
        table_image[t] = new();
        table_image[t].from_mix(mix[t], 31, 1'b1);
        load_table(t, table_image[t]);
      end
      for (int n = 0; n < 16; n++) begin
        reg_expect(REG_STAGE + 12'(4 * n), table_image[3].image[32 * n +: 32], '1, "staging area after the last load");
      end
      check_snapshot("four tables loaded");

      // change tables between consecutive chunks of each lane
      total = 3 * LANES;
      note($sformatf("tables: %0d chunks, the table changing with every round of lanes, output at 40%%", total));
      sink_percent = 40;
      for (int i = 0; i < total; i++) begin
        feed.push_back(make_chunk(mix[(i / LANES) % 4], (i / LANES) % 4, 16'h3000 + WORDS * i));
      end
      wait_drained(total * 1500, "table changes");
      sink_percent = 100;

      // reload an index while a chunk on its old contents is open
      note("tables: table 1 reloaded after a header on it was accepted");
      early = make_chunk(mix[1], 1, 16'h5000);
      early.label = "old table 1";
      early.pause_after = 0;
      send(0, early);
      wait (tid_paused[0]);
      replacement = new();
      replacement.from_mix(mix[2], 31, 1'b1);
      load_table(1, replacement);
      late = make_chunk(mix[2], 1, 16'h5100);
      late.label = "new table 1";
      send(1, late);
      clk_cycles(50);
      tid_paused[0] = 1'b0;
      wait_drained(4000, "reload in use");
      check_snapshot("reload in use");

      // Load a table while every lane holds a chunk in both slots, its slot 1 chunk the newer
      note("tables: load of table 9 while both slots of every lane hold a chunk");
      sink_stop = 1'b1;
      for (int i = 0; i < 2 * LANES; i++) begin
        feed.push_back(make_chunk(mix[i % 4], i % 4, 16'h5400 + WORDS * i));
      end
      while (!source_idle()) begin
        @(posedge bus.clk);
      end
      clk_cycles(200);
      load_table(9, table_image[0]);
      clk_cycles(50);
      sink_stop = 1'b0;
      wait_drained(8000, "load behind full lanes");
      check_snapshot("load behind full lanes");

      // Write STAGE and TABLE_INDEX in the two accesses after TABLE_LOAD. A STATUS read after them that still
      // shows LOAD_BUSY proves that both writes met the busy bit.
      note("tables: STAGE[0] and TABLE_INDEX written in the two accesses after TABLE_LOAD of table 10");
      stage_table(table_image[2].image);
      reg_write(REG_TABLE_INDEX, 10);
      spoiled_image = table_image[2].image;
      spoiled_image[31:0] = ~spoiled_image[31:0];
      spoiled = new();
      spoiled.from_image(spoiled_image);
      reg_write(REG_TABLE_LOAD, 32'h1);
      reg_write_refused(REG_STAGE, spoiled_image[31:0], "STAGE[0] in the access after TABLE_LOAD");
      reg_write_refused(REG_TABLE_INDEX, 32'hB, "TABLE_INDEX in the second access after TABLE_LOAD");
      reg_read(REG_STATUS, data);
      if (data[STATUS_LOAD_BUSY] !== 1'b1) begin
        fail($sformatf("STATUS %h: LOAD_BUSY fell within two accesses of TABLE_LOAD, so the refusals prove nothing", data));
      end
      wait_status_clear(STATUS_LOAD_BUSY, "load of table 10");
      reg_expect(REG_STAGE, table_image[2].image[31:0], '1, "STAGE[0] after a write refused by LOAD_BUSY");
      reg_expect(REG_TABLE_INDEX, 32'hA, 32'hF, "TABLE_INDEX after a write refused by LOAD_BUSY");
      table_loaded[10] = table_image[2];
      table_valid_model[10] = 1'b1;

      // the same with TABLE_LOAD as the first refused write
      note("tables: TABLE_LOAD and STAGE[0] written in the two accesses after TABLE_LOAD of table 11");
      stage_table(table_image[3].image);
      reg_write(REG_TABLE_INDEX, 11);
      reg_write(REG_TABLE_LOAD, 32'h1);
      reg_write_refused(REG_TABLE_LOAD, 32'h1, "TABLE_LOAD in the access after TABLE_LOAD");
      reg_write_refused(REG_STAGE, spoiled_image[31:0], "STAGE[0] in the second access after TABLE_LOAD");
      reg_read(REG_STATUS, data);
      if (data[STATUS_LOAD_BUSY] !== 1'b1) begin
        fail($sformatf("STATUS %h: LOAD_BUSY fell within two accesses of TABLE_LOAD, so the refusals prove nothing", data));
      end
      wait_status_clear(STATUS_LOAD_BUSY, "load of table 11");
      reg_expect(REG_STAGE, table_image[3].image[31:0], '1, "STAGE[0] after a write refused by LOAD_BUSY");

      // Reads of STAGE and TABLE_INDEX in the two accesses after TABLE_LOAD are not refused.
      reg_write(REG_TABLE_LOAD, 32'h1);
      reg_expect(REG_STAGE, table_image[3].image[31:0], '1, "STAGE[0] read in the access after TABLE_LOAD");
      reg_expect(REG_TABLE_INDEX, 32'hB, 32'hF, "TABLE_INDEX read in the second access after TABLE_LOAD");
      reg_read(REG_STATUS, data);
      if (data[STATUS_LOAD_BUSY] !== 1'b1) begin
        fail($sformatf("STATUS %h: LOAD_BUSY fell within two reads after TABLE_LOAD, so the reads prove nothing", data));
      end
      wait_status_clear(STATUS_LOAD_BUSY, "second load of table 11");
      table_loaded[11] = table_image[3];
      table_valid_model[11] = 1'b1;
      check_snapshot("tables 10 and 11 loaded past refused writes");
      c = make_chunk(mix[2], 10, 16'h5C00);
      c.label = "on table 10";
      if (!decodes_apart(c, spoiled)) begin
        $fatal(1, "bench: %s decodes the same under the refused STAGE[0]", c.name());
      end
      send(0, c);
      c = make_chunk(mix[3], 11, 16'h5D00);
      c.label = "on table 11";
      send(1, c);
      wait_drained(4000, "chunks on tables 10 and 11");

      // Write TABLE_LOAD, SNAPSHOT and ERROR_CLEAR back to back. Each is guarded by its own busy bit only.
      note("tables: TABLE_LOAD of table 12, SNAPSHOT and ERROR_CLEAR busy at once");
      c = make_chunk(mix[0], 0, 16'h5E00);
      c.beat[0][TABLE_LSB +: 4] = 13;
      c.table_index = 13;
      c.predict(table_valid_model);
      c.label = "on table 13, not loaded";
      if (c.error_bit != ERR_BAD_TABLE) begin
        $fatal(1, "bench: %s not predicted as BAD_TABLE", c.name());
      end
      send(0, c);
      wait_drained(2000, c.label);
      expect_error_register(32'h1 << ERR_BAD_TABLE, c.label);
      stage_table(table_image[1].image);
      reg_write(REG_TABLE_INDEX, 12);
      reg_write(REG_TABLE_LOAD, 32'h1);
      reg_write(REG_SNAPSHOT, 32'h1);
      reg_write(REG_ERROR_CLEAR, 32'h1 << ERR_BAD_TABLE);
      reg_read(REG_STATUS, data);
      if (data[STATUS_SNAPSHOT_BUSY] !== 1'b1 || data[STATUS_CLEAR_BUSY] !== 1'b1) begin
        fail($sformatf("STATUS %h: SNAPSHOT_BUSY and CLEAR_BUSY were not both 1 after three commands back to back", data));
      end
      wait_status_clear(STATUS_LOAD_BUSY, "load beside a snapshot and a clear");
      wait_status_clear(STATUS_SNAPSHOT_BUSY, "snapshot beside a load and a clear");
      wait_status_clear(STATUS_CLEAR_BUSY, "clear beside a load and a snapshot");
      reg_read(REG_TABLE_VALID, data);
      if ((data[15:0] & 16'hEFFF) != (table_valid_model & 16'hEFFF)) begin
        fail($sformatf("TABLE_VALID %h from a snapshot taken beside a load of table 12, expected %h apart from bit 12",
                       data[15:0], table_valid_model));
      end
      if (data[12]) begin
        note("tables: the snapshot shows table 12 valid, so it was taken after the load");
      end else begin
        note("tables: the snapshot shows table 12 not valid, so it was taken before the load");
      end
      reg_expect(REG_CHUNKS_DONE, 32'(chunks_done), '1, "CHUNKS_DONE from a snapshot beside a load");
      reg_expect(REG_CHUNKS_DROPPED, 32'(chunks_dropped), '1, "CHUNKS_DROPPED from a snapshot beside a load");
      reg_expect(REG_WORDS_OUT, 32'(words_out), '1, "WORDS_OUT from a snapshot beside a load");
      expected_errors[ERR_BAD_TABLE] = 1'b0;
      expect_error_register(32'h0, "ERROR_CLEAR beside a load and a snapshot");
      table_loaded[12] = table_image[1];
      table_valid_model[12] = 1'b1;
      check_snapshot("load, snapshot and clear at once");
      c = make_chunk(mix[1], 12, 16'h5F00);
      c.label = "on table 12";
      send(2, c);
      wait_drained(4000, "chunk on table 12");

      // Reload table 14 while its chunks decode and while two more wait for their beats after the header.
      // All of them must keep the old contents, and chunks sent after LOAD_BUSY falls take the new ones.
      note("tables: table 14 reloaded while chunks on it decode, two wait after their header and one is held");
      reload_old = new();
      reload_old.from_mix(mix[0], 31, 1'b1);
      reload_new = shifted_table(reload_old);
      load_table(14, reload_old);
      stage_table(reload_new.image);
      group.delete();
      opened.delete();
      for (int i = 0; i < LANES; i++) begin
        c = two_table_chunk(mix[0], reload_old, reload_old, null, 14, 16'h6800 + WORDS * i);
        c.label = "decoding on the old table 14";
        send(i, c);
        group.push_back(c);
      end
      for (int i = 0; i < 2; i++) begin
        c = two_table_chunk(mix[0], reload_old, reload_old, null, 14, 16'h6A00 + WORDS * i);
        c.label = "open on the old table 14";
        c.pause_after = 3;
        send(LANES + i, c);
        opened.push_back(c);
      end
      foreach (group[i]) begin
        wait_sent(group[i]);
      end
      foreach (opened[i]) begin
        wait (tid_paused[opened[i].tid]);
      end
      held = two_table_chunk(mix[0], reload_old, reload_old, null, 14, 16'h6A08);
      held.label = "held on the old table 14";
      send(0, held);
      wait_sent(held);
      while (group[0].next_word < 2) begin
        @(posedge bus.clk);
      end
      reg_write(REG_TABLE_LOAD, 32'h1);
      if (held.waits_on.size() == 0 || held.next_word != 0) begin
        fail($sformatf("%s was not held behind an open chunk when the reload was written", held.name()));
      end
      decoding = 0;
      foreach (group[i]) begin
        if (group[i].next_word > 0 && !group[i].complete) begin
          decoding++;
        end
      end
      if (decoding == 0) begin
        fail("no chunk on table 14 was leaving words when the reload was written");
      end
      wait_status_clear(STATUS_LOAD_BUSY, "reload of table 14");
      table_loaded[14] = reload_new;
      foreach (opened[i]) begin
        tid_paused[opened[i].tid] = 1'b0;
      end
      for (int i = 0; i < LANES; i++) begin
        c = two_table_chunk(mix[0], reload_old, reload_new, null, 14, 16'h6C00 + WORDS * i);
        c.label = "on the new table 14";
        feed.push_back(c);
      end
      wait_drained(6000, "reload of table 14 in use");
      note($sformatf("tables: %0d chunks on table 14 were leaving words at the reload", decoding));

      // Sweep a burst of eight headers on table 14 across its reload. Either contents are allowed for each
      // chunk, but in header order no chunk on the old contents may follow one on the new.
      mixed = 0;
      for (int offset = 15; offset <= 39; offset += 3) begin
        code_table current;
        code_table coming;
        chunk burst [$];
        int olds;
        int news;
        longint written;
        longint cleared;
        current = table_loaded[14];
        coming = current == reload_old ? reload_new : reload_old;
        stage_changes(current.image, coming.image);
        @(posedge bus.pclk);
        fork
          begin
            reg_write(REG_TABLE_LOAD, 32'h1);
            written = cycle - 2;
            wait_status_clear(STATUS_LOAD_BUSY, "reload of table 14 against a header burst");
            cleared = cycle;
          end
          begin
            clk_cycles(offset);
            for (int t = 0; t < TIDS; t++) begin
              c = two_table_chunk(mix[0], reload_old, current, coming, 14, 16'h6000 + WORDS * t);
              c.label = "in a burst across a reload";
              send(t, c);
              burst.push_back(c);
            end
          end
        join
        table_loaded[14] = coming;
        wait_drained(6000, "header burst across a reload");
        burst.sort() with (item.header_cycle);
        olds = 0;
        news = 0;
        foreach (burst[i]) begin
          check_reload_side(burst[i], written, cleared);
          if (burst[i].version == 1) begin
            news++;
          end else if (burst[i].version == 0) begin
            olds++;
            if (news > 0) begin
              fail($sformatf("%s used the old table 14 after an earlier header used the new one", burst[i].name()));
            end
          end
        end
        if (olds > 0 && news > 0) begin
          mixed++;
        end
        note($sformatf("tables: burst %0d cycles after a pclk edge: %0d chunks on the old table 14, %0d on the new",
                       offset, olds, news));
      end
      if (mixed == 0) begin
        fail("no reload of table 14 landed among the headers of its burst");
      end

      // Hold ten slots with chunks that wait on one open chunk, which leaves both slots of one lane free and
      // the output running. Two headers on table 14 then go into that lane three cycles apart, so that the
      // second waits for the first one's table copy, and the pair is swept across a reload of table 14.
      note("tables: two headers into one lane three cycles apart, swept across reloads of table 14");
      opened.delete();
      group.delete();
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < LANES; i++) begin
          if (i == 0) begin
            c = make_chunk(mix[0], 0, 16'h7000 + 16'h100 * round);
            c.label = "dropped on beat 1";
            c.beat = c.beat[0:1];
            c.last = c.last[0:1];
            c.last[1] = 1'b1;
            c.predict(table_valid_model);
            send(1, c);
          end else if (round == 0 && i == 1) begin
            c = make_chunk(mix[0], 0, 16'h7800);
            c.label = "open, holding the others";
            c.pause_after = 0;
            send(0, c);
            opened.push_back(c);
          end else begin
            c = make_chunk(mix[0], 0, 16'h7801 + group.size());
            c.label = "held";
            send(1, c);
            group.push_back(c);
          end
          wait_header(c);
        end
      end
      foreach (group[i]) begin
        wait_sent(group[i]);
      end
      clk_cycles(300);
      mixed = 0;
      for (int offset = 25; offset <= 36; offset++) begin
        code_table current;
        code_table coming;
        chunk pair [2];
        longint written;
        longint cleared;
        longint start;
        current = table_loaded[14];
        coming = current == reload_old ? reload_new : reload_old;
        stage_changes(current.image, coming.image);
        for (int i = 0; i < 2; i++) begin
          pair[i] = two_table_chunk(mix[0], reload_old, current, coming, 14, 16'h7400 + WORDS * i);
          pair[i].label = $sformatf("header %0d into the open lane", i + 1);
          pair[i].tid = 2 + i;
        end
        @(posedge bus.pclk);
        fork
          begin
            reg_write(REG_TABLE_LOAD, 32'h1);
            written = cycle - 2;
            wait_status_clear(STATUS_LOAD_BUSY, "reload of table 14 against two headers in one lane");
            cleared = cycle;
          end
          begin
            clk_cycles(offset);
            queue_beats(pair[0], 0, 0);
            clk_cycles(3);
            queue_beats(pair[1], 0, 0);
          end
        join
        table_loaded[14] = coming;
        queue_beats(pair[0], 1, pair[0].beat.size() - 1);
        queue_beats(pair[1], 1, pair[1].beat.size() - 1);
        start = cycle;
        while (!pair[0].complete || !pair[1].complete) begin
          @(posedge bus.clk);
          if (cycle - start > 3000) begin
            fail("the two chunks in the open lane did not complete in 3000 cycles");
            break;
          end
        end
        foreach (pair[i]) begin
          check_reload_side(pair[i], written, cleared);
        end
        if (pair[0].version == 1 && pair[1].version == 0) begin
          fail($sformatf("%s used the old table 14 after %s used the new one", pair[1].name(), pair[0].name()));
        end
        if (pair[0].version != pair[1].version) begin
          mixed++;
        end
        note($sformatf("tables: headers %0d and %0d cycles from the TABLE_LOAD write: %s, then %s", pair[0].header_cycle - written,
                       pair[1].header_cycle - written, pair[0].version == 1 ? "new" : "old", pair[1].version == 1 ? "new" : "old"));
      end
      if (mixed == 0) begin
        fail("no reload of table 14 landed between the two headers in one lane");
      end
      foreach (opened[i]) begin
        tid_paused[opened[i].tid] = 1'b0;
      end
      wait_drained(8000, "held chunks behind the open one");
      expect_error_register(32'h1 << ERR_EARLY_TLAST, "chunks dropped to open one lane");
      clear_errors(32'h1 << ERR_EARLY_TLAST, "chunks dropped to open one lane");

      // Load table 13, never loaded before, with one chunk on it sent five cycles before the TABLE_LOAD write
      // and one sent after LOAD_BUSY reads 0. The first must be dropped with BAD_TABLE, the second delivered.
      note("tables: chunks on table 13 sent just before its first load and after it");
      stage_changes(table_loaded[14].image, table_image[2].image);
      reg_write(REG_TABLE_INDEX, 13);
      early = make_chunk(mix[2], 2, 16'h7600);
      early.beat[0][TABLE_LSB +: 4] = 13;
      early.table_index = 13;
      early.predict(table_valid_model);
      early.label = "on table 13 before its load";
      early.tid = 4;
      if (early.error_bit != ERR_BAD_TABLE) begin
        $fatal(1, "bench: %s not predicted as BAD_TABLE", early.name());
      end
      @(posedge bus.pclk);
      fork
        begin
          reg_write(REG_TABLE_LOAD, 32'h1);
          load_written = cycle - 2;
          wait_status_clear(STATUS_LOAD_BUSY, "first load of table 13");
        end
        begin
          clk_cycles(27);
          queue_beats(early, 0, early.beat.size() - 1);
        end
      join
      if (early.header_cycle >= load_written) begin
        fail($sformatf("%s reached the port %0d cycles after TABLE_LOAD was written; it must come before",
                       early.name(), early.header_cycle - load_written));
      end
      table_loaded[13] = table_image[2];
      table_valid_model[13] = 1'b1;
      late = make_chunk(mix[2], 13, 16'h7700);
      late.label = "on table 13 after its load";
      send(5, late);
      wait_drained(4000, "chunks on table 13 around its first load");
      expect_error_register(32'h1 << ERR_BAD_TABLE, "chunk on table 13 before its load");
      clear_errors(32'h1 << ERR_BAD_TABLE, "chunk on table 13 before its load");
      check_snapshot("first load of table 13");

      // reset clk while a load waits to cross
      note("tables: clk reset asserted while TABLE_LOAD of table 5 is written");
      table_image[0] = new();
      table_image[0].from_mix(mix[3], 31, 1'b1);
      stage_table(table_image[0].image);
      reg_write(REG_TABLE_INDEX, 5);
      fork
        reg_write(REG_TABLE_LOAD, 32'h1);
        begin
          wait (bus.apb_psel === 1'b1 && bus.apb_penable === 1'b1 && bus.apb_paddr == REG_TABLE_LOAD);
          clk_reset_assert();
        end
      join
      for (int polls = 0; polls < 20; polls++) begin
        reg_read(REG_STATUS, data);
        if (data[STATUS_CLK_RESET]) begin
          break;
        end
      end
      if (data[STATUS_CLK_RESET] !== 1'b1 || data[STATUS_LOAD_BUSY] !== 1'b1) begin
        fail($sformatf("in clk reset with a load pending: STATUS %h, expected CLK_RESET and LOAD_BUSY", data));
      end
      reg_write_refused(REG_STAGE + 12'h008, 32'hDEAD_BEEF, "STAGE write while LOAD_BUSY");
      reg_expect(REG_STAGE + 12'h008, table_image[0].image[64 +: 32], '1, "STAGE[2] after a refused write");
      reg_write_refused(REG_TABLE_INDEX, 32'h3, "TABLE_INDEX write while LOAD_BUSY");
      reg_expect(REG_TABLE_INDEX, 32'h5, 32'hF, "TABLE_INDEX after a refused write");
      reg_write_refused(REG_TABLE_LOAD, 32'h1, "TABLE_LOAD while LOAD_BUSY");
      reg_write_refused(REG_SNAPSHOT, 32'h1, "SNAPSHOT while CLK_RESET");
      reg_write_refused(REG_ERROR_CLEAR, 32'h1, "ERROR_CLEAR while CLK_RESET");
      clk_cycles(20);
      clk_reset_release();
      wait_status_clear(STATUS_LOAD_BUSY, "load carried out after the clk reset");
      table_loaded[5] = table_image[0];
      table_valid_model = 16'h0020;
      check_snapshot("load carried out after the clk reset");
      c = make_chunk(mix[3], 5, 16'h6000);
      c.label = "on table 5";
      send(0, c);
      c = make_chunk(mix[3], 5, 16'h6100);
      c.beat[0][TABLE_LSB +: 4] = 0;
      c.table_index = 0;
      c.predict(table_valid_model);
      c.label = "on table 0 after reset";
      if (c.error_bit != ERR_BAD_TABLE) begin
        $fatal(1, "bench: table 0 chunk not predicted as BAD_TABLE");
      end
      send(1, c);
      wait_drained(4000, "after the clk reset");
      expect_error_register(32'h1 << ERR_BAD_TABLE, "table 0 invalid after the clk reset");
      clear_errors(32'h1 << ERR_BAD_TABLE, "table 0 invalid after the clk reset");

      // Reset clk at a few delays after the load is written. Either outcome is allowed, and the chunk on table 6 must match it.
      for (int delay = 2; delay <= 80; delay += 39) begin
        bit valid;
        table_image[1] = new();
        table_image[1].from_mix(mix[delay % 4], 31, 1'b1);
        stage_table(table_image[1].image);
        reg_write(REG_TABLE_INDEX, 6);
        note($sformatf("tables: clk reset %0d cycles after TABLE_LOAD of table 6", delay));
        reg_write(REG_TABLE_LOAD, 32'h1);
        clk_cycles(delay);
        clk_reset_assert();
        clk_cycles(12);
        clk_reset_release();
        wait_status_clear(STATUS_LOAD_BUSY, "load around a clk reset");
        reg_write(REG_SNAPSHOT, 32'h1);
        wait_status_clear(STATUS_SNAPSHOT_BUSY, "snapshot after a load around a clk reset");
        reg_read(REG_TABLE_VALID, data);
        if ((data & 32'hFFBF) != 0) begin
          fail($sformatf("TABLE_VALID %h after a clk reset; only table 6 may be valid", data));
        end
        valid = data[6];
        table_loaded[6] = table_image[1];
        table_valid_model = valid ? 16'h0040 : 16'h0000;
        c = make_as_sent(mix[delay % 4], 6, 16'h7000 + 16'h100 * delay);
        send(0, c);
        wait_drained(4000, "chunk on table 6");
        expect_error_register(valid ? 32'h0 : 32'h1 << ERR_BAD_TABLE, "chunk on table 6");
        if (!valid) begin
          clear_errors(32'h1 << ERR_BAD_TABLE, "chunk on table 6");
        end
        if (valid) begin
          note("tables: table 6 was loaded again after the reset");
        end else begin
          note("tables: table 6 was loaded before the reset and cleared by it");
        end
      end
      check_snapshot("tables");
    endtask

    // Build one packet that breaks a rule, and check the verdict the bench expects
    function automatic chunk malformed(exponent_mix mix, int kind, int base, output int bits);
      chunk c;
      bits = 0;
      c = make_chunk(mix, 0, base);
      case (kind)
        0: begin
          c.label = "bad tag";
          c.beat[0][TAG_LSB +: 8] = 8'hC4;
          bits = 1 << ERR_BAD_TAG;
        end
        1: begin
          c.label = "mode 2";
          c.beat[0][MODE_LSB +: 2] = 2;
          bits = 1 << ERR_BAD_MODE;
        end
        2: begin
          c.label = "mode 3";
          c.beat[0][MODE_LSB +: 2] = 3;
          bits = 1 << ERR_BAD_MODE;
        end
        3: begin
          c.label = "table not loaded";
          c.beat[0][TABLE_LSB +: 4] = 9;
          bits = 1 << ERR_BAD_TABLE;
        end
        4: begin
          c.label = "length 1023";
          c.beat[0][LENGTH_LSB +: LENGTH_BITS] = 1023;
          bits = 1 << ERR_BAD_LENGTH;
        end
        5: begin
          c.label = "length 8200";
          c.beat[0][LENGTH_LSB +: LENGTH_BITS] = 8200;
          bits = 1 << ERR_BAD_LENGTH;
        end
        6: begin
          c = make_raw(mix, 0, base);
          c.label = "raw length 8191";
          c.beat[0][LENGTH_LSB +: LENGTH_BITS] = 8191;
          bits = 1 << ERR_BAD_LENGTH;
        end
        7: begin
          c.label = "TLAST on the header";
          c.beat = c.beat[0:0];
          c.last = c.last[0:0];
          c.last[0] = 1'b1;
          bits = 1 << ERR_EARLY_TLAST;
        end
        8: begin
          c.label = "TLAST on beat 10";
          c.beat = c.beat[0:10];
          c.last = c.last[0:10];
          c.last[10] = 1'b1;
          bits = 1 << ERR_EARLY_TLAST;
        end
        9: begin
          c.label = "TLAST two beats late";
          c.last[c.last.size() - 1] = 1'b0;
          c.beat.push_back(random_beat());
          c.last.push_back(1'b0);
          c.beat.push_back(random_beat());
          c.last.push_back(1'b1);
          bits = 1 << ERR_LATE_TLAST;
        end
        10: begin
          c.label = "bad tag and mode 3";
          c.beat[0][TAG_LSB +: 8] = 8'h00;
          c.beat[0][MODE_LSB +: 2] = 3;
          bits = 1 << ERR_BAD_TAG;
        end
        11: begin
          c.label = "mode 2 and table not loaded";
          c.beat[0][MODE_LSB +: 2] = 2;
          c.beat[0][TABLE_LSB +: 4] = 12;
          bits = 1 << ERR_BAD_MODE;
        end
        12: begin
          c.label = "table not loaded and length 9000";
          c.beat[0][TABLE_LSB +: 4] = 13;
          c.beat[0][LENGTH_LSB +: LENGTH_BITS] = 9000;
          bits = 1 << ERR_BAD_TABLE;
        end
        13: begin
          c.label = "length 9000 and TLAST on the header";
          c.beat[0][LENGTH_LSB +: LENGTH_BITS] = 9000;
          c.beat = c.beat[0:0];
          c.last = c.last[0:0];
          c.last[0] = 1'b1;
          bits = 1 << ERR_BAD_LENGTH;
        end
        default: begin
          $fatal(1, "bench: no malformed packet of kind %0d", kind);
        end
      endcase
      c.predict(table_valid_model);
      if (c.error_bit < 0 || (1 << c.error_bit) != bits) begin
        $fatal(1, "bench: %s reads as error bit %0d", c.name(), c.error_bit);
      end
      return c;
    endfunction

    // Give a Huffman chunk a LENGTH off its stream end, within the same beat count
    function automatic chunk mismatched(exponent_mix mix, int shift, int base);
      chunk c;
      do begin
        c = make_chunk(mix, 0, base);
      end while (c.mode != MODE_HUFFMAN || (c.length - 1) / BEAT_BITS != (c.length + shift - 1) / BEAT_BITS ||
                 c.length + shift < MIN_HUFFMAN_LENGTH);
      c.label = shift > 0 ? "LENGTH past the stream end" : "LENGTH short of the stream end";
      c.beat[0][LENGTH_LSB +: LENGTH_BITS] = c.length + shift;
      if (!c.decode(table_from_image(0))) begin
        $fatal(1, "bench: %s decodes without a mismatch", c.name());
      end
      c.error_bit = ERR_LENGTH_MISMATCH;
      return c;
    endfunction

    // Drop a chunk on the raw beats at its end, which reach the lane back to back and fill its beat buffers
    function automatic chunk tail_dropped(exponent_mix mix, bit late, int back, int base);
      chunk c;
      int final_beat;
      c = make_chunk(mix, 0, base);
      final_beat = c.beat.size() - 1;
      if (late) begin
        c.label = "TLAST one beat late";
        c.last[final_beat] = 1'b0;
        c.beat.push_back(random_beat());
        c.last.push_back(1'b1);
      end else begin
        c.label = $sformatf("TLAST %0d beats early", back);
        c.beat = c.beat[0:final_beat - back];
        c.last = c.last[0:final_beat - back];
        c.last[final_beat - back] = 1'b1;
      end
      c.predict(table_valid_model);
      if (c.error_bit != (late ? ERR_LATE_TLAST : ERR_EARLY_TLAST)) begin
        $fatal(1, "bench: %s reads as error bit %0d", c.name(), c.error_bit);
      end
      return c;
    endfunction

    // Hold chunks in every slot but the two of one lane, with the output stopped. The first chunk of each
    // round ends with TLAST on beat 1 and frees its slot again, so the open lane is the one after the lane
    // of the last call.
    task automatic hold_other_lanes(exponent_mix mix, inout int row);
      chunk c;
      chunk dropped [$];
      sink_stop = 1'b1;
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < LANES; i++) begin
          c = make_chunk(mix, 0, row);
          row += WORDS;
          if (i == 0) begin
            c.label = "dropped on beat 1";
            c.beat = c.beat[0:1];
            c.last = c.last[0:1];
            c.last[1] = 1'b1;
            c.predict(table_valid_model);
            dropped.push_back(c);
          end
          send((LANES * round + i) % TIDS, c);
          wait_header(c);
        end
      end
      foreach (dropped[i]) begin
        while (!dropped[i].complete) begin
          @(posedge bus.clk);
        end
      end
      while (!source_idle()) begin
        @(posedge bus.clk);
      end
    endtask

    // Send the open lane two headers back to back while every other slot is held.
    task automatic one_lane_open(exponent_mix mix, bit drop_second, inout int row);
      chunk pair [$];
      int next [2];
      hold_other_lanes(mix, row);

      // Send the second header three cycles after the first, and two of its beats at once. It then
      // waits in the lane's first beat buffer for the first header's table copy, with its beats behind it.
      // A second chunk with TLAST on beat 3 puts its ABORT in the last free beat buffer.
      for (int i = 0; i < 2; i++) begin
        pair.push_back(make_chunk(mix, 0, row));
        row += WORDS;
        pair[i].label = "back to back";
        pair[i].tid = i;
      end
      if (drop_second) begin
        pair[1].label = "dropped on beat 3 behind a header";
        pair[1].beat = pair[1].beat[0:3];
        pair[1].last = pair[1].last[0:3];
        pair[1].last[3] = 1'b1;
        pair[1].predict(table_valid_model);
      end
      ordered_chunk.push_back(pair[0]);
      ordered_position.push_back(0);
      wait_header(pair[0]);
      clk_cycles(3);
      for (int i = 0; i < (drop_second ? 4 : 3); i++) begin
        ordered_chunk.push_back(pair[1]);
        ordered_position.push_back(i);
      end
      next[0] = 1;
      next[1] = drop_second ? 4 : 3;
      for (int turn = 0; next[0] < pair[0].beat.size() || next[1] < pair[1].beat.size(); turn = 1 - turn) begin
        int which;
        which = next[turn] < pair[turn].beat.size() ? turn : 1 - turn;
        ordered_chunk.push_back(pair[which]);
        ordered_position.push_back(next[which]);
        next[which]++;
      end
      while (!source_idle()) begin
        @(posedge bus.clk);
      end
      clk_cycles(100);
      sink_stop = 1'b0;
      wait_drained(8000, "two headers back to back in one lane");
    endtask

    // queue beats of one chunk for the source in this order
    function automatic void queue_beats(chunk c, int first, int final_beat);
      for (int position = first; position <= final_beat; position++) begin
        ordered_chunk.push_back(c);
        ordered_position.push_back(position);
      end
    endfunction

    // Drop the open lane's first chunk on its fourth raw beat after the exponent stream, with a whole second
    // packet sent between its header and its other beats. Its slot is then the only free one in the block,
    // so a third chunk sent at once reopens it while the lane may still be writing the raw beat ahead of
    // the ABORT. The third chunk must deliver all its words.
    task automatic reopen_after_drop(exponent_mix mix, inout int row);
      chunk dropped;
      chunk beside;
      chunk reopened;
      int final_beat;
      hold_other_lanes(mix, row);

      // cut the first chunk after its fourth raw beat past the exponent stream
      dropped = make_chunk(mix, 0, 16'hE000);
      final_beat = 2 * dropped.exponent_beats + 4;
      if (final_beat >= dropped.beat.size() - 1) begin
        $fatal(1, "bench: %s has no fourth raw beat after its exponent stream", dropped.name());
      end
      dropped.label = $sformatf("TLAST on beat %0d", final_beat);
      dropped.beat = dropped.beat[0:final_beat];
      dropped.last = dropped.last[0:final_beat];
      dropped.last[final_beat] = 1'b1;
      dropped.predict(table_valid_model);
      if (dropped.error_bit != ERR_EARLY_TLAST) begin
        $fatal(1, "bench: %s reads as error bit %0d", dropped.name(), dropped.error_bit);
      end
      beside = make_chunk(mix, 0, row);
      beside.label = "beside a drop";
      reopened = make_chunk(mix, 0, row + WORDS);
      reopened.label = "in the slot of a drop";
      row += 2 * WORDS;
      dropped.tid = 0;
      beside.tid = 1;
      reopened.tid = 2;

      // send the beats in this order, the third header as soon as the drop returns its credit
      queue_beats(dropped, 0, 0);
      queue_beats(beside, 0, beside.beat.size() - 1);
      queue_beats(dropped, 1, final_beat);
      queue_beats(reopened, 0, reopened.beat.size() - 1);
      while (!source_idle()) begin
        @(posedge bus.clk);
      end
      clk_cycles(100);
      sink_stop = 1'b0;
      wait_drained(8000, "a chunk in the slot of a drop");
    endtask

    task automatic error_case(chunk bad, logic [31:0] bits, exponent_mix mix, int row);
      chunk after;
      chunk beside;
      note($sformatf("errors: %s", bad.label));
      after = make_chunk(mix, 0, row);
      beside = make_chunk(mix, 0, row + WORDS);
      send(0, bad);
      send(0, after);
      send(1, beside);
      wait_drained(4000, bad.label);
      expect_error_register(bits, bad.label);
      expect_irq(bits != 0, bad.label);
      if (bits != 0) begin
        clear_errors(bits, bad.label);
        expect_error_register(32'h0, {bad.label, " cleared"});
        expect_irq(1'b0, {bad.label, " cleared"});
      end
    endtask

    task automatic run_errors();
      exponent_mix mix;
      code_table table_image;
      logic [31:0] data;
      logic [11:0] unmapped [$] = '{12'h030, 12'h034, 12'h0FC, 12'h140, 12'h2A0, 12'hFFC};
      chunk c;
      chunk d;
      chunk holders [$];
      longint done_before;
      longint access_cycle;
      longint clear_done_cycle;
      int offsets [$];
      int changes;
      bit kept;
      bit previous;
      string outcomes;
      int bits;
      int row;

      // check the register map
      note("errors: register map, strobes and PSLVERR");
      reg_expect(REG_ID, ID_VALUE, '1, "ID");
      reg_expect(REG_ID + 12'h3, ID_VALUE, '1, "ID with paddr[1:0] set");
      reg_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after reset");
      reg_expect(REG_STATUS, 32'h0, 32'hF, "STATUS after reset");
      reg_expect(REG_TABLE_INDEX, 32'h0, 32'hF, "TABLE_INDEX after reset");
      reg_expect(REG_TABLE_VALID, 32'h0, 32'hFFFF, "TABLE_VALID after reset");
      reg_expect(REG_CHUNKS_DONE, 32'h0, '1, "CHUNKS_DONE after reset");
      reg_expect(REG_CHUNKS_DROPPED, 32'h0, '1, "CHUNKS_DROPPED after reset");
      reg_expect(REG_WORDS_OUT, 32'h0, '1, "WORDS_OUT after reset");
      for (int n = 0; n < 16; n++) begin
        reg_expect(REG_STAGE + 12'(4 * n), 32'h0, '1, "STAGE after reset");
      end
      reg_write(REG_CTRL, 32'h1, 4'b0000);
      reg_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after a write with no strobe");
      reg_write(REG_CTRL, 32'h1, 4'b0001);
      reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after a write with strobe 0001");
      reg_write(REG_CTRL, 32'h0, 4'b1110);
      reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after a write with strobe 1110");
      foreach (unmapped[i]) begin
        reg_read_refused(unmapped[i], "unmapped address");
        reg_write_refused(unmapped[i], 32'hFFFF_FFFF, "unmapped address");
      end
      reg_write_refused(REG_ID, 32'h0, "ID is read-only");
      reg_write_refused(REG_STATUS, 32'hF, "STATUS is read-only");
      reg_write_refused(REG_ERROR, 32'h7F, "ERROR is read-only");
      reg_write_refused(REG_TABLE_VALID, 32'hFFFF, "TABLE_VALID is read-only");
      reg_write_refused(REG_CHUNKS_DONE, 32'h5, "CHUNKS_DONE is read-only");
      reg_write_refused(REG_CHUNKS_DROPPED, 32'h5, "CHUNKS_DROPPED is read-only");
      reg_write_refused(REG_WORDS_OUT, 32'h5, "WORDS_OUT is read-only");
      reg_expect(REG_ID, ID_VALUE, '1, "ID after a refused write");
      reg_expect(REG_TABLE_VALID, 32'h0, 32'hFFFF, "TABLE_VALID after a refused write");
      reg_write(REG_TABLE_LOAD, 32'h0);
      reg_write(REG_SNAPSHOT, 32'h0);
      reg_write(REG_ERROR_CLEAR, 32'h0);
      reg_expect(REG_STATUS, 32'h0, 32'hF, "STATUS after writing 0 to every command");

      // repeat each command at once, so that the second meets its own busy bit
      reg_write(REG_SNAPSHOT, 32'h1);
      reg_write_refused(REG_SNAPSHOT, 32'h1, "SNAPSHOT while SNAPSHOT_BUSY");
      wait_status_clear(STATUS_SNAPSHOT_BUSY, "snapshot");
      reg_write(REG_ERROR_CLEAR, 32'h7F);
      reg_write_refused(REG_ERROR_CLEAR, 32'h7F, "ERROR_CLEAR while CLEAR_BUSY");
      wait_status_clear(STATUS_CLEAR_BUSY, "clear");

      mix = normal_mix(121, 16);
      table_image = new();
      table_image.from_mix(mix, 31, 1'b1);
      stage_table(table_image.image);
      reg_write(REG_TABLE_INDEX, 0);
      reg_write(REG_TABLE_LOAD, 32'h1);
      reg_write_refused(REG_TABLE_LOAD, 32'h1, "TABLE_LOAD while LOAD_BUSY");
      wait_status_clear(STATUS_LOAD_BUSY, "load of table 0");
      table_loaded[0] = table_image;
      table_valid_model[0] = 1'b1;
      check_snapshot("table 0 loaded");

      // send every malformed packet, each followed by good traffic
      row = 16'h0000;
      for (int kind = 0; kind <= 13; kind++) begin
        c = malformed(mix, kind, 16'hE000, bits);
        error_case(c, bits, mix, row);
        row += 4 * WORDS;
      end
      c = mismatched(mix, 9, 16'hE000);
      error_case(c, 32'h1 << ERR_LENGTH_MISMATCH, mix, row);
      row += 4 * WORDS;
      c = mismatched(mix, -11, 16'hE000);
      error_case(c, 32'h1 << ERR_LENGTH_MISMATCH, mix, row);
      row += 4 * WORDS;
      c = make_raw(mix, 11, 16'hE000);
      c.label = "raw chunk naming an unloaded table";
      error_case(c, 32'h0, mix, row);
      row += 4 * WORDS;

      // send the shortest and longest valid Huffman streams
      for (int bits_each = 1; bits_each <= 8; bits_each += 7) begin
        code_table edge_table;
        int exponents [$];
        int lengths [$];
        for (int s = 0; s < (bits_each == 1 ? 2 : 32); s++) begin
          exponents.push_back(100 + s);
          lengths.push_back(bits_each);
        end
        edge_table = new();
        edge_table.build(exponents, lengths, 0);
        load_table(bits_each, edge_table);
        c = make_chunk(geometric_mix(100, 1, exponents.size(), 100), bits_each, 16'hE000);
        c.label = $sformatf("LENGTH %0d", c.length);
        if (c.mode != MODE_HUFFMAN || c.length != WEIGHTS * bits_each) begin
          $fatal(1, "bench: %s is not a Huffman chunk of %0d bits", c.name(), WEIGHTS * bits_each);
        end
        error_case(c, 32'h0, mix, row);
        row += 4 * WORDS;
      end

      // give every lane a length mismatch of its own
      note($sformatf("errors: a LENGTH_MISMATCH chunk in each of the %0d lanes", LANES));
      for (int lane = 0; lane < LANES; lane++) begin
        c = mismatched(mix, lane % 2 == 0 ? 7 : -5, 16'hE000);
        send(lane % TIDS, c);
        wait_drained(4000, c.label);
        expect_error_register(32'h1 << ERR_LENGTH_MISMATCH, c.label);
        clear_errors(32'h1 << ERR_LENGTH_MISMATCH, c.label);
      end

      // Drop chunks in slot 1 of every lane while the held output keeps a chunk in each slot 0. The drop
      // point moves along the raw beats at the end, so the ABORT lands in each of the lane's beat buffers.
      note($sformatf("errors: TLAST drops in slot 1 of each lane behind %0d held chunks", LANES));
      sink_stop = 1'b1;
      holders.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        holders.push_back(make_chunk(mix, 0, row));
        row += WORDS;
        feed.push_back(holders[lane]);
      end
      foreach (holders[i]) begin
        wait_header(holders[i]);
      end
      for (int round = 0; round < 6; round++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          c = tail_dropped(mix, round == 0, round, 16'hE000);
          send(TIDS - 1, c);
          wait_sent(c);
        end
      end
      sink_stop = 1'b0;
      wait_drained(6000, "drops behind held chunks");

      // two headers back to back in each lane
      for (int i = 0; i < LANES; i++) begin
        note(i % 2 == 1 ? "errors: a header and a chunk dropped on beat 3 back to back into one lane, every other slot held"
                        : "errors: two headers back to back into one lane, every other slot held");
        one_lane_open(mix, i % 2 == 1, row);
      end

      // reopen the slot of a drop at once in each lane
      for (int i = 0; i < LANES; i++) begin
        note("errors: a chunk dropped among its raw beats, and its slot reopened at once, every other slot held");
        reopen_after_drop(mix, row);
      end

      // drop a chunk in slot 0 of every lane
      note("errors: TLAST drops in slot 0 of each lane");
      for (int lane = 0; lane < LANES; lane++) begin
        c = tail_dropped(mix, lane % 4 == 0, lane % 4, 16'hE000);
        send(TIDS - 1, c);
        wait_sent(c);
      end
      wait_drained(4000, "drops in idle lanes");

      // Fill both slots of every lane with the output held. Each lane then idles after a slot 1 chunk
      // before it takes another.
      note("errors: good chunks in both slots of every lane after the drops");
      sink_stop = 1'b1;
      for (int i = 0; i < 2 * LANES; i++) begin
        feed.push_back(make_chunk(mix, 0, row));
        row += WORDS;
      end
      while (!source_idle()) begin
        @(posedge bus.clk);
      end
      clk_cycles(100);
      sink_stop = 1'b0;
      wait_drained(8000, "both slots of every lane");
      for (int i = 0; i < LANES; i++) begin
        feed.push_back(make_chunk(mix, 0, row));
        row += WORDS;
      end
      wait_drained(4000, "one chunk in each idle lane");
      expect_error_register((32'h1 << ERR_EARLY_TLAST) | (32'h1 << ERR_LATE_TLAST), "drops in every lane");
      clear_errors((32'h1 << ERR_EARLY_TLAST) | (32'h1 << ERR_LATE_TLAST), "drops in every lane");

      // raise errors on two TIDs back to back and clear them one at a time
      note("errors: bad tag and early TLAST in consecutive headers");
      c = malformed(mix, 0, 16'hE000, bits);
      d = malformed(mix, 8, 16'hE100, bits);
      send(2, c);
      send(3, d);
      send(4, make_chunk(mix, 0, row));
      wait_drained(4000, "back-to-back errors");
      expect_error_register((32'h1 << ERR_BAD_TAG) | (32'h1 << ERR_EARLY_TLAST), "back-to-back errors");
      clear_errors(32'h1 << ERR_BAD_TAG, "clear of BAD_TAG alone");
      expect_error_register(32'h1 << ERR_EARLY_TLAST, "EARLY_TLAST left after clearing BAD_TAG");
      expect_irq(1'b1, "EARLY_TLAST left");

      // Read the command registers with every write data bit set. A read must start no command.
      note("errors: reads of ERROR_CLEAR, TABLE_LOAD and SNAPSHOT");
      check_snapshot("before the reads of the command registers");
      done_before = chunks_done;
      send(5, make_chunk(mix, 0, row));
      row += WORDS;
      wait_drained(4000, "chunk after the snapshot");
      reg_write(REG_TABLE_INDEX, 32'hE);
      reg_read_write_only(REG_ERROR_CLEAR, "ERROR_CLEAR");
      reg_read_write_only(REG_TABLE_LOAD, "TABLE_LOAD");
      reg_read_write_only(REG_SNAPSHOT, "SNAPSHOT");
      reg_expect(REG_STATUS, 32'h0, 32'hF, "STATUS after reads of the command registers");
      pclk_cycles(30);
      reg_expect(REG_STATUS, 32'h0, 32'hF, "STATUS after reads of the command registers");
      reg_expect(REG_CHUNKS_DONE, 32'(done_before), '1, "CHUNKS_DONE after a read of SNAPSHOT");
      expect_error_register(32'h1 << ERR_EARLY_TLAST, "ERROR after a read of ERROR_CLEAR");
      check_snapshot("after the reads of the command registers");

      // gate irq with IRQ_ENABLE
      reg_write(REG_CTRL, 32'h0);
      expect_irq(1'b0, "IRQ_ENABLE cleared with an error set");
      reg_write(REG_CTRL, 32'h1);
      expect_irq(1'b1, "IRQ_ENABLE set again");

      // irq must follow a write of IRQ_ENABLE at the pclk edge after the write edge
      for (int level = 0; level < 2; level++) begin
        reg_write(REG_CTRL, 32'(level));
        if (bus.irq !== !level[0]) begin
          fail($sformatf("irq is %b right after IRQ_ENABLE was written %0d, it must change one cycle later", bus.irq, level));
        end
        @(posedge bus.pclk);
        #1.0;
        if (bus.irq !== level[0]) begin
          fail($sformatf("irq is %b one pclk cycle after IRQ_ENABLE was written %0d with ERROR set", bus.irq, level));
        end
      end
      clear_errors(32'h1 << ERR_EARLY_TLAST, "clear of EARLY_TLAST");
      expect_irq(1'b0, "all errors cleared");

      // A second ERROR_CLEAR in the access after the first meets CLEAR_BUSY, so its bit must stay set.
      note("errors: ERROR_CLEAR of BAD_MODE in the access after ERROR_CLEAR of BAD_TAG");
      send(2, malformed(mix, 0, 16'hE000, bits));
      send(3, malformed(mix, 1, 16'hE100, bits));
      wait_drained(4000, "bad tag and mode 2");
      expect_error_register((32'h1 << ERR_BAD_TAG) | (32'h1 << ERR_BAD_MODE), "bad tag and mode 2");
      reg_write(REG_ERROR_CLEAR, 32'h1 << ERR_BAD_TAG);
      reg_write_refused(REG_ERROR_CLEAR, 32'h1 << ERR_BAD_MODE, "ERROR_CLEAR in the access after ERROR_CLEAR");
      wait_status_clear(STATUS_CLEAR_BUSY, "clear of BAD_TAG");
      expected_errors[ERR_BAD_TAG] = 1'b0;
      expect_error_register(32'h1 << ERR_BAD_MODE, "BAD_MODE after its clear was refused");
      expect_irq(1'b1, "BAD_MODE after its clear was refused");
      clear_errors(32'h1 << ERR_BAD_MODE, "clear of BAD_MODE");

      // Sweep a single-beat bad-tag packet across an ERROR_CLEAR of BAD_TAG. The clear is written four pclk
      // edges after the reference edge, about 44 clk cycles. An event before the access began must be cleared,
      // one after CLEAR_BUSY read 0 must be kept, and along the sweep the outcome may change only once. A
      // mode-3 header a cycle behind raises BAD_MODE, which the clear must never take.
      note("errors: a bad tag swept across an ERROR_CLEAR of BAD_TAG, 0 to 220 clk cycles after a pclk edge");
      for (int offset = 0; offset < 36; offset += 6) begin
        offsets.push_back(offset);
      end
      for (int offset = 36; offset <= 54; offset++) begin
        offsets.push_back(offset);
      end
      for (int offset = 64; offset <= 96; offset += 8) begin
        offsets.push_back(offset);
      end
      offsets.push_back(220);
      changes = 0;
      previous = 1'b0;
      outcomes = "";
      foreach (offsets[i]) begin
        d = bad_header(1);
        d.tid = 5;
        c = malformed(mix, 0, 16'hE000, bits);
        c.beat = c.beat[0:0];
        c.last = c.last[0:0];
        c.last[0] = 1'b1;
        c.predict(table_valid_model);
        c.label = $sformatf("bad tag %0d cycles after the reference edge", offsets[i]);
        c.tid = 6;
        @(posedge bus.pclk);
        fork
          begin
            pclk_cycles(1);
            access_cycle = cycle;
            reg_write(REG_ERROR_CLEAR, 32'h1 << ERR_BAD_TAG);
            wait_status_clear(STATUS_CLEAR_BUSY, "clear swept against a bad tag");
            clear_done_cycle = cycle;
          end
          begin
            clk_cycles(offsets[i]);
            queue_beats(c, 0, 0);
            queue_beats(d, 0, 0);
          end
        join
        while (!c.complete || !d.complete) begin
          @(posedge bus.clk);
        end
        clk_cycles(10);
        pclk_cycles(3);
        reg_read(REG_ERROR, data);
        kept = data[ERR_BAD_TAG];
        outcomes = {outcomes, kept ? "K" : "c"};
        if ((data & ERROR_MASK) & ~((32'h1 << ERR_BAD_TAG) | (32'h1 << ERR_BAD_MODE))) begin
          fail($sformatf("%s: ERROR reads %h, only BAD_TAG and BAD_MODE may be set", c.label, data & ERROR_MASK));
        end
        if (!data[ERR_BAD_MODE]) begin
          fail($sformatf("%s: BAD_MODE raised a cycle later was lost to the clear of BAD_TAG", c.label));
        end
        if (c.header_cycle < access_cycle && kept) begin
          fail($sformatf("%s: BAD_TAG survived a clear whose access began %0d cycles after the header",
                         c.label, access_cycle - c.header_cycle));
        end
        if (c.header_cycle > clear_done_cycle && !kept) begin
          fail($sformatf("%s: BAD_TAG was cleared by a clear that had finished %0d cycles before the header",
                         c.label, c.header_cycle - clear_done_cycle));
        end
        if (i > 0 && kept != previous) begin
          changes++;
          note($sformatf("errors: first kept at %0d cycles, the header %0d cycles after the ERROR_CLEAR access began",
                         offsets[i], c.header_cycle - access_cycle));
          if (changes > 1 || !kept) begin
            fail($sformatf("%s: the outcome changed a second time along the sweep (%s)", c.label, outcomes));
          end
        end
        previous = kept;
        if (i == offsets.size() - 1 && c.header_cycle <= clear_done_cycle) begin
          fail($sformatf("%s: the last header of the sweep came before CLEAR_BUSY read 0", c.label));
        end
        if (!kept) begin
          expected_errors[ERR_BAD_TAG] = 1'b0;
        end
        clear_errors(32'h1 << ERR_BAD_MODE, c.label);
        expect_irq(kept, c.label);
        if (kept) begin
          clear_errors(32'h1 << ERR_BAD_TAG, c.label);
        end
      end
      note($sformatf("errors: outcomes along the sweep, c cleared and K kept: %s", outcomes));
      if (outcomes[0] != "c" || outcomes[outcomes.len() - 1] != "K") begin
        fail($sformatf("the sweep did not reach from cleared to kept (%s)", outcomes));
      end
      check_snapshot("errors");
    endtask

    task automatic run_resets();
      exponent_mix mix;
      code_table table_image;
      exponent_mix other_mix;
      exponent_mix spoiled_mix;
      code_table other_image;
      code_table spoiled_image;
      logic [31:0] data;
      logic [31:0] done_copy;
      logic error;
      chunk c;
      int base;
      int bits;
      longint words_before;
      mix = normal_mix(121, 16);
      table_image = new();
      table_image.from_mix(mix, 31, 1'b1);
      load_table(0, table_image);
      reg_write(REG_CTRL, 32'h1);
      reg_write(REG_TABLE_INDEX, 32'h3);
      for (int n = 0; n < 16; n++) begin
        reg_write(REG_STAGE + 12'(4 * n), 32'h600D_0000 + n);
      end
      c = malformed(mix, 0, 16'hF000, bits);
      send(7, c);
      wait_drained(2000, "bad tag before the resets");
      expect_error_register(32'h1 << ERR_BAD_TAG, "bad tag before the resets");
      expect_irq(1'b1, "bad tag before the resets");

      // reset pclk alone in mid-traffic, with an access held through it
      note("resets: presetn alone in mid-traffic");
      base = 16'h1000;
      words_before = words_out;
      for (int i = 0; i < 3 * LANES; i++) begin
        feed.push_back(make_chunk(mix, 0, base));
        base += WORDS;
      end
      wait (words_out >= words_before + 2 * WORDS * LANES);
      @(posedge bus.pclk);
      #3.0;
      bus.presetn = 1'b0;
      pclk_cycles(2);
      if (bus.irq !== 1'b0) begin
        fail("irq is not low in pclk reset");
      end
      fork
        begin
          logic [31:0] held;
          apb_access(1'b0, REG_ERROR, '0, '0, held, error);
          if (bus.presetn !== 1'b1) begin
            fail("an APB access completed while presetn was low");
          end
          if (error !== 1'b0 || (held & ERROR_MASK) != (32'h1 << ERR_BAD_TAG)) begin
            fail($sformatf("read of ERROR held through presetn: %h, PSLVERR %b", held, error));
          end
        end
        begin
          pclk_cycles(6);
          #3.0;
          bus.presetn = 1'b1;
        end
      join
      reg_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after presetn");
      reg_expect(REG_TABLE_INDEX, 32'h0, 32'hF, "TABLE_INDEX after presetn");
      reg_expect(REG_STAGE + 12'h014, 32'h0, '1, "STAGE[5] after presetn");
      reg_expect(REG_TABLE_VALID, 32'h0, 32'hFFFF, "TABLE_VALID copy after presetn");
      reg_expect(REG_CHUNKS_DONE, 32'h0, '1, "CHUNKS_DONE copy after presetn");
      expect_irq(1'b0, "after presetn");
      wait_drained(6000, "traffic through presetn");

      // reset pclk again, then access both ports in the first cycle after it ends
      note("resets: presetn alone, then accesses in the first cycle after it");
      @(posedge bus.pclk);
      #3.0;
      bus.presetn = 1'b0;
      pclk_cycles(3);
      #3.0;
      fork
        begin
          bus.presetn = 1'b1;
          @(posedge bus.clk);
          send(2, make_chunk(mix, 0, 16'h2000));
        end
        begin
          #0.5;
          apb_free_at = -1.0;
          @(posedge bus.pclk);
          #1.0;
          apb_free_at = $realtime;
          apb_access(1'b0, REG_ERROR, '0, '0, data, error);
          if (error !== 1'b0 || (data & ERROR_MASK) != (32'h1 << ERR_BAD_TAG)) begin
            fail($sformatf("read of ERROR in the first cycle after presetn: %h, PSLVERR %b", data, error));
          end
        end
      join
      reg_expect(REG_STATUS, 32'h0, 32'hF, "STATUS after presetn");
      wait_drained(3000, "chunk in the first cycle after presetn");

      // Follow apb_pready edge by edge through presetn, with a read of STATUS begun in the first cycle after
      // presetn rises. It must be 0 from the first edge after presetn falls and rise at the fifth edge after it rises.
      note("resets: apb_pready edge by edge through presetn, and STATUS read in the first cycle after it");
      @(posedge bus.pclk);
      #3.0;
      bus.presetn = 1'b0;
      for (int edge_count = 1; edge_count <= 3; edge_count++) begin
        @(posedge bus.pclk);
        #8.0;
        if (bus.apb_pready !== 1'b0) begin
          fail($sformatf("apb_pready is %b after pclk edge %0d since presetn fell", bus.apb_pready, edge_count));
        end
      end
      @(posedge bus.pclk);
      #3.0;
      fork
        begin
          bus.presetn = 1'b1;
          for (int edge_count = 1; edge_count <= 5; edge_count++) begin
            @(posedge bus.pclk);
            #8.0;
            if (bus.apb_pready !== (edge_count == 5)) begin
              fail($sformatf("apb_pready is %b after pclk edge %0d since presetn rose, expected %b",
                             bus.apb_pready, edge_count, edge_count == 5));
            end
          end
        end
        begin
          #0.5;
          apb_free_at = -1.0;
          @(posedge bus.pclk);
          #1.0;
          apb_free_at = $realtime;
          apb_access(1'b0, REG_STATUS, '0, '0, data, error);
          if (error !== 1'b0 || data[3:0] !== 4'h0) begin
            fail($sformatf("read of STATUS in the first cycle after presetn: %h, PSLVERR %b", data, error));
          end
        end
      join
      wait_drained(1000, "second presetn");

      // Assert presetn in the access phase of a read of ERROR, then of an ERROR_CLEAR write. Each must complete
      // at the first pclk edge of the reset, the read with its data, and the write must start no clear.
      note("resets: presetn asserted in the access phase of a read of ERROR and of an ERROR_CLEAR write");
      for (int write = 0; write < 2; write++) begin
        fork
          begin
            if (write) begin
              apb_access(1'b1, REG_ERROR_CLEAR, 32'h1 << ERR_BAD_TAG, 4'hF, data, error);
            end else begin
              apb_access(1'b0, REG_ERROR, '0, '0, data, error);
            end
            if (bus.presetn !== 1'b0) begin
              fail("an access in whose access phase presetn fell did not complete at the first edge of the reset");
            end
            if (error !== 1'b0 || (!write && (data & ERROR_MASK) != (32'h1 << ERR_BAD_TAG))) begin
              fail($sformatf("access cut by presetn: read data %h, PSLVERR %b", data, error));
            end
          end
          begin
            wait (bus.apb_psel === 1'b1 && bus.apb_penable === 1'b1);
            #2.0;
            bus.presetn = 1'b0;
            pclk_cycles(3);
            #3.0;
            bus.presetn = 1'b1;
          end
        join
        reg_expect(REG_ID, ID_VALUE, '1, "ID after presetn in an access phase");
      end
      reg_expect(REG_STATUS, 32'h0, 32'hF, "STATUS after an ERROR_CLEAR cut by presetn");
      expect_error_register(32'h1 << ERR_BAD_TAG, "ERROR after an ERROR_CLEAR cut by presetn");
      check_snapshot("clk state kept through presetn");
      reg_write(REG_CTRL, 32'h1);
      expect_irq(1'b1, "error kept through presetn");
      for (int n = 0; n < 16; n++) begin
        reg_write(REG_STAGE + 12'(4 * n), 32'h600D_0000 + n);
      end
      reg_write(REG_TABLE_INDEX, 32'h3);

      // reset clk alone in mid-traffic
      note("resets: rst_n alone in mid-traffic");
      for (int i = 0; i < 3 * LANES; i++) begin
        feed.push_back(make_chunk(mix, 0, base));
        base += WORDS;
      end
      words_before = words_out;
      wait (words_out >= words_before + WORDS * LANES + 40);
      clk_reset_assert();
      clk_cycles(25);
      fork
        begin
          clk_reset_release();
          c = make_raw(mix, 0, 16'h3000);
          c.label = "raw chunk in the first cycle after rst_n";
          send(3, c);
        end
        begin
          @(posedge bus.rst_n);
          apb_free_at = -1.0;
          @(posedge bus.pclk);
          #1.0;
          apb_free_at = $realtime;
          apb_access(1'b0, REG_CTRL, '0, '0, data, error);
          if (error !== 1'b0 || data[0] !== 1'b1) begin
            fail($sformatf("read of CTRL in the first cycle after rst_n: %h, PSLVERR %b", data, error));
          end
        end
      join
      wait_status_clear(STATUS_CLK_RESET, "clk domain after rst_n");
      wait_drained(3000, "chunk in the first cycle after rst_n");
      expect_error_register(32'h0, "ERROR after rst_n");
      expect_irq(1'b0, "after rst_n cleared the errors");
      reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL kept through rst_n");
      reg_expect(REG_TABLE_INDEX, 32'h3, 32'hF, "TABLE_INDEX kept through rst_n");
      for (int n = 0; n < 16; n++) begin
        reg_expect(REG_STAGE + 12'(4 * n), 32'h600D_0000 + n, '1, "STAGE kept through rst_n");
      end
      check_snapshot("after rst_n");

      // check that the tables are gone until loaded again
      c = make_as_sent(mix, 0, 16'h3100);
      send(4, c);
      wait_drained(2000, "Huffman chunk after rst_n");
      expect_error_register(32'h1 << ERR_BAD_TABLE, "Huffman chunk after rst_n");
      clear_errors(32'h1 << ERR_BAD_TABLE, "Huffman chunk after rst_n");
      load_table(0, table_image);
      for (int i = 0; i < 2 * LANES; i++) begin
        feed.push_back(make_chunk(mix, 0, base));
        base += WORDS;
      end
      wait_drained(6000, "traffic after rst_n");

      // Reset pclk at a few points of a load of table 7 while chunks on tables 0 and 2 stream. Table 7 is
      // then unspecified and may read valid, and everything else must be unchanged.
      other_mix = normal_mix(110, 40);
      other_image = new();
      other_image.from_mix(other_mix, 31, 1'b1);
      load_table(2, other_image);
      spoiled_mix = normal_mix(100, 40);
      spoiled_image = new();
      spoiled_image.from_mix(spoiled_mix, 31, 1'b1);
      for (int delay = 0; delay < 4; delay++) begin
        note($sformatf("resets: presetn %0d pclk cycles into a load of table 7", delay));
        for (int i = 0; i < LANES; i++) begin
          feed.push_back(make_chunk(i % 2 == 0 ? mix : other_mix, 2 * (i % 2), base));
          base += WORDS;
        end
        stage_table(spoiled_image.image);
        reg_write(REG_TABLE_INDEX, 32'h7);
        reg_write(REG_TABLE_LOAD, 32'h1);
        pclk_cycles(delay);
        #3.0;
        bus.presetn = 1'b0;
        table_valid_unknown[7] = 1'b1;
        pclk_cycles(3);
        #3.0;
        bus.presetn = 1'b1;
        wait_status_clear(STATUS_LOAD_BUSY, "load cut short by presetn");
        reg_expect(REG_TABLE_INDEX, 32'h0, 32'hF, "TABLE_INDEX after presetn during a load");
        wait_drained(6000, "traffic through presetn during a load");
      end
      check_snapshot("presetn during loads of table 7");

      // load table 7 again and use it beside the others
      note("resets: table 7 loaded again after the cut loads");
      load_table(7, spoiled_image);
      for (int i = 0; i < LANES; i++) begin
        case (i % 3)
          0: c = make_chunk(mix, 0, base);
          1: c = make_chunk(other_mix, 2, base);
          default: c = make_chunk(spoiled_mix, 7, base);
        endcase
        feed.push_back(c);
        base += WORDS;
      end
      wait_drained(6000, "traffic on tables 0, 2 and 7");

      // Write commands of 0 while CLK_RESET reads 1, which must be accepted and start nothing. Then write
      // SNAPSHOT in the first pclk cycle after rst_n rises, which must be refused and keep the old copies.
      note("resets: commands of 0 in clk reset, then SNAPSHOT in the first pclk cycle after rst_n rises");
      check_snapshot("before a short rst_n");
      reg_read(REG_CHUNKS_DONE, done_copy);
      if (done_copy == 0) begin
        $fatal(1, "bench: no chunk was done before the short rst_n");
      end
      clk_reset_assert();
      for (int polls = 0; polls < 20; polls++) begin
        reg_read(REG_STATUS, data);
        if (data[STATUS_CLK_RESET]) begin
          break;
        end
      end
      if (data[STATUS_CLK_RESET] !== 1'b1) begin
        fail($sformatf("STATUS %h: CLK_RESET did not read 1 in clk reset", data));
      end
      reg_write(REG_TABLE_LOAD, 32'h0);
      reg_write(REG_SNAPSHOT, 32'h0);
      reg_write(REG_ERROR_CLEAR, 32'h0);
      reg_expect(REG_STATUS, 32'h1, 32'hF, "STATUS after commands of 0 in clk reset");
      clk_cycles(10);
      fork
        clk_reset_release();
        begin
          @(posedge bus.rst_n);
          apb_free_at = -1.0;
          @(posedge bus.pclk);
          #1.0;
          apb_free_at = $realtime;
          apb_access(1'b1, REG_SNAPSHOT, 32'h1, 4'hF, data, error);
          if (error !== 1'b1) begin
            fail("SNAPSHOT written in the first pclk cycle after rst_n rose was not refused");
          end
        end
      join
      wait_status_clear(STATUS_CLK_RESET, "clk domain after a short rst_n");
      reg_expect(REG_STATUS, 32'h0, 32'hF, "STATUS after a SNAPSHOT refused in the first cycle after rst_n");
      reg_expect(REG_CHUNKS_DONE, done_copy, '1, "CHUNKS_DONE copy after a SNAPSHOT refused in the first cycle after rst_n");
      check_snapshot("resets");
    endtask

    longint log_base [3];

    task automatic start_event_log();
      log_base[0] = words_out;
      log_base[1] = chunks_done;
      log_base[2] = chunks_dropped;
      word_log.delete();
      done_log.delete();
      drop_log.delete();
      logging = 1'b1;
    endtask

    // Count the logged words (0), completed chunks (1) or drops (2) up to a cycle, on top of the base
    function automatic longint logged_by(int kind, longint last);
      longint count;
      count = log_base[kind];
      case (kind)
        0: foreach (word_log[i]) count += word_log[i] <= last;
        1: foreach (done_log[i]) count += done_log[i] <= last;
        default: foreach (drop_log[i]) count += drop_log[i] <= last;
      endcase
      return count;
    endfunction

    // Take a snapshot while chunks flow, and look for one clk cycle t, between the write and the fall of
    // SNAPSHOT_BUSY, that explains all the copies. WORDS_OUT holds the words that transferred by cycle t - 6,
    // CHUNKS_DONE the chunks whose last word did by t - 7, and CHUNKS_DROPPED at most the drops decided by
    // beats that transferred by t - 4, since a deciding beat can wait inside the block.
    task automatic snapshot_in_traffic(string what, output logic [31:0] words, output logic [31:0] done);
      logic [31:0] dropped;
      longint written;
      longint cleared;
      bit found;
      reg_write(REG_SNAPSHOT, 32'h1);
      written = cycle - 2;
      wait_status_clear(STATUS_SNAPSHOT_BUSY, what);
      cleared = cycle;
      reg_read(REG_WORDS_OUT, words);
      reg_read(REG_CHUNKS_DONE, done);
      reg_read(REG_CHUNKS_DROPPED, dropped);
      found = 1'b0;
      for (longint t = written; t <= cleared && !found; t++) begin
        if (words == logged_by(0, t - 6) && done == logged_by(1, t - 7) && dropped <= logged_by(2, t - 4)) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("%s: WORDS_OUT %0d, CHUNKS_DONE %0d, CHUNKS_DROPPED %0d fit no single cycle from %0d to %0d (words %0d to %0d, chunks %0d to %0d)",
                       what, words, done, dropped, written, cleared, logged_by(0, written - 6), logged_by(0, cleared - 6),
                       logged_by(1, written - 7), logged_by(1, cleared - 7)));
      end
    endtask

    // Build a one-beat packet whose header fails the tag, mode or length check
    function automatic chunk bad_header(int kind);
      chunk c;
      logic [BEAT_BITS-1:0] header;
      c = new(next_chunk_id++);
      header = random_beat();
      header[TAG_LSB +: 8] = kind == 0 ? 8'h5C : HEADER_TAG;
      header[MODE_LSB +: 2] = kind == 1 ? 2'd3 : MODE_RAW;
      header[LENGTH_LSB +: LENGTH_BITS] = 1000;
      c.beat.push_back(header);
      c.last.push_back(1'b1);
      case (kind)
        0: c.label = "bad tag";
        1: c.label = "mode 3";
        default: c.label = "raw length 1000";
      endcase
      c.predict(table_valid_model);
      return c;
    endfunction

    task automatic run_backpressure();
      exponent_mix mix;
      code_table table_image;
      chunk c;
      longint accepted;
      longint pulses_before;
      longint headers_before;
      longint meets_before;
      longint start;
      chunk group [$];
      logic [31:0] words;
      logic [31:0] done;
      int split;
      int base;
      mix = normal_mix(120, 32);
      table_image = new();
      table_image.from_mix(mix, 31, 1'b1);
      load_table(0, table_image);
      base = 16'h9000;

      // hold the output while every credit is spent
      note($sformatf("backpressure: output held for 1500 cycles with %0d chunks offered", CREDITS));
      sink_stop = 1'b1;
      for (int i = 0; i < CREDITS; i++) begin
        feed.push_back(make_chunk(mix, 0, base));
        base += WORDS;
      end
      clk_cycles(1500);
      if (credits != 0) begin
        fail($sformatf("%0d credits left after 1500 cycles with the output held", credits));
      end
      foreach (in_flight[i]) begin
        if (tid_packet[in_flight[i].tid] == in_flight[i]) begin
          fail($sformatf("%s still has beats to send after 1500 cycles; capture must not wait for the output",
                         in_flight[i].name()));
        end
      end

      // A bad header without a credit takes no slot, so it must be dropped at once and return a credit
      c = bad_header(0);
      c.no_credit = 1'b1;
      c.label = "bad tag without a credit";
      start = cycle;
      feed.push_front(c);
      while (!c.complete && cycle - start < 50) begin
        @(posedge bus.clk);
      end
      if (!c.complete || c.header_cycle - start > 3) begin
        fail($sformatf("%s waited %0d cycles with every slot taken", c.name(), cycle - start));
      end
      clk_cycles(20);
      if (credits != 0) begin
        fail($sformatf("%0d credits after a bad header without a credit was dropped, expected 0", credits));
      end

      // offer one header without a credit, which must wait for a slot
      c = make_chunk(mix, 0, base);
      base += WORDS;
      c.no_credit = 1'b1;
      c.label = "header without a credit";
      feed.push_front(c);
      clk_cycles(200);
      accepted = beats_accepted;
      clk_cycles(100);
      if (beats_accepted != accepted) begin
        fail("beats were accepted while a header without a credit waited for a slot");
      end

      // release the output in long bursts, then at a steady 50%
      note("backpressure: output in long bursts, then at 50%");
      sink_stop = 1'b0;
      sink_low_cycles = 300;
      sink_high_cycles = 60;
      for (int i = 0; i < 2 * LANES; i++) begin
        feed.push_back(make_chunk(mix, 0, base));
        base += WORDS;
      end
      clk_cycles(2500);
      sink_low_cycles = 0;
      sink_percent = 50;
      wait_drained(12000, "backpressure");

      sink_percent = 100;

      // trickle beats into both slots of the lanes
      note($sformatf("backpressure: %0d chunks with 30 idle cycles between the beats of each TID", 2 * LANES));
      for (int i = 0; i < 2 * LANES; i++) begin
        c = make_chunk(mix, 0, base);
        c.gap = 30;
        base += WORDS;
        feed.push_back(c);
      end
      wait_drained(4000, "trickling chunks");

      // Send good chunks on three TIDs and a stream of single-beat bad headers on the other five, with the
      // output at 100%. The bad headers go without credits. Sent with credits, they are paced by the
      // returns of completions and miss the completion cycles at the dispatcher. Without, some drops meet
      // completions there, and credit pulses meet header transfers at the port. Every header must come
      // back as exactly one credit pulse.
      note("backpressure: 12 good chunks and TLAST drops on three TIDs beside 400 single-beat bad headers");
      pulses_before = credit_pulses;
      headers_before = headers_accepted;
      meets_before = header_credit_meets;
      for (int i = 0; i < 12; i++) begin
        c = make_chunk(mix, 0, base);
        base += WORDS;
        if (i % 4 == 3) begin
          c.label = "TLAST on beat 2";
          c.beat = c.beat[0:2];
          c.last = c.last[0:2];
          c.last[2] = 1'b1;
          c.predict(table_valid_model);
        end
        send(i % 3, c);
      end
      for (int i = 0; i < 400; i++) begin
        c = bad_header(i % 3);
        c.no_credit = 1'b1;
        send(3 + i % 5, c);
      end
      start_event_log();
      fork
        wait_drained(12000, "credit returns against headers");
        begin
          clk_cycles(60);
          for (int i = 0; i < 4; i++) begin
            snapshot_in_traffic($sformatf("snapshot %0d among the credit returns", i + 1), words, done);
          end
        end
      join
      logging = 1'b0;
      note($sformatf("backpressure: %0d headers, %0d credit pulses, %0d pulses in the cycle of a header transfer",
                     headers_accepted - headers_before, credit_pulses - pulses_before, header_credit_meets - meets_before));
      if (credit_pulses - pulses_before != headers_accepted - headers_before) begin
        fail($sformatf("%0d s_axis_credit pulses returned for %0d headers", credit_pulses - pulses_before,
                       headers_accepted - headers_before));
      end
      if (header_credit_meets == meets_before) begin
        fail("no s_axis_credit pulse came in the cycle of a header transfer");
      end
      expect_error_register((32'h1 << ERR_BAD_TAG) | (32'h1 << ERR_BAD_MODE) | (32'h1 << ERR_BAD_LENGTH) |
                            (32'h1 << ERR_EARLY_TLAST), "credit returns against headers");
      clear_errors((32'h1 << ERR_BAD_TAG) | (32'h1 << ERR_BAD_MODE) | (32'h1 << ERR_BAD_LENGTH) |
                   (32'h1 << ERR_EARLY_TLAST), "credit returns against headers");

      // Fill every slot with the output held, then send each of four headers with the credit that a
      // completion returns. The slot behind a credit is free by its pulse, so the header and the two beats
      // after it must transfer within three cycles, one of them for the slot rule.
      note("backpressure: four headers sent on the credits of the first completions after every slot was taken");
      sink_stop = 1'b1;
      for (int i = 0; i < CREDITS; i++) begin
        feed.push_back(make_chunk(mix, 0, base));
        base += WORDS;
      end
      start = cycle;
      while ((!source_idle() || credits != 0) && cycle - start < 3000) begin
        @(posedge bus.clk);
      end
      group.delete();
      for (int i = 0; i < 4; i++) begin
        c = make_chunk(mix, 0, base);
        base += WORDS;
        c.tid = i;
        c.label = "sent on a returned credit";
        group.push_back(c);
        queue_beats(c, 0, 2);
      end
      clk_cycles(50);
      sink_stop = 1'b0;
      foreach (group[i]) begin
        while (group[i].beat_cycle.size() < 3) begin
          @(posedge bus.clk);
        end
        if (group[i].beat_cycle[2] - group[i].beat_cycle[0] > 3) begin
          fail($sformatf("%s: header and two beats took %0d cycles, so the header waited for its slot",
                         group[i].name(), group[i].beat_cycle[2] - group[i].beat_cycle[0] + 1));
        end
      end
      note($sformatf("backpressure: header to second beat in %0d, %0d, %0d and %0d cycles",
                     group[0].beat_cycle[2] - group[0].beat_cycle[0], group[1].beat_cycle[2] - group[1].beat_cycle[0],
                     group[2].beat_cycle[2] - group[2].beat_cycle[0], group[3].beat_cycle[2] - group[3].beat_cycle[0]));
      foreach (group[i]) begin
        queue_beats(group[i], 3, group[i].beat.size() - 1);
      end
      wait_drained(8000, "headers sent on returned credits");

      // Hold the last word of a chunk and release it at a sweep of offsets around a snapshot, so that some
      // snapshot edge falls after the word counts in WORDS_OUT and before its chunk counts in CHUNKS_DONE.
      note("backpressure: the last word of a chunk released at 13 offsets around a snapshot");
      split = 0;
      for (int offset = 24; offset <= 36; offset++) begin
        c = make_chunk(mix, 0, base);
        base += WORDS;
        c.label = $sformatf("last word released %0d cycles after a pclk edge", offset);
        sink_hold = c;
        send(0, c);
        while (c.next_word < WORDS - 1) begin
          @(posedge bus.clk);
        end
        clk_cycles(40);
        start_event_log();
        @(posedge bus.pclk);
        fork
          snapshot_in_traffic(c.label, words, done);
          begin
            clk_cycles(offset);
            sink_hold = null;
          end
        join
        logging = 1'b0;
        if (words == log_base[0] + 1 && done == log_base[1]) begin
          split++;
        end
        wait_drained(2000, c.label);
      end
      if (split == 0) begin
        fail("no snapshot of the sweep held the last word without its chunk");
      end
      note($sformatf("backpressure: %0d snapshots held the last word without its chunk", split));
      check_snapshot("backpressure");
    endtask

    // reference-model cases

    localparam int CASE_BEATS = 8192;
    localparam int CASE_WORDS = 8192;
    localparam logic [31:0] MISSING = 32'hDEAD_F11E;

    logic [31:0] case_count [0:1];
    logic [515:0] case_beat [0:CASE_BEATS-1];
    logic [511:0] case_table [0:16];
    logic [527:0] case_word [0:CASE_WORDS-1];
    logic [31:0] case_error [0:0];

    task automatic run_model_case(string directory, string name);
      string prefix;
      chunk open_packet [TIDS];
      chunk packets [$];
      int beats;
      int words;
      int group;
      logic [31:0] predicted_errors;
      prefix = {directory, "/", name};
      note($sformatf("model: case %s", prefix));
      case_count[0] = MISSING;
      case_count[1] = MISSING;
      case_error[0] = MISSING;
      $readmemh({prefix, "_count.hex"}, case_count);
      if (case_count[0] === MISSING || case_count[1] === MISSING || $isunknown(case_count[0]) || $isunknown(case_count[1])) begin
        fail($sformatf("model: %s_count.hex is missing or unreadable", prefix));
        return;
      end
      beats = case_count[0];
      words = case_count[1];
      if (beats < 1 || beats > CASE_BEATS || words > CASE_WORDS || words % WORDS != 0) begin
        fail($sformatf("model: %s_count.hex gives %0d beats and %0d words, out of range", prefix, beats, words));
        return;
      end
      case_beat[beats - 1] = {4'hF, {128{4'hD}}};
      case_table[16] = {128{4'hD}};
      if (words > 0) begin
        case_word[words - 1] = {132{4'hD}};
      end
      $readmemh({prefix, "_beats.hex"}, case_beat);
      $readmemh({prefix, "_tables.hex"}, case_table);
      if (words > 0) begin
        $readmemh({prefix, "_words.hex"}, case_word);
      end
      $readmemh({prefix, "_errors.hex"}, case_error);
      if (case_beat[beats - 1] === {4'hF, {128{4'hD}}} || $isunknown(case_beat[beats - 1])) begin
        fail($sformatf("model: %s_beats.hex is missing or shorter than %0d lines", prefix, beats));
        return;
      end
      if (case_table[16] === {128{4'hD}} || $isunknown(case_table[16])) begin
        fail($sformatf("model: %s_tables.hex is missing or shorter than 17 lines", prefix));
        return;
      end
      if (words > 0 && (case_word[words - 1] === {132{4'hD}} || $isunknown(case_word[words - 1]))) begin
        fail($sformatf("model: %s_words.hex is missing or shorter than %0d lines", prefix, words));
        return;
      end
      if (case_error[0] === MISSING || $isunknown(case_error[0])) begin
        fail($sformatf("model: %s_errors.hex is missing or unreadable", prefix));
        return;
      end

      // load the tables the case names
      for (int t = 0; t < 16; t++) begin
        if (case_table[0][t]) begin
          code_table image;
          image = new();
          image.from_image(case_table[t + 1]);
          load_table(t, image);
        end
      end

      // split the beats into packets by TID, in the order they start
      foreach (open_packet[t]) begin
        open_packet[t] = null;
      end
      for (int i = 0; i < beats; i++) begin
        int tid;
        tid = case_beat[i][514:512];
        if (open_packet[tid] == null) begin
          open_packet[tid] = new(next_chunk_id++);
          open_packet[tid].tid = tid;
          packets.push_back(open_packet[tid]);
        end
        ordered_chunk.push_back(open_packet[tid]);
        ordered_position.push_back(open_packet[tid].beat.size());
        open_packet[tid].beat.push_back(case_beat[i][511:0]);
        open_packet[tid].last.push_back(case_beat[i][515]);
        if (case_beat[i][515]) begin
          open_packet[tid] = null;
        end
      end
      foreach (open_packet[t]) begin
        if (open_packet[t] != null) begin
          fail($sformatf("model: %s ends inside a packet on TID %0d", prefix, t));
          ordered_chunk.delete();
          ordered_position.delete();
          return;
        end
      end

      // predict each verdict and match the delivered chunks to the case's words
      group = 0;
      predicted_errors = '0;
      foreach (packets[p]) begin
        chunk c;
        c = packets[p];
        c.predict(table_valid_model);
        if (c.outcome == OUTCOME_DELIVER) begin
          if (c.decode(table_loaded[c.beat[0][TABLE_LSB +: 4]])) begin
            c.error_bit = ERR_LENGTH_MISMATCH;
          end
          if (WORDS * (group + 1) > words) begin
            fail($sformatf("model: %s has fewer words than its delivered chunks need", prefix));
            return;
          end
          for (int k = 0; k < WORDS; k++) begin
            logic [527:0] line;
            line = case_word[WORDS * group + k];
            if (line[527:512] != ((c.base + k) & 16'hFFFF)) begin
              fail($sformatf("model: %s word %0d has row %04h, the specification gives %04h",
                             prefix, WORDS * group + k, line[527:512], (c.base + k) & 16'hFFFF));
            end
            if (((line[511:0] ^ c.word_data(k)) & c.word_mask(k)) != '0) begin
              fail($sformatf("model: %s word %0d differs from the specification's decode of its chunk",
                             prefix, WORDS * group + k));
            end
          end
          c.label = $sformatf("case chunk %0d", group);
          group++;
        end
        if (c.error_bit >= 0) begin
          predicted_errors[c.error_bit] = 1'b1;
        end
      end
      if (WORDS * group != words) begin
        fail($sformatf("model: %s lists %0d words, the specification delivers %0d chunks", prefix, words, group));
      end
      if ((case_error[0] & ERROR_MASK) != predicted_errors) begin
        fail($sformatf("model: %s expects ERROR %h, the specification gives %h", prefix, case_error[0], predicted_errors));
      end
      note($sformatf("model: %0d beats in %0d packets, %0d chunks delivered", beats, packets.size(), group));

      wait_drained(beats * 40 + 4000, name);
      expect_error_register(case_error[0] & ERROR_MASK, name);
      if ((case_error[0] & ERROR_MASK) != 0) begin
        clear_errors(case_error[0] & ERROR_MASK, name);
      end
      check_snapshot(name);
    endtask

    task automatic run_model();
      string directory;
      string names;
      string name;
      if (!$value$plusargs("cases_dir=%s", directory)) begin
        directory = "tests/cases";
      end
      if (!$value$plusargs("case=%s", names)) begin
        names = "mixed,mismatch";
      end
      name = "";
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == ",") begin
          if (name.len() > 0) begin
            run_model_case(directory, name);
          end
          name = "";
        end else begin
          name = {name, names.substr(i, i)};
        end
      end
    endtask

    // command handshakes cut by a reset of one domain

    // Hold rst_n low for the integration document's minimum of 16 clk cycles, send a chunk as the reset
    // ends, and check the command's busy bit after the 12th pclk edge that follows.
    task automatic short_clk_reset(int status_bit, chunk first, string what, int watch_edges = 0);
      logic [31:0] status;
      logic error;
      clk_reset_assert();
      clk_cycles(15);
      clk_reset_release();
      if (first != null) begin
        send(first.tid, first);
      end
      fork
        if (watch_edges > 0) begin
          watch_stream_hold(watch_edges, what);
        end
        begin
          // read STATUS with its setup phase in the cycle after edge 12
          #(0.1 * period_ns);
          pclk_cycles(12);
          #1.0;
          apb_free_at = $realtime;
          apb_access(1'b0, REG_STATUS, '0, '0, status, error);
          if (error !== 1'b0 || status[status_bit] !== 1'b0 || status[STATUS_CLK_RESET] !== 1'b0) begin
            fail($sformatf("%s: STATUS reads %h after the 12th pclk edge since rst_n rose, PSLVERR %b",
                           what, status, error));
          end
        end
      join
    endtask

    // Build a packet whose bad header is dropped at once and whose other beats are discarded up to TLAST
    function automatic chunk discarded_packet(int beats);
      chunk c;
      c = bad_header(0);
      c.last[0] = 1'b0;
      for (int i = 1; i < beats; i++) begin
        c.beat.push_back(random_beat());
        c.last.push_back(i == beats - 1);
      end
      c.label = "bad tag, discarded";
      return c;
    endfunction

    // Record the clk edges since rst_n rose after which s_axis_tready is 0 while a beat is offered.
    // A command requested across the reset is taken at edge 67 at the earliest, and tready is
    // registered, so a TABLE_LOAD can lower it after edge 68 at the earliest.
    int hold_edges [$];

    task automatic watch_stream_hold(int last_edge, string what);
      hold_edges.delete();
      for (int edge_count = 1; edge_count <= last_edge; edge_count++) begin
        @(posedge bus.clk);
        #(0.7 * period_ns);
        if (edge_count < 8) begin
          continue;
        end
        if (bus.s_axis_tvalid !== 1'b1) begin
          fail($sformatf("%s: no beat offered after clk edge %0d since rst_n rose, so a stream hold cannot be seen",
                         what, edge_count));
          return;
        end
        if (bus.s_axis_tready !== 1'b1) begin
          hold_edges.push_back(edge_count);
          if (edge_count <= 67 && hold_edges.size() == 1) begin
            fail($sformatf("%s: s_axis_tready is %b after clk edge %0d since rst_n rose, so the load was taken before the 67th edge",
                           what, bus.s_axis_tready, edge_count));
          end
        end
      end
    endtask

    // Assert presetn now for the minimum of 4 pclk cycles. A read of STATUS begun in the first cycle after
    // it rises waits for apb_pready, and must find every busy bit at 0.
    task automatic short_pclk_reset(string what);
      logic [31:0] status;
      logic error;
      bus.presetn = 1'b0;
      pclk_cycles(4);
      #3.0;
      fork
        bus.presetn = 1'b1;
        begin
          #0.5;
          @(posedge bus.pclk);
          #1.0;
          apb_free_at = $realtime;
          apb_access(1'b0, REG_STATUS, '0, '0, status, error);
          if (error !== 1'b0 || status[3:0] !== 4'h0) begin
            fail($sformatf("%s: STATUS reads %h when apb_pready rises after presetn, PSLVERR %b",
                           what, status, error));
          end
        end
      join
    endtask

    // Place presetn so that its first pclk edge comes delay edges after the one that raised the request.
    // The command write returns 1 ns after that edge, and the inputs reach the block 3.5 ns after an edge.
    task automatic pclk_reset_after_write(int delay, string what);
      if (delay > 0) begin
        pclk_cycles(delay - 1);
        @(posedge bus.pclk);
        #1.0;
      end
      short_pclk_reset(what);
    endtask

    task automatic read_copies(output logic [3:0][31:0] copies);
      reg_read(REG_TABLE_VALID, copies[0]);
      reg_read(REG_CHUNKS_DONE, copies[1]);
      reg_read(REG_CHUNKS_DROPPED, copies[2]);
      reg_read(REG_WORDS_OUT, copies[3]);
    endtask

    function automatic string copies_text(logic [3:0][31:0] copies);
      return $sformatf("TABLE_VALID %h, CHUNKS_DONE %0d, CHUNKS_DROPPED %0d, WORDS_OUT %0d",
                       copies[0], copies[1], copies[2], copies[3]);
    endfunction

    task automatic run_handshake();
      localparam int SWEEP = 16;
      localparam int INDEX = 9;
      exponent_mix mix;
      code_table table_image;
      logic [3:0][31:0] previous;
      logic [3:0][31:0] copies;
      logic [31:0] data;
      logic [31:0] errors_before;
      logic [31:0] clear_mask;
      int snapshot_kept;
      int snapshot_retaken;
      int load_done;
      int load_retaken;
      int hold_window;
      int base;
      string what;
      mix = normal_mix(121, 16);
      table_image = new();
      table_image.from_mix(mix, 31, 1'b1);
      stage_table(table_image.image);
      reg_write(REG_TABLE_INDEX, INDEX);
      table_loaded[INDEX] = table_image;
      base = 16'h4000;
      snapshot_kept = 0;
      snapshot_retaken = 0;
      load_done = 0;
      load_retaken = 0;

      // cut a SNAPSHOT with rst_n at each clk step across the acknowledge
      for (int delay = 0; delay < SWEEP; delay++) begin
        what = $sformatf("rst_n %0d clk cycles after a SNAPSHOT write", delay);
        note(what);

        // give every count a value that the reset clears
        reg_write(REG_TABLE_LOAD, 32'h1);
        wait_status_clear(STATUS_LOAD_BUSY, what);
        table_valid_model[INDEX] = 1'b1;
        send(0, make_raw(mix, INDEX, base));
        send(1, bad_header(0));
        base += WORDS;
        wait_drained(3000, what);
        previous = {32'(words_out), 32'(chunks_dropped), 32'(chunks_done), 32'(table_valid_model)};

        // expect one snapshot, from before the reset or from after it with nothing counted yet
        reg_write(REG_SNAPSHOT, 32'h1);
        clk_cycles(delay);
        short_clk_reset(STATUS_SNAPSHOT_BUSY, null, what);
        read_copies(copies);
        if (copies == previous) begin
          snapshot_kept++;
          note($sformatf("%s: the snapshot holds the counts from before the reset", what));
        end else if (copies == '0) begin
          snapshot_retaken++;
          note($sformatf("%s: the snapshot was taken after the reset", what));
        end else begin
          fail($sformatf("%s: %s is neither the snapshot before the reset (%s) nor one after it",
                         what, copies_text(copies), copies_text(previous)));
        end
      end

      // cut a TABLE_LOAD with rst_n while a discarded packet keeps a beat offered
      // The injection must come before LOAD_BUSY falls, within 71 clk and five pclk cycles of rst_n
      // rising, and one edge more shows it at the registered tready.
      hold_window = 72 + int'($ceil(5 * 10.0 / period_ns));
      for (int delay = 0; delay < SWEEP; delay++) begin
        what = $sformatf("rst_n %0d clk cycles after a TABLE_LOAD write", delay);
        note(what);
        reg_write(REG_TABLE_LOAD, 32'h1);
        clk_cycles(delay);
        short_clk_reset(STATUS_LOAD_BUSY, discarded_packet(hold_window + 16), what, hold_window);

        // find whether the reset cleared the load or it was carried out after
        reg_write(REG_SNAPSHOT, 32'h1);
        wait_status_clear(STATUS_SNAPSHOT_BUSY, what);
        reg_read(REG_TABLE_VALID, data);
        if (data == 32'h0) begin
          load_done++;
          if (hold_edges.size() != 0) begin
            fail($sformatf("%s: the load was done before the reset, but s_axis_tready was 0 after clk edge %0d since rst_n rose",
                           what, hold_edges[0]));
          end
        end else if (data == 32'h1 << INDEX) begin
          load_retaken++;
          table_valid_model[INDEX] = 1'b1;

          // expect the injection to hold the stream for exactly two cycles
          if (hold_edges.size() != 2 || hold_edges[1] != hold_edges[0] + 1) begin
            fail($sformatf("%s: the load was carried out after the reset, but s_axis_tready was 0 after %0d clk edges up to edge %0d (first %0d), not two in a row",
                           what, hold_edges.size(), hold_window, hold_edges.size() > 0 ? hold_edges[0] : -1));
          end else begin
            note($sformatf("%s: the load held the stream after clk edges %0d and %0d since rst_n rose",
                           what, hold_edges[0], hold_edges[1]));
          end
        end else begin
          fail($sformatf("%s: TABLE_VALID reads %h, expected 0 or %h", what, data, 32'h1 << INDEX));
        end
      end

      // cut an ERROR_CLEAR with rst_n and raise an error outside its mask as the reset ends
      clear_mask = ERROR_MASK & ~(32'h1 << ERR_BAD_MODE);
      for (int delay = 0; delay < SWEEP; delay++) begin
        chunk late;
        what = $sformatf("rst_n %0d clk cycles after an ERROR_CLEAR write", delay);
        note(what);
        send(0, bad_header(0));
        wait_drained(2000, what);
        expect_error_register(expected_errors, what);
        reg_write(REG_ERROR_CLEAR, clear_mask);
        clk_cycles(delay);
        late = bad_header(1);
        late.tid = 1;
        short_clk_reset(STATUS_CLEAR_BUSY, late, what);
        wait_drained(2000, what);
        expect_error_register(32'h1 << ERR_BAD_MODE, what);
      end

      note($sformatf("handshake: of %0d snapshots cut by rst_n, %0d kept the counts from before it and %0d were taken after it",
                     SWEEP, snapshot_kept, snapshot_retaken));
      note($sformatf("handshake: of %0d table loads cut by rst_n, %0d were done before it and %0d after it",
                     SWEEP, load_done, load_retaken));
      if (snapshot_kept == 0 || snapshot_retaken == 0 || load_done == 0 || load_retaken == 0) begin
        fail("the rst_n sweep did not reach both sides of the acknowledge for SNAPSHOT and TABLE_LOAD");
      end

      // cut a TABLE_LOAD with presetn at each pclk edge of the handshake
      for (int delay = 0; delay < 3; delay++) begin
        int index;
        index = 10 + delay;
        what = $sformatf("presetn %0d pclk cycles after a TABLE_LOAD write", delay);
        note(what);
        stage_table(table_image.image);
        reg_write(REG_TABLE_INDEX, index);
        reg_write(REG_TABLE_LOAD, 32'h1);
        pclk_reset_after_write(delay, what);
        reg_expect(REG_TABLE_INDEX, 32'h0, 32'hF, {what, ": TABLE_INDEX"});

        // check that the load wrote nothing or the whole table, by decoding a chunk with it
        reg_write(REG_SNAPSHOT, 32'h1);
        wait_status_clear(STATUS_SNAPSHOT_BUSY, what);
        reg_read(REG_TABLE_VALID, data);
        if ((data & ~(32'h1 << index)) != 32'(table_valid_model)) begin
          fail($sformatf("%s: TABLE_VALID reads %h, other bits expected %h", what, data, 32'(table_valid_model)));
        end
        if (data[index]) begin
          table_loaded[index] = table_image;
          table_valid_model[index] = 1'b1;
          send(2, make_chunk(mix, index, base));
          base += WORDS;
          wait_drained(3000, what);
        end else begin
          note($sformatf("%s: the load was cancelled", what));
        end
      end

      // cut a SNAPSHOT with presetn, after which the copies read 0 until the next one
      for (int delay = 0; delay < 3; delay++) begin
        what = $sformatf("presetn %0d pclk cycles after a SNAPSHOT write", delay);
        note(what);
        reg_write(REG_SNAPSHOT, 32'h1);
        pclk_reset_after_write(delay, what);
        read_copies(copies);
        if (copies != '0) begin
          fail($sformatf("%s: %s, expected all 0", what, copies_text(copies)));
        end
        check_snapshot(what);
      end

      // cut an ERROR_CLEAR with presetn, which may act but never on bits outside its mask
      for (int delay = 0; delay < 3; delay++) begin
        what = $sformatf("presetn %0d pclk cycles after an ERROR_CLEAR write", delay);
        note(what);
        send(0, bad_header(0));
        send(1, bad_header(1));
        wait_drained(2000, what);
        errors_before = expected_errors;
        expect_error_register(errors_before, what);
        reg_write(REG_ERROR_CLEAR, 32'h1 << ERR_BAD_TAG);
        pclk_reset_after_write(delay, what);

        // read ERROR, which shows the clk domain's state once apb_pready has risen
        reg_read(REG_ERROR, data);
        data &= ERROR_MASK;
        if (data == (errors_before & ~(32'h1 << ERR_BAD_TAG))) begin
          note($sformatf("%s: the clear acted", what));
        end else if (data == errors_before) begin
          note($sformatf("%s: the clear did not act", what));
        end else begin
          fail($sformatf("%s: ERROR reads %h, expected %h or %h", what, data,
                         errors_before & ~(32'h1 << ERR_BAD_TAG), errors_before));
        end
        expected_errors = data;
      end
    endtask

    // Give a chunk a LENGTH past the end of its stream, with noise in the exponent beats that this adds
    function automatic chunk overrun(exponent_mix mix, int table_index, int base, int length);
      chunk c;
      bit stream [STREAM_BITS];
      int stream_bits;
      c = make_chunk(mix, table_index, base);
      stream_bits = c.length;
      for (int i = 0; i < STREAM_BITS; i++) begin
        stream[i] = i < stream_bits ? c.beat[2 * (i / BEAT_BITS) + 2][i % BEAT_BITS] : random_below(2) == 1;
      end
      c.label = $sformatf("LENGTH %0d over %0d stream bits", length, stream_bits);
      c.length = length;
      c.exponent_beats = (length + BEAT_BITS - 1) / BEAT_BITS;
      c.assemble(stream);
      c.error_bit = ERR_LENGTH_MISMATCH;
      self_check(c);
      return c;
    endfunction

    // Send one chunk per lane whose LENGTH runs past its stream, and when they have completed, one chunk in
    // each of their slots with its beats spread out. The chunks that follow must deliver every word by the
    // decode rule after their last beat, or no word when a late TLAST drops them.
    task automatic run_mismatch();
      int past [5] = '{4428, 4428, 5100, 1500, 1500};
      int gaps [5] = '{8, 8, 4, 2, 1};
      bit late [5] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
      code_table uniform_table;
      exponent_mix mix;
      int exponents [$];
      int lengths [$];
      for (int s = 0; s < 8; s++) begin
        exponents.push_back(118 + s);
        lengths.push_back(3);
      end
      uniform_table = new();
      uniform_table.build(exponents, lengths, 0);
      load_table(1, uniform_table);
      mix = geometric_mix(118, 1, 8, 100);

      for (int round = 0; round < 5; round++) begin
        chunk overran [$];
        chunk after [$];
        chunk c;
        logic [31:0] bits;
        int longest;
        int row;
        row = 16'h1000 * round;
        note($sformatf("mismatch: %0d chunks of 3,072 stream bits with LENGTH %0d, one after another at full rate",
                       LANES, 3 * WEIGHTS + past[round]));
        for (int i = 0; i < LANES; i++) begin
          c = overrun(mix, 1, row + 16'h40 * i, 3 * WEIGHTS + past[round]);
          if (c.mode != MODE_HUFFMAN || c.exponent_beats != (3 * WEIGHTS + past[round] + BEAT_BITS - 1) / BEAT_BITS) begin
            $fatal(1, "bench: %s is not a Huffman chunk of %0d exponent beats", c.name(), c.exponent_beats);
          end
          c.tid = i;
          queue_beats(c, 0, c.beat.size() - 1);
          overran.push_back(c);
        end
        foreach (overran[i]) begin
          while (!overran[i].complete) begin
            @(posedge bus.clk);
          end
        end

        // interleave the beats of the following chunks, with idle cycles after each
        note($sformatf("mismatch: then a chunk%s in each of their slots, the beats of all interleaved %0d cycles apart",
                       late[round] ? " with TLAST one beat late" : "", gaps[round] + 1));
        longest = 0;
        for (int i = 0; i < LANES; i++) begin
          c = make_chunk(mix, 1, row + 16'h800 + 16'h40 * i);
          if (late[round]) begin
            c.label = "TLAST one beat late";
            c.last[c.beat.size() - 1] = 1'b0;
            c.beat.push_back(random_beat());
            c.last.push_back(1'b1);
            c.predict(table_valid_model);
            if (c.error_bit != ERR_LATE_TLAST) begin
              $fatal(1, "bench: %s reads as error bit %0d", c.name(), c.error_bit);
            end
          end else begin
            c.label = "after a LENGTH past the stream";
          end
          c.tid = i;
          after.push_back(c);
          if (c.beat.size() > longest) begin
            longest = c.beat.size();
          end
        end
        for (int position = 0; position < longest; position++) begin
          foreach (after[i]) begin
            if (position < after[i].beat.size()) begin
              queue_beats(after[i], position, position);
              while (after[i].beat_cycle.size() <= position) begin
                @(posedge bus.clk);
              end
              clk_cycles(gaps[round]);
            end
          end
        end
        wait_drained(6000, "chunks after a LENGTH past the stream");
        bits = (32'h1 << ERR_LENGTH_MISMATCH) | (late[round] ? 32'h1 << ERR_LATE_TLAST : 32'h0);
        expect_error_register(bits, "chunks after a LENGTH past the stream");
        clear_errors(bits, "chunks after a LENGTH past the stream");
      end
      check_snapshot("mismatch");
    endtask

    // Send a raw chunk that fills its lane at full rate and, after the given number of its beats, the header
    // of a Huffman chunk on table 3. TABLE_LOAD of table 3 is written lead pclk cycles after a pclk edge, and
    // the stream starts offset clk cycles after that edge. Returns the clk cycles from the start of the
    // stream to the header and from the header to the end of the write.
    task automatic reload_trial(code_table old_table, code_table new_table, int beats, int offset, int lead,
                                output int header_delay, output real write_after, output int version);
      chunk filler;
      chunk coded;
      realtime start_time;
      realtime header_time;
      realtime write_time;
      filler = make_raw(normal_mix(121, 64), 0, 16'h0100);
      filler.label = "filling its lane";
      filler.tid = 0;
      coded = two_table_chunk(geometric_mix(112, 1, 16, 100), old_table, old_table, new_table, 3, 16'h0780);
      coded.label = $sformatf("after %0d raw beats", beats);
      coded.tid = 1;
      if (coded.length != 4 * WEIGHTS) begin
        $fatal(1, "bench: %s has LENGTH %0d", coded.name(), coded.length);
      end
      @(posedge bus.pclk);
      fork
        begin
          pclk_cycles(lead);
          reg_write(REG_TABLE_LOAD, 32'h1);
          wait_status_clear(STATUS_LOAD_BUSY, "reload of table 3");
        end
        begin
          wait (bus.apb_psel === 1'b1 && bus.apb_penable === 1'b1 && bus.apb_pwrite === 1'b1
                && bus.apb_paddr == REG_TABLE_LOAD);
          @(posedge bus.pclk);
          write_time = $realtime;
        end
        begin
          clk_cycles(offset);
          start_time = $realtime;
          queue_beats(filler, 0, beats - 1);
          queue_beats(coded, 0, 0);
          queue_beats(filler, beats, filler.beat.size() - 1);
          queue_beats(coded, 1, coded.beat.size() - 1);
          while (!coded.header_sent) begin
            @(posedge bus.clk);
          end
          header_time = $realtime;
        end
      join
      table_loaded[3] = new_table;
      wait_drained(4000, coded.label);
      header_delay = $rtoi((header_time - start_time) / period_ns + 0.5);
      write_after = (write_time - header_time) / period_ns;
      note($sformatf("reload: header %0d cycles into the stream, %0.1f cycles before the write ended, decoded with code %s",
                     header_delay, write_after, coded.version == 0 ? "A" : coded.version == 1 ? "B" : "unknown"));
      version = coded.version;

      // load code A again and stage code B
      stage_changes(new_table.image, old_table.image);
      reg_write(REG_TABLE_LOAD, 32'h1);
      wait_status_clear(STATUS_LOAD_BUSY, "load of table 3");
      table_loaded[3] = old_table;
      stage_changes(old_table.image, new_table.image);
    endtask

    // Reload table 3 just after a header on it has transferred while a raw chunk holds the stream. The header
    // came before the write, so its chunk must decode with the old code A, not the staged code B.
    task automatic run_reload();
      localparam real PCLK_NS = 10.0;
      code_table code_a;
      code_table code_b;
      logic [BEAT_BITS-1:0] image;
      int exponents [$];
      int lengths [$];
      int delay [LANES / 2];
      int seen;
      int trials;
      int hits;
      int preceding;
      int wrong;
      int version;
      real write_after;

      // two codes of 4 bits for 16 symbols, every exponent one higher in code B
      for (int s = 0; s < 16; s++) begin
        exponents.push_back(112 + s);
        lengths.push_back(4);
      end
      code_a = new();
      code_a.build(exponents, lengths, 0);
      image = code_a.image;
      for (int s = 0; s < 16; s++) begin
        image[SYMBOL_LSB + 8 * s +: 8] = code_a.symbol[s] + 1;
      end
      code_b = new();
      code_b.from_image(image);
      load_table(3, code_a);
      stage_changes(code_a.image, code_b.image);

      // The raw chunk moves two lanes on with every trial, and the header's delay depends on its lane. Each
      // beat count first runs once in every lane pair with the write well after the header, to measure it.
      trials = 0;
      hits = 0;
      preceding = 0;
      wrong = 0;
      for (int beats = 8; beats <= 23; beats += 3) begin
        note($sformatf("reload: the header after %0d beats of the raw chunk, the write from 1 to 3 cycles after it", beats));
        for (int trial = 0; trial < 4 * LANES / 2; trial++) begin
          int pair;
          int target;
          int lead;
          int offset;
          pair = trial % (LANES / 2);
          target = trial / (LANES / 2);
          lead = 20;
          offset = 0;
          if (target > 0) begin
            lead = 0;
            while ((lead + 3) * PCLK_NS / period_ns < delay[pair] + target) begin
              lead++;
            end
            offset = $rtoi((lead + 3) * PCLK_NS / period_ns) - delay[pair] - target;
          end
          reload_trial(code_a, code_b, beats, offset, lead, seen, write_after, version);
          if (target == 0) begin
            delay[pair] = seen;
          end
          trials++;
          if (write_after > 0.0 && write_after <= 5.0) begin
            hits++;
          end
          if (write_after > 0.0) begin
            preceding++;
          end
          if (write_after > 0.0 && version != 0) begin
            wrong++;
            if (wrong == 1) begin
              fail($sformatf("a chunk on table 3 whose header transferred %0d raw beats into the stream and %0.1f clk cycles before the TABLE_LOAD write ended was not decoded with the old code A",
                             beats, write_after));
            end
          end
        end
      end
      note($sformatf("reload: %0d of %0d headers transferred within 5 clk cycles before the write ended", hits, trials));
      if (hits == 0) begin
        fail("no header transferred within 5 clk cycles before the TABLE_LOAD write ended");
      end
      if (wrong > 1) begin
        fail($sformatf("%0d of %0d chunks whose header transferred before the TABLE_LOAD write ended were not decoded with the old code A",
                       wrong, preceding));
      end
      check_snapshot("reload");
    endtask

    // main sequence

    task automatic main();
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      if (!$value$plusargs("chunks=%d", chunks_per_lane)) begin
        chunks_per_lane = 0;
      end
      if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 0.909;
      end
      started = 1'b1;
      random_seed(longint'(seed) * 1000 + test_name.len() * 31 + test_name[0]);
      case (test_name)
        "workload": watchdog_cycles = 40000;
        "uniform": watchdog_cycles = 40000;
        "escapes": watchdog_cycles = 30000;
        "raw": watchdog_cycles = 30000;
        "sizes": watchdog_cycles = 30000;
        "order": watchdog_cycles = 40000;
        "tables": watchdog_cycles = 210000;
        "errors": watchdog_cycles = 110000;
        "resets": watchdog_cycles = 40000;
        "backpressure": watchdog_cycles = 40000;
        "model": watchdog_cycles = 100000;
        "handshake": watchdog_cycles = 60000;
        "mismatch": watchdog_cycles = 30000;
        "reload": watchdog_cycles = 150000;
        default: begin
          fail($sformatf("no run named %s", test_name));
          $fatal(1, "unknown run");
        end
      endcase
      if (chunks_per_lane > 0) begin
        watchdog_cycles = watchdog_cycles * (1 + chunks_per_lane / 4);
      end
      note($sformatf("run %s, %0d lanes, clk %0.3f ns, seed %0d", test_name, LANES, period_ns, seed));
      power_up();
      case (test_name)
        "workload": run_workload();
        "uniform": run_uniform();
        "escapes": run_escapes();
        "raw": run_raw();
        "sizes": run_sizes();
        "order": run_order();
        "tables": begin
          run_tables();
          run_reload();
        end
        "errors": begin
          run_errors();
          run_mismatch();
        end
        "resets": run_resets();
        "backpressure": run_backpressure();
        "model": run_model();
        "handshake": run_handshake();
        "mismatch": run_mismatch();
        "reload": run_reload();
        default: ;
      endcase

      // check that nothing is left over
      clk_cycles(50);
      if (powered) begin
        expect_error_register(expected_errors, "end of run");
      end
      if (!source_idle() || in_flight.size() != 0) begin
        fail($sformatf("run ended with %0d chunks in flight", in_flight.size()));
      end
      if (credits != CREDITS) begin
        fail($sformatf("run ended with %0d credits, expected %0d", credits, CREDITS));
      end
      $display("FIGURE cycles %0d", cycle);
      if (failures == 0) begin
        note($sformatf("%0d headers, %0d beats, %0d chunks done, %0d dropped, %0d words",
                       headers_accepted, beats_accepted, chunks_done, chunks_dropped, words_out));
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL %0d failures", failures);
        $fatal(1, "bench failed");
      end
    endtask

  endclass

endpackage
