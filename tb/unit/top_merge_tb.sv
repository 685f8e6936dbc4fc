// Merge pipeline unit testbench

`timescale 1ps/1ps

module top_merge_tb;

  import wdec_pkg::*;

  localparam int LANES = wdec_pkg::NUM_LANES;
  localparam int COLUMNS = LANES / 2;
  localparam int CLK_HIGH = 455;
  localparam int CLK_LOW = 454;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [COLUMNS-1:0][LANES-1:0]  column_idle = '0;
  logic [LANES-1:0]               mw_valid;
  logic [LANES-1:0][WORD_BITS-1:0] mw_data;
  logic [LANES-1:0][ROW_BITS-1:0] mw_addr;
  logic [LANES-1:0]               mw_slot;
  logic [LANES-1:0]               mw_last;
  logic [LANES-1:0]               mw_ready;
  logic [WORD_BITS-1:0]           wb_data;
  logic [ROW_BITS-1:0]            wb_addr;
  logic                           wb_valid;
  logic                           wb_ready = 1'b0;
  logic                           done_valid;
  logic [3:0]                     done_slot;
  logic                           word_accept;

  wdec_merge #(
    .NUM_LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .column_idle(column_idle),
    .mw_valid(mw_valid),
    .mw_data(mw_data),
    .mw_addr(mw_addr),
    .mw_slot(mw_slot),
    .mw_last(mw_last),
    .mw_ready(mw_ready),
    .wb_data(wb_data),
    .wb_addr(wb_addr),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .word_accept(word_accept)
  );

  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  // settings of the running phase
  int  produce_period[LANES];
  int  produce_jitter;
  int  ready_percent;
  bit  producing;
  int  errors;
  longint cycle;

  // per lane word sources that follow the lane's take protocol
  int  made[LANES];
  int  buffered[LANES];
  int  timer[LANES];
  bit  offered[LANES];
  bit  take[LANES];
  bit  transfer_before[LANES];
  int  sent[LANES];
  int  received[LANES];
  int  last_service[LANES];
  int  longest_wait[LANES];
  int  served_in_window[LANES];

  function automatic logic [WORD_BITS-1:0] pattern(int lane, int number);
    return {16{8'(lane), 24'(number)}};
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[top_merge_tb] cycle %0d FAIL: %s", cycle, message);
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_source
    always @(posedge clk) begin
      bit taken;
      int number;
      if (!rst_n) begin
        made[lane] = 0;
        buffered[lane] = 0;
        timer[lane] = 0;
        sent[lane] = 0;
        offered[lane] = 1'b0;
        take[lane] = 1'b0;
        transfer_before[lane] = 1'b0;
        mw_valid[lane] <= 1'b0;
      end else begin
        if (mw_ready[lane] && transfer_before[lane]) begin
          fail($sformatf("lane %0d: mw_ready in the cycle after a transfer", lane));
        end
        transfer_before[lane] = mw_valid[lane] && mw_ready[lane];

        // the registered take strobe tells of the transfer one cycle late
        taken = take[lane] && offered[lane];
        take[lane] = mw_ready[lane];
        offered[lane] = mw_valid[lane];
        if (taken) begin
          buffered[lane]--;
          sent[lane]++;
        end

        // produce a word into two buffers
        if (producing && buffered[lane] < 2) begin
          timer[lane]++;
          if (timer[lane] >= produce_period[lane]) begin
            buffered[lane]++;
            made[lane]++;
            timer[lane] = (produce_jitter > 0) ? -$urandom_range(produce_jitter) : 0;
          end
        end

        // offer the oldest word
        if (!(mw_valid[lane] && !taken)) begin
          number = sent[lane];
          mw_valid[lane] <= buffered[lane] > 0;
          mw_data[lane] <= pattern(lane, number);
          mw_addr[lane] <= 16'(number);
          mw_slot[lane] <= 1'((number / 32) % 2);
          mw_last[lane] <= number % 32 == 31;
        end
      end
    end
  end

  // output sink and checks
  int words_out;
  int window_words;
  int window_cycles;
  int dones;
  logic [3:0] expect_done_slot;
  bit expect_done;
  bit accepted_before;

  always @(posedge clk) begin
    int lane;
    int number;
    cycle++;
    if (rst_n) begin
      if (done_valid != expect_done || (expect_done && done_slot != expect_done_slot)) begin
        fail($sformatf("completion %0d slot %0d, expected %0d slot %0d", done_valid, done_slot,
                       expect_done, expect_done_slot));
      end
      expect_done = 1'b0;
      if (done_valid) begin
        dones++;
      end
      if (word_accept != accepted_before) begin
        fail("word acceptance event out of step with the output");
      end
      accepted_before = wb_valid && wb_ready;
      if (wb_valid && wb_ready) begin
        lane = int'(wb_data[31:24]);
        number = int'(wb_data[23:0]);
        if (lane >= LANES || wb_data != pattern(lane, number)) begin
          fail("word data corrupted");
        end else begin
          if (number != received[lane]) begin
            fail($sformatf("lane %0d: word %0d arrived, expected %0d", lane, number, received[lane]));
          end
          if (wb_addr != 16'(number)) begin
            fail($sformatf("lane %0d: address %0d, expected %0d", lane, wb_addr, number));
          end
          received[lane] = number + 1;
          if (number % 32 == 31) begin
            expect_done = 1'b1;
            expect_done_slot = 4'(2 * lane + (number / 32) % 2);
          end
          served_in_window[lane]++;
        end
        words_out++;
        window_words++;
      end
      window_cycles++;
      wb_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // longest gap between two services of a lane that had a word waiting
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || !mw_valid[lane] || (mw_valid[lane] && mw_ready[lane])) begin
        last_service[lane] = 0;
      end else begin
        last_service[lane]++;
        if (wb_ready && last_service[lane] > longest_wait[lane]) begin
          longest_wait[lane] = last_service[lane];
        end
      end
    end
  end

  task automatic reset_all();
    rst_n = 1'b0;
    producing = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      received[lane] = 0;
      longest_wait[lane] = 0;
    end
  endtask

  task automatic open_window();
    window_words = 0;
    window_cycles = 0;
    dones = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      served_in_window[lane] = 0;
      longest_wait[lane] = 0;
    end
  endtask

  // stop production and wait until every made word has left
  task automatic drain(string name);
    int total_made;
    int total_received;
    producing = 1'b0;
    ready_percent = 100;
    repeat (400) @(posedge clk);
    total_made = 0;
    total_received = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_made += made[lane];
      total_received += received[lane];
      if (received[lane] != made[lane]) begin
        fail($sformatf("%s: lane %0d made %0d words, %0d left", name, lane, made[lane], received[lane]));
      end
    end
    $display("[top_merge_tb] %s: %0d words made, %0d delivered", name, total_made, total_received);
  endtask

  initial begin
    int seed;
    int cycles;
    real rate;
    int share_low;
    int share_high;
    int wait_high;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    cycles = 8000;
    void'($value$plusargs("cycles=%d", cycles));
    produce_jitter = 0;
    ready_percent = 100;

    // full load: each lane makes one word every eight cycles
    $display("[top_merge_tb] throughput: %0d lanes, one word every 8 cycles each", LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      produce_period[lane] = 8;
    end
    reset_all();
    for (int lane = 0; lane < LANES; lane++) begin
      timer[lane] = -$urandom_range(7);
    end
    producing = 1'b1;
    repeat (200) @(posedge clk);
    open_window();
    repeat (cycles) @(posedge clk);
    rate = real'(window_words) / real'(window_cycles);
    $display("[top_merge_tb] throughput: %0d words in %0d cycles, %.4f words a cycle, offered %.4f",
             window_words, window_cycles, rate, real'(LANES) / 8.0);
    $display("FIGURE merge_words_per_cycle %.4f", rate);
    if (rate < 0.995 * real'(LANES) / 8.0) begin
      fail($sformatf("throughput %.4f below 99.5%% of the offered load", rate));
    end
    drain("throughput");

    // saturation: every lane always has a word, so the schedule alone decides
    $display("[top_merge_tb] fairness: every lane always has a word");
    for (int lane = 0; lane < LANES; lane++) begin
      produce_period[lane] = 1;
    end
    reset_all();
    producing = 1'b1;
    repeat (100) @(posedge clk);
    open_window();
    repeat (cycles) @(posedge clk);
    rate = real'(window_words) / real'(window_cycles);
    share_low = window_cycles;
    share_high = 0;
    wait_high = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      share_low = (served_in_window[lane] < share_low) ? served_in_window[lane] : share_low;
      share_high = (served_in_window[lane] > share_high) ? served_in_window[lane] : share_high;
      wait_high = (longest_wait[lane] > wait_high) ? longest_wait[lane] : wait_high;
    end
    $display("[top_merge_tb] fairness: %.4f words a cycle, %0d to %0d words a lane, longest wait %0d cycles",
             rate, share_low, share_high, wait_high);
    if (rate < 0.999) begin
      fail($sformatf("saturated output %.4f words a cycle", rate));
    end
    if (wait_high > LANES) begin
      fail($sformatf("a waiting lane went %0d cycles unserved", wait_high));
    end
    if (share_high - share_low > 1) begin
      fail("lanes were served unequally");
    end
    drain("fairness");

    // random production and output backpressure
    $display("[top_merge_tb] backpressure: random rates, output ready 60%%");
    for (int lane = 0; lane < LANES; lane++) begin
      produce_period[lane] = 2 + $urandom_range(10);
    end
    produce_jitter = 6;
    reset_all();
    producing = 1'b1;
    ready_percent = 60;
    open_window();
    repeat (cycles) @(posedge clk);
    $display("[top_merge_tb] backpressure: %0d words, %0d completions", window_words, dones);
    drain("backpressure");
    produce_jitter = 0;

    // a lane alone with no chunk elsewhere takes the idle lanes' slots
    $display("[top_merge_tb] idle reuse: lane 0 alone, the other lanes without chunks");
    for (int lane = 0; lane < LANES; lane++) begin
      produce_period[lane] = (lane == 0) ? 1 : 1000000;
    end
    for (int column = 0; column < COLUMNS; column++) begin
      column_idle[column] = ~LANES'(1);
    end
    reset_all();
    producing = 1'b1;
    repeat (100) @(posedge clk);
    open_window();
    repeat (cycles) @(posedge clk);
    rate = real'(served_in_window[0]) / real'(window_cycles);
    $display("[top_merge_tb] idle reuse: lane 0 alone %.4f words a cycle", rate);
    if (rate < 0.33) begin
      fail($sformatf("lane 0 alone got %.4f words a cycle", rate));
    end
    drain("idle reuse");

    // the east column alone, with every other lane busy but empty
    $display("[top_merge_tb] east reuse: lanes of the last column alone, the others busy");
    for (int lane = 0; lane < LANES; lane++) begin
      produce_period[lane] = (lane >= LANES - 2) ? 1 : 1000000;
    end
    column_idle = '0;
    reset_all();
    producing = 1'b1;
    repeat (100) @(posedge clk);
    open_window();
    repeat (cycles) @(posedge clk);
    rate = real'(window_words) / real'(window_cycles);
    $display("[top_merge_tb] east reuse: last column alone %.4f words a cycle", rate);
    if (rate < 0.66) begin
      fail($sformatf("last column alone got %.4f words a cycle", rate));
    end
    drain("east reuse");

    if (errors == 0) begin
      $display("[top_merge_tb] PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("[top_merge_tb] FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
      $error("top_merge_tb failed");
    end
    $finish;
  end

endmodule
