// Control block unit testbench

`timescale 1ps/1ps

module ctrl_tb;

  import wdec_pkg::*;

  localparam int CLK_HIGH = 455;
  localparam int CLK_LOW = 454;
  localparam int PCLK_HALF = 5000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_ERROR_CLEAR = 12'h010;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h014;
  localparam logic [11:0] ADDR_TABLE_LOAD = 12'h018;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h01C;
  localparam logic [11:0] ADDR_TABLE_VALID = 12'h020;
  localparam logic [11:0] ADDR_CHUNKS_DONE = 12'h024;
  localparam logic [11:0] ADDR_CHUNKS_DROPPED = 12'h028;
  localparam logic [11:0] ADDR_WORDS_OUT = 12'h02C;
  localparam logic [11:0] ADDR_STAGE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5744_4543;

  localparam logic [31:0] STATUS_CLK_RESET = 32'h1;
  localparam logic [31:0] STATUS_LOAD_BUSY = 32'h2;
  localparam logic [31:0] STATUS_SNAPSHOT_BUSY = 32'h4;
  localparam logic [31:0] STATUS_CLEAR_BUSY = 32'h8;

  // instantiate the control block
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_rst_n;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic tbl_valid;
  logic [511:0] tbl_data;
  logic tbl_accept;
  logic [15:0] table_valid;
  logic [6:0] error_event = '0;
  logic chunk_done_event = 1'b0;
  logic chunk_drop_event = 1'b0;
  logic word_out_event = 1'b0;

  wdec_control dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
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
    .tbl_valid(tbl_valid),
    .tbl_data(tbl_data),
    .tbl_accept(tbl_accept),
    .table_valid(table_valid),
    .error_event(error_event),
    .chunk_done_event(chunk_done_event),
    .chunk_drop_event(chunk_drop_event),
    .word_out_event(word_out_event)
  );

  // drive the clocks
  int unsigned pclk_phase;
  time pclk_fall_time = 0;

  initial begin
    forever begin
      #CLK_HIGH clk = 1'b1;
      #CLK_LOW clk = 1'b0;
    end
  end

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    pclk_phase = $urandom_range(9999, 0);
    #(pclk_phase);
    forever begin
      #PCLK_HALF pclk = ~pclk;
      if (!pclk) begin
        pclk_fall_time = $time;
      end
    end
  end

  // count checks and failures
  int failures = 0;
  int checks = 0;

  function automatic void fail(input string message);
    failures++;
    $display("[ctrl_tb] %0t ps  FAIL: %s", $time, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // model the dispatcher
  // It injects a waiting table after a random delay and marks its index valid, as the
  // dispatcher does. tbl_accept is combinational on tbl_valid, like the real one.
  int accept_delay_min = 0;
  int accept_delay_max = 20;
  int accept_countdown = 0;
  logic accept_ready = 1'b0;
  int accept_count = 0;
  logic [511:0] accepted_table;
  logic [511:0] previous_table;
  logic previous_valid = 1'b0;
  bit stability_check = 1'b1;
  bit accept_on_change = 1'b0;

  assign tbl_accept = tbl_valid & accept_ready;

  always @(posedge clk) begin
    if (!clk_rst_n) begin
      table_valid <= '0;
      accept_ready <= 1'b0;
      accept_countdown <= $urandom_range(accept_delay_max, accept_delay_min);
    end else begin
      if (tbl_accept) begin
        accepted_table = tbl_data;
        accept_count++;
        table_valid[tbl_data[511:508]] <= 1'b1;
        accept_ready <= 1'b0;
        accept_countdown <= $urandom_range(accept_delay_max, accept_delay_min);
      end else if (tbl_valid && !accept_ready) begin
        if (accept_on_change && previous_valid && tbl_data !== previous_table) begin
          accept_ready <= 1'b1;
        end else if (accept_countdown == 0) begin
          accept_ready <= 1'b1;
        end else begin
          accept_countdown <= accept_countdown - 1;
        end
      end else if (!tbl_valid) begin
        accept_ready <= 1'b0;
        accept_countdown <= $urandom_range(accept_delay_max, accept_delay_min);
      end
    end
    if (stability_check && tbl_valid && previous_valid && tbl_data !== previous_table) begin
      fail("tbl_data changed while tbl_valid");
    end
    previous_valid <= tbl_valid;
    previous_table <= tbl_data;
  end

  // drive counter events
  bit events_on = 1'b0;
  int unsigned done_model = 0;
  int unsigned dropped_model = 0;
  int unsigned words_model = 0;

  always @(negedge clk) begin
    chunk_done_event <= 1'b0;
    chunk_drop_event <= 1'b0;
    word_out_event <= 1'b0;
    if (events_on) begin
      if ($urandom_range(3, 0) == 0) begin
        chunk_done_event <= 1'b1;
        done_model++;
      end
      if ($urandom_range(7, 0) == 0) begin
        chunk_drop_event <= 1'b1;
        dropped_model++;
      end
      if ($urandom_range(1, 0) == 0) begin
        word_out_event <= 1'b1;
        words_model++;
      end
    end
  end

  // act as APB master
  // Every signal is driven and sampled at the falling edge of pclk.
  bit allow_wait = 1'b0;
  int last_waits;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit error);
    int waits;
    if ($time != pclk_fall_time) begin
      @(negedge pclk);
    end
    if (!allow_wait) begin
      repeat ($urandom_range(2, 0) == 0 ? $urandom_range(3, 1) : 0) begin
        @(negedge pclk);
      end
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'hDEAD_BEEF;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'($urandom_range(7, 0));
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready) begin
      @(negedge pclk);
      waits++;
      if (waits > 50) begin
        fail($sformatf("PREADY stuck low at 0x%03h", address));
        break;
      end
    end
    last_waits = waits;
    if (waits != 0 && !allow_wait) begin
      fail($sformatf("unexpected wait state at 0x%03h", address));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    apb_access(1'b0, address, '0, 4'h0, rdata, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe,
                           output bit error);
    logic [31:0] rdata;
    apb_access(1'b1, address, wdata, strobe, rdata, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    apb_read(address, rdata, error);
    check(error == expect_error, $sformatf("read 0x%03h: PSLVERR %0d, expected %0d", address, error, expect_error));
    check(rdata === expected, $sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, rdata, expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe,
                              input bit expect_error);
    bit error;
    apb_write(address, wdata, strobe, error);
    check(error == expect_error, $sformatf("write 0x%03h = 0x%08h: PSLVERR %0d, expected %0d",
                                           address, wdata, error, expect_error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    apb_read(address, rdata, error);
    check(!error, $sformatf("read 0x%03h: unexpected PSLVERR", address));
  endtask

  // wait until STATUS shows the wanted bits
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
    end while ((status & mask) != value && polls < 2000);
    check((status & mask) == value, $sformatf("%s: STATUS 0x%08h", what, status));
  endtask

  // wait until ERROR reads a value
  task automatic wait_error(input logic [6:0] expected, input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_ERROR, value);
      polls++;
    end while (value != {25'b0, expected} && polls < 20);
    check(value == {25'b0, expected}, $sformatf("%s: ERROR 0x%02h, expected 0x%02h", what, value, expected));
  endtask

  // pulse error events on consecutive clk cycles
  task automatic pulse_errors(input logic [6:0] first, input logic [6:0] second);
    @(negedge clk);
    error_event = first;
    @(negedge clk);
    error_event = second;
    @(negedge clk);
    error_event = '0;
  endtask

  // model the staging area
  logic [31:0] stage_model [16];
  logic [3:0] index_model;

  task automatic write_stage(input int word, input logic [31:0] value, input logic [3:0] strobe);
    expect_write(ADDR_STAGE + 12'(4 * word), value, strobe, 1'b0);
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (strobe[byte_index]) begin
        stage_model[word][8*byte_index +: 8] = value[8*byte_index +: 8];
      end
    end
  endtask

  task automatic check_stage();
    for (int word = 0; word < 16; word++) begin
      expect_read(ADDR_STAGE + 12'(4 * word), stage_model[word], 1'b0);
    end
  endtask

  function automatic logic [511:0] expected_table();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = stage_model[word];
    end
    value[511:508] = index_model;
    return value;
  endfunction

  task automatic fill_stage();
    for (int word = 0; word < 16; word++) begin
      write_stage(word, $urandom(), 4'hF);
    end
  endtask

  // take a snapshot and compare it with the models
  task automatic snapshot_and_check(input string what);
    expect_write(ADDR_SNAPSHOT, 32'h1, 4'hF, 1'b0);
    wait_status(STATUS_SNAPSHOT_BUSY, 32'h0, {what, ": snapshot done"});
    expect_read(ADDR_TABLE_VALID, {16'h0, table_valid}, 1'b0);
    expect_read(ADDR_CHUNKS_DONE, done_model, 1'b0);
    expect_read(ADDR_CHUNKS_DROPPED, dropped_model, 1'b0);
    expect_read(ADDR_WORDS_OUT, words_model, 1'b0);
  endtask

  task automatic idle_clk(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic sync_to_pclk();
    @(negedge pclk);
  endtask

  // load a table and check the injection
  task automatic load_table(input logic [3:0] index, input string what);
    int accepts_before;
    logic [31:0] status;
    index_model = index;
    expect_write(ADDR_TABLE_INDEX, {28'h0, index}, 4'h1, 1'b0);
    accepts_before = accept_count;
    expect_write(ADDR_TABLE_LOAD, 32'h1, 4'hF, 1'b0);
    read_register(ADDR_STATUS, status);
    check((status & STATUS_LOAD_BUSY) != 0, {what, ": LOAD_BUSY after the command"});
    wait_status(STATUS_LOAD_BUSY, 32'h0, {what, ": load done"});
    check(accept_count == accepts_before + 1, $sformatf("%s: %0d injections", what, accept_count - accepts_before));
    check(accepted_table === expected_table(), {what, ": injected table differs from the staging area"});
    check(table_valid[index], {what, ": TABLE_VALID bit not set"});
  endtask

  // run the tests
  logic [31:0] value;
  bit error;
  int unsigned done_before;
  int unsigned words_before;

  initial begin
    logic [31:0] reads [4];
    int accepts_before;

    for (int word = 0; word < 16; word++) begin
      stage_model[word] = '0;
    end
    index_model = '0;

    // wait for the pclk phase to be drawn
    #1;
    $display("[ctrl_tb] pclk phase %0d ps", pclk_phase);

    // release both resets and access at once
    $display("[ctrl_tb] test 1: both resets and the first access after them");
    #25000;
    check(!$isunknown({apb_prdata, apb_pready, apb_pslverr, irq, tbl_valid, tbl_data, clk_rst_n}),
          "outputs unknown in reset");
    check(apb_pready == 1'b0 && irq == 1'b0 && tbl_valid == 1'b0 && clk_rst_n == 1'b0, "outputs active in reset");
    #($urandom_range(20000, 0));
    #($urandom_range(3000, 0)) rst_n = 1'b1;
    #($urandom_range(9000, 0)) presetn = 1'b1;
    allow_wait = 1'b1;
    sync_to_pclk();
    apb_read(ADDR_ID, value, error);
    check(last_waits >= 1, "first access after presetn did not wait");
    check(!error && value == ID_VALUE, $sformatf("first access read 0x%08h", value));
    allow_wait = 1'b0;
    wait_status(32'hF, 32'h0, "after both resets");

    // read every register after reset
    $display("[ctrl_tb] test 2: reset values of every register");
    expect_read(ADDR_ID, ID_VALUE, 1'b0);
    expect_read(ADDR_ID | 12'h3, ID_VALUE, 1'b0);
    expect_read(ADDR_CTRL, 32'h0, 1'b0);
    expect_read(ADDR_STATUS, 32'h0, 1'b0);
    expect_read(ADDR_ERROR, 32'h0, 1'b0);
    expect_read(ADDR_ERROR_CLEAR, 32'h0, 1'b0);
    expect_read(ADDR_TABLE_INDEX, 32'h0, 1'b0);
    expect_read(ADDR_TABLE_LOAD, 32'h0, 1'b0);
    expect_read(ADDR_SNAPSHOT, 32'h0, 1'b0);
    expect_read(ADDR_TABLE_VALID, 32'h0, 1'b0);
    expect_read(ADDR_CHUNKS_DONE, 32'h0, 1'b0);
    expect_read(ADDR_CHUNKS_DROPPED, 32'h0, 1'b0);
    expect_read(ADDR_WORDS_OUT, 32'h0, 1'b0);
    check_stage();
    check(irq == 1'b0, "irq high after reset");

    // write CTRL and TABLE_INDEX with strobes
    $display("[ctrl_tb] test 3: CTRL and TABLE_INDEX with byte strobes");
    expect_write(ADDR_CTRL, 32'h1, 4'h0, 1'b0);
    expect_read(ADDR_CTRL, 32'h0, 1'b0);
    expect_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE, 1'b0);
    expect_read(ADDR_CTRL, 32'h0, 1'b0);
    expect_write(ADDR_CTRL | 12'h2, 32'hFFFF_FFFF, 4'h1, 1'b0);
    expect_read(ADDR_CTRL, 32'h1, 1'b0);
    expect_write(ADDR_CTRL, 32'h0, 4'hE, 1'b0);
    expect_read(ADDR_CTRL, 32'h1, 1'b0);
    expect_write(ADDR_CTRL, 32'h0, 4'h1, 1'b0);
    expect_read(ADDR_CTRL, 32'h0, 1'b0);
    expect_write(ADDR_TABLE_INDEX, 32'hFFFF_FFF5, 4'hF, 1'b0);
    expect_read(ADDR_TABLE_INDEX, 32'h5, 1'b0);
    expect_write(ADDR_TABLE_INDEX, 32'hA, 4'hE, 1'b0);
    expect_read(ADDR_TABLE_INDEX, 32'h5, 1'b0);
    expect_write(ADDR_TABLE_INDEX, 32'hA, 4'h1, 1'b0);
    expect_read(ADDR_TABLE_INDEX, 32'hA, 1'b0);

    // provoke PSLVERR
    $display("[ctrl_tb] test 4: unmapped addresses and writes to read-only registers");
    begin
      logic [11:0] unmapped [8];
      logic [11:0] read_only [8];
      unmapped = '{12'h030, 12'h034, 12'h0FC, 12'h140, 12'h144, 12'h200, 12'h800, 12'hFFC};
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ERROR, ADDR_TABLE_VALID, ADDR_CHUNKS_DONE,
                    ADDR_CHUNKS_DROPPED, ADDR_WORDS_OUT, ADDR_ID};
      foreach (unmapped[n]) begin
        expect_read(unmapped[n], 32'h0, 1'b1);
        expect_write(unmapped[n], 32'hFFFF_FFFF, 4'hF, 1'b1);
      end
      foreach (read_only[n]) begin
        expect_write(read_only[n], 32'hFFFF_FFFF, 4'hF, 1'b1);
      end
      expect_read(ADDR_ID, ID_VALUE, 1'b0);
      expect_read(ADDR_STATUS, 32'h0, 1'b0);
      expect_read(ADDR_TABLE_VALID, 32'h0, 1'b0);
      expect_read(ADDR_WORDS_OUT, 32'h0, 1'b0);
      expect_read(ADDR_CTRL, 32'h0, 1'b0);
      check_stage();
    end

    // fill the staging area
    $display("[ctrl_tb] test 5: staging area with random strobes");
    repeat (4) begin
      for (int word = 0; word < 16; word++) begin
        write_stage(word, $urandom(), 4'($urandom_range(15, 0)));
      end
      check_stage();
    end

    // load tables
    $display("[ctrl_tb] test 6: table loads, data and index");
    for (int load = 0; load < 6; load++) begin
      fill_stage();
      load_table(4'($urandom_range(15, 0)), $sformatf("load %0d", load));
    end
    $display("[ctrl_tb] test 6: refusals while LOAD_BUSY");
    accept_delay_min = 3000;
    accept_delay_max = 3000;
    fill_stage();
    index_model = 4'hC;
    expect_write(ADDR_TABLE_INDEX, 32'hC, 4'h1, 1'b0);
    accepts_before = accept_count;
    expect_write(ADDR_TABLE_LOAD, 32'h1, 4'hF, 1'b0);
    expect_read(ADDR_STATUS, STATUS_LOAD_BUSY, 1'b0);
    expect_write(ADDR_TABLE_LOAD, 32'h1, 4'hF, 1'b1);
    expect_write(ADDR_TABLE_LOAD, 32'h0, 4'hF, 1'b0);
    expect_write(ADDR_STAGE + 12'h8, 32'h1234_5678, 4'hF, 1'b1);
    expect_write(ADDR_TABLE_INDEX, 32'h3, 4'h1, 1'b1);
    expect_write(ADDR_TABLE_INDEX, 32'h3, 4'h0, 1'b1);
    expect_read(ADDR_TABLE_INDEX, 32'hC, 1'b0);
    check_stage();
    expect_write(ADDR_SNAPSHOT, 32'h1, 4'hF, 1'b0);
    wait_status(STATUS_SNAPSHOT_BUSY, 32'h0, "snapshot during a load");
    expect_read(ADDR_STATUS, STATUS_LOAD_BUSY, 1'b0);
    check(accept_count == accepts_before, "load finished before the dispatcher accepted");
    wait_status(STATUS_LOAD_BUSY, 32'h0, "slow load done");
    check(accept_count == accepts_before + 1, "slow load injected more than once");
    check(accepted_table === expected_table(), "slow load data");
    accept_delay_min = 0;
    accept_delay_max = 20;
    accepts_before = accept_count;
    expect_write(ADDR_TABLE_LOAD, 32'hFFFF_FFFE, 4'hF, 1'b0);
    idle_clk(200);
    expect_read(ADDR_STATUS, 32'h0, 1'b0);
    check(accept_count == accepts_before, "TABLE_LOAD with bit 0 clear started a load");
    load_table(4'hF, "load into index 15");

    // take snapshots
    $display("[ctrl_tb] test 7: snapshot of TABLE_VALID and the counters");
    events_on = 1'b1;
    idle_clk(3000);
    events_on = 1'b0;
    idle_clk(4);
    snapshot_and_check("quiet snapshot");
    reads[0] = done_model;
    reads[3] = words_model;
    events_on = 1'b1;
    idle_clk(500);
    expect_read(ADDR_CHUNKS_DONE, reads[0], 1'b0);
    expect_read(ADDR_WORDS_OUT, reads[3], 1'b0);
    $display("[ctrl_tb] test 7: snapshot while counting, and refusal while SNAPSHOT_BUSY");
    sync_to_pclk();
    done_before = done_model;
    words_before = words_model;
    expect_write(ADDR_SNAPSHOT, 32'h1, 4'hF, 1'b0);
    expect_write(ADDR_SNAPSHOT, 32'h1, 4'hF, 1'b1);
    expect_write(ADDR_SNAPSHOT, 32'h0, 4'hF, 1'b0);
    wait_status(STATUS_SNAPSHOT_BUSY, 32'h0, "running snapshot");
    read_register(ADDR_CHUNKS_DONE, reads[1]);
    read_register(ADDR_WORDS_OUT, reads[2]);
    check(reads[1] >= done_before && reads[1] <= done_model,
          $sformatf("running CHUNKS_DONE %0d outside %0d..%0d", reads[1], done_before, done_model));
    check(reads[2] >= words_before && reads[2] <= words_model,
          $sformatf("running WORDS_OUT %0d outside %0d..%0d", reads[2], words_before, words_model));
    idle_clk(300);
    expect_read(ADDR_CHUNKS_DONE, reads[1], 1'b0);
    expect_read(ADDR_WORDS_OUT, reads[2], 1'b0);
    events_on = 1'b0;
    idle_clk(4);
    snapshot_and_check("snapshot after counting");

    // wrap the counters
    $display("[ctrl_tb] test 8: counters wrap at 2^32");
    @(negedge clk);
    force dut.u_words_out.count = 32'hFFFF_FFFD;
    force dut.u_chunks_done.count = 32'hFFFF_FFFF;
    force dut.u_chunks_dropped.count = 32'hFFFF_FFFE;
    @(negedge clk);
    release dut.u_words_out.count;
    release dut.u_chunks_done.count;
    release dut.u_chunks_dropped.count;
    words_model = 32'hFFFF_FFFD;
    done_model = 32'hFFFF_FFFF;
    dropped_model = 32'hFFFF_FFFE;
    snapshot_and_check("before the wrap");
    events_on = 1'b1;
    idle_clk(40);
    events_on = 1'b0;
    idle_clk(4);
    snapshot_and_check("after the wrap");
    check(words_model < 32'h100, "word count model did not wrap");

    // raise, clear and signal errors
    $display("[ctrl_tb] test 9: every error bit, back-to-back errors, irq");
    for (int bit_index = 0; bit_index < ERROR_BITS; bit_index++) begin
      pulse_errors(7'(1 << bit_index), 7'h0);
      wait_error(7'(1 << bit_index), $sformatf("error bit %0d", bit_index));
      check(irq == 1'b0, "irq high with IRQ_ENABLE clear");
      expect_write(ADDR_ERROR_CLEAR, 32'h7F, 4'hF, 1'b0);
      wait_status(STATUS_CLEAR_BUSY, 32'h0, "clear done");
      expect_read(ADDR_ERROR, 32'h0, 1'b0);
    end
    pulse_errors(7'h04, 7'h20);
    wait_error(7'h24, "errors on consecutive cycles");
    pulse_errors(7'h08, 7'h08);
    wait_error(7'h2C, "one error twice in a row");
    pulse_errors(7'h41, 7'h02);
    wait_error(7'h6F, "three errors over two cycles");
    expect_write(ADDR_ERROR, 32'h0, 4'hF, 1'b1);
    expect_read(ADDR_ERROR, 32'h6F, 1'b0);
    check(irq == 1'b0, "irq high with IRQ_ENABLE clear");
    expect_write(ADDR_CTRL, 32'h1, 4'h1, 1'b0);
    sync_to_pclk();
    sync_to_pclk();
    check(irq == 1'b1, "irq low with errors and IRQ_ENABLE");
    expect_write(ADDR_ERROR_CLEAR, 32'h0, 4'hF, 1'b0);
    expect_read(ADDR_STATUS, 32'h0, 1'b0);
    expect_write(ADDR_ERROR_CLEAR, 32'h0000_0F05, 4'hF, 1'b0);
    expect_write(ADDR_ERROR_CLEAR, 32'h0000_0002, 4'hF, 1'b1);
    wait_status(STATUS_CLEAR_BUSY, 32'h0, "partial clear");
    expect_read(ADDR_ERROR, 32'h6A, 1'b0);
    check(irq == 1'b1, "irq low with errors left");
    expect_write(ADDR_ERROR_CLEAR, 32'hFFFF_FFFF, 4'h0, 1'b0);
    wait_status(STATUS_CLEAR_BUSY, 32'h0, "full clear");
    expect_read(ADDR_ERROR, 32'h0, 1'b0);
    sync_to_pclk();
    check(irq == 1'b0, "irq high after every error was cleared");

    // race an event against the clear
    $display("[ctrl_tb] test 10: an error event racing the clear");
    // Cycle t is the one in which clear_start is high, and the error register clears
    // at the end of cycle t + 1. An event at the port in cycle t or later must survive.
    for (int offset = -1; offset <= 2; offset++) begin
      $display("[ctrl_tb] test 10: event %0d cycles after the clear starts", offset);
      pulse_errors(7'h10, 7'h0);
      wait_error(7'h10, "race setup");
      fork
        expect_write(ADDR_ERROR_CLEAR, 32'h7F, 4'hF, 1'b0);
        begin
          @(posedge clk iff (dut.clear_request && !dut.u_clear.u_request_sync.meta));
          repeat (offset + 1) begin
            @(posedge clk);
          end
          #10;
          check(dut.clear_start == (offset == 0), "race timing in the bench");
          error_event = 7'h10;
          @(posedge clk);
          #10;
          error_event = 7'h0;
        end
      join
      wait_status(STATUS_CLEAR_BUSY, 32'h0, "race clear");
      expect_read(ADDR_ERROR, offset >= 0 ? 32'h10 : 32'h0, 1'b0);
      expect_write(ADDR_ERROR_CLEAR, 32'h7F, 4'hF, 1'b0);
      wait_status(STATUS_CLEAR_BUSY, 32'h0, "race cleanup");
      expect_read(ADDR_ERROR, 32'h0, 1'b0);
    end
    $display("[ctrl_tb] test 10: an event long before the clear is cleared");
    pulse_errors(7'h10, 7'h0);
    idle_clk(10);
    expect_write(ADDR_ERROR_CLEAR, 32'h10, 4'hF, 1'b0);
    wait_status(STATUS_CLEAR_BUSY, 32'h0, "plain clear");
    expect_read(ADDR_ERROR, 32'h0, 1'b0);

    // reset the clk domain alone
    $display("[ctrl_tb] test 11: clk reset alone with a load and a snapshot pending");
    events_on = 1'b1;
    idle_clk(200);
    events_on = 1'b0;
    pulse_errors(7'h22, 7'h0);
    wait_error(7'h22, "errors before the clk reset");
    check(irq == 1'b1, "irq low before the clk reset");
    check(table_valid != 16'h0, "no valid table before the clk reset");
    accept_delay_min = 1000000;
    accept_delay_max = 1000000;
    fill_stage();
    index_model = 4'h7;
    expect_write(ADDR_TABLE_INDEX, 32'h7, 4'h1, 1'b0);
    accepts_before = accept_count;
    expect_write(ADDR_TABLE_LOAD, 32'h1, 4'hF, 1'b0);
    idle_clk(50);
    check(tbl_valid == 1'b1, "load not waiting for the dispatcher");
    // assert the clk reset as the snapshot command completes, so the request waits through it
    fork
      expect_write(ADDR_SNAPSHOT, 32'h1, 4'hF, 1'b0);
      begin
        @(posedge pclk iff (apb_psel && apb_penable && apb_pready));
        #($urandom_range(900, 1));
        rst_n = 1'b0;
      end
    join
    accept_delay_min = 0;
    accept_delay_max = 20;
    wait_status(STATUS_CLK_RESET, STATUS_CLK_RESET, "CLK_RESET during the clk reset");
    expect_read(ADDR_STATUS, STATUS_CLK_RESET | STATUS_LOAD_BUSY | STATUS_SNAPSHOT_BUSY, 1'b0);
    check(tbl_valid == 1'b0, "tbl_valid during the clk reset");
    wait_error(7'h00, "errors cleared by the clk reset");
    sync_to_pclk();
    check(irq == 1'b0, "irq high after the clk reset cleared the errors");
    expect_write(ADDR_ERROR_CLEAR, 32'h1, 4'hF, 1'b1);
    expect_write(ADDR_SNAPSHOT, 32'h1, 4'hF, 1'b1);
    expect_write(ADDR_TABLE_LOAD, 32'h1, 4'hF, 1'b1);
    expect_write(ADDR_STAGE, 32'h1, 4'hF, 1'b1);
    expect_write(ADDR_CTRL, 32'h1, 4'h1, 1'b0);
    expect_read(ADDR_STATUS, STATUS_CLK_RESET | STATUS_LOAD_BUSY | STATUS_SNAPSHOT_BUSY, 1'b0);
    check(accept_count == accepts_before, "table injected during the clk reset");
    idle_clk($urandom_range(100, 10));
    #($urandom_range(900, 0)) rst_n = 1'b1;
    done_model = 0;
    dropped_model = 0;
    words_model = 0;
    $display("[ctrl_tb] test 11: first access after the clk reset");
    sync_to_pclk();
    read_register(ADDR_STATUS, value);
    check((value & (STATUS_LOAD_BUSY | STATUS_SNAPSHOT_BUSY)) == (STATUS_LOAD_BUSY | STATUS_SNAPSHOT_BUSY),
          $sformatf("busy bits lost over the clk reset: STATUS 0x%08h", value));
    wait_status(32'hF, 32'h0, "pending commands after the clk reset");
    check(accept_count == accepts_before + 1, "pending load not carried out once");
    check(accepted_table === expected_table(), "pending load data");
    check(table_valid == 16'h0080, $sformatf("TABLE_VALID 0x%04h after the clk reset and load", table_valid));
    read_register(ADDR_TABLE_VALID, value);
    check(value == 32'h0 || value == 32'h80, $sformatf("pending snapshot TABLE_VALID 0x%08h", value));
    expect_read(ADDR_CHUNKS_DONE, 32'h0, 1'b0);
    expect_read(ADDR_CHUNKS_DROPPED, 32'h0, 1'b0);
    expect_read(ADDR_WORDS_OUT, 32'h0, 1'b0);
    expect_read(ADDR_ERROR, 32'h0, 1'b0);
    snapshot_and_check("snapshot after the clk reset");
    pulse_errors(7'h01, 7'h0);
    wait_error(7'h01, "error after the clk reset");
    expect_write(ADDR_ERROR_CLEAR, 32'h1, 4'hF, 1'b0);
    wait_status(STATUS_CLEAR_BUSY, 32'h0, "clear after the clk reset");
    expect_read(ADDR_ERROR, 32'h0, 1'b0);

    $display("[ctrl_tb] test 11: commands refused during a clk reset with nothing pending");
    #($urandom_range(9999, 0)) rst_n = 1'b0;
    wait_status(STATUS_CLK_RESET, STATUS_CLK_RESET, "CLK_RESET during the second clk reset");
    expect_read(ADDR_STATUS, STATUS_CLK_RESET, 1'b0);
    expect_write(ADDR_SNAPSHOT, 32'h1, 4'hF, 1'b1);
    expect_write(ADDR_TABLE_LOAD, 32'h1, 4'hF, 1'b1);
    expect_write(ADDR_ERROR_CLEAR, 32'h7F, 4'hF, 1'b1);
    expect_write(ADDR_SNAPSHOT, 32'h0, 4'hF, 1'b0);
    expect_write(ADDR_STAGE + 12'h3C, 32'hA5A5_0001, 4'hF, 1'b0);
    stage_model[15] = 32'hA5A5_0001;
    expect_read(ADDR_STATUS, STATUS_CLK_RESET, 1'b0);
    #($urandom_range(9999, 0)) rst_n = 1'b1;
    wait_status(STATUS_CLK_RESET, 32'h0, "end of the second clk reset");
    done_model = 0;
    dropped_model = 0;
    words_model = 0;
    snapshot_and_check("snapshot after the second clk reset");

    // reset the pclk domain alone
    $display("[ctrl_tb] test 12: pclk reset alone");
    events_on = 1'b1;
    idle_clk(300);
    pulse_errors(7'h48, 7'h0);
    wait_error(7'h48, "errors before the pclk reset");
    expect_write(ADDR_CTRL, 32'h1, 4'h1, 1'b0);
    fill_stage();
    expect_write(ADDR_TABLE_INDEX, 32'h9, 4'h1, 1'b0);
    expect_write(ADDR_SNAPSHOT, 32'h1, 4'hF, 1'b0);
    wait_status(STATUS_SNAPSHOT_BUSY, 32'h0, "snapshot before the pclk reset");
    sync_to_pclk();
    check(irq == 1'b1, "irq low before the pclk reset");
    #($urandom_range(9999, 0)) presetn = 1'b0;
    @(posedge pclk);
    #1;
    check(apb_pready == 1'b0, "PREADY high in the pclk reset");
    check(irq == 1'b0, "irq high in the pclk reset");
    idle_clk($urandom_range(200, 30));
    #($urandom_range(9999, 0)) presetn = 1'b1;
    for (int word = 0; word < 16; word++) begin
      stage_model[word] = '0;
    end
    allow_wait = 1'b1;
    sync_to_pclk();
    apb_read(ADDR_ERROR, value, error);
    allow_wait = 1'b0;
    check(last_waits >= 1, "first access after the pclk reset did not wait");
    check(!error && value == 32'h48, $sformatf("errors not kept over the pclk reset: 0x%08h", value));
    expect_read(ADDR_CTRL, 32'h0, 1'b0);
    expect_read(ADDR_STATUS, 32'h0, 1'b0);
    expect_read(ADDR_TABLE_INDEX, 32'h0, 1'b0);
    expect_read(ADDR_TABLE_VALID, 32'h0, 1'b0);
    expect_read(ADDR_CHUNKS_DONE, 32'h0, 1'b0);
    expect_read(ADDR_CHUNKS_DROPPED, 32'h0, 1'b0);
    expect_read(ADDR_WORDS_OUT, 32'h0, 1'b0);
    check_stage();
    check(irq == 1'b0, "irq high after the pclk reset");
    events_on = 1'b0;
    idle_clk(4);
    snapshot_and_check("counters kept over the pclk reset");
    expect_write(ADDR_CTRL, 32'h1, 4'h1, 1'b0);
    sync_to_pclk();
    sync_to_pclk();
    check(irq == 1'b1, "irq low for kept errors");

    // The dispatcher model injects as soon as the staging data changes under a waiting
    // load, so the spoiled table must still go to the index that was being loaded.
    $display("[ctrl_tb] test 12: pclk reset during a table load");
    accept_delay_min = 1000000;
    accept_delay_max = 1000000;
    fill_stage();
    index_model = 4'h3;
    expect_write(ADDR_TABLE_INDEX, 32'h3, 4'h1, 1'b0);
    check(table_valid[3:0] == 4'h0, "tables 0 to 3 valid before the interrupted load");
    accepts_before = accept_count;
    expect_write(ADDR_TABLE_LOAD, 32'h1, 4'hF, 1'b0);
    idle_clk(50);
    stability_check = 1'b0;
    accept_on_change = 1'b1;
    #($urandom_range(9999, 0)) presetn = 1'b0;
    idle_clk($urandom_range(200, 30));
    accept_on_change = 1'b0;
    check(accept_count == accepts_before + 1, "interrupted load was not injected by the bench");
    check(table_valid[3:0] == 4'h8, $sformatf("interrupted load marked TABLE_VALID 0x%04h", table_valid));
    accepts_before = accept_count;
    #($urandom_range(9999, 0)) presetn = 1'b1;
    for (int word = 0; word < 16; word++) begin
      stage_model[word] = '0;
    end
    index_model = 4'h0;
    accept_delay_min = 0;
    accept_delay_max = 20;
    allow_wait = 1'b1;
    sync_to_pclk();
    apb_write(ADDR_TABLE_LOAD, 32'h1, 4'hF, error);
    allow_wait = 1'b0;
    check(last_waits >= 1, "command after the pclk reset did not wait");
    check(!error, "TABLE_LOAD refused after the pclk reset");
    wait_status(32'hF, 32'h0, "load after the pclk reset");
    stability_check = 1'b1;
    check(accept_count == accepts_before + 1, $sformatf("%0d injections around the pclk reset",
                                                       accept_count - accepts_before));
    check(accepted_table === expected_table(), "load after the pclk reset injected the wrong table");
    fill_stage();
    load_table(4'h3, "reload of index 3");

    // reset both domains together
    $display("[ctrl_tb] test 13: both resets together");
    pulse_errors(7'h7F, 7'h0);
    wait_error(7'h7F, "errors before both resets");
    #($urandom_range(9999, 0));
    rst_n = 1'b0;
    presetn = 1'b0;
    idle_clk(100);
    #($urandom_range(9999, 0)) presetn = 1'b1;
    #($urandom_range(2000, 0)) rst_n = 1'b1;
    for (int word = 0; word < 16; word++) begin
      stage_model[word] = '0;
    end
    allow_wait = 1'b1;
    sync_to_pclk();
    apb_read(ADDR_ID, value, error);
    allow_wait = 1'b0;
    check(last_waits >= 1 && !error && value == ID_VALUE, "first access after both resets");
    wait_status(32'hF, 32'h0, "after both resets again");
    expect_read(ADDR_ERROR, 32'h0, 1'b0);
    expect_read(ADDR_CTRL, 32'h0, 1'b0);
    check_stage();
    done_model = 0;
    dropped_model = 0;
    words_model = 0;
    snapshot_and_check("both resets");
    check(irq == 1'b0, "irq high after both resets");

    // report the verdict
    $display("[ctrl_tb] %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("[ctrl_tb] PASS");
    end else begin
      $display("[ctrl_tb] FAIL");
      $fatal(1, "ctrl_tb failed");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #50ms;
    $display("[ctrl_tb] FAIL: time-out");
    $fatal(1, "ctrl_tb timed out");
  end

endmodule
