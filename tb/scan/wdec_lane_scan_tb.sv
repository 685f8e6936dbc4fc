// Lane scan shift harness

`timescale 1ns/1ps

module wdec_lane_scan_tb;

  parameter int CHAINS = 5;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  wdec_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bc_valid(1'b0),
    .bc_kind(3'd0),
    .bc_slot(1'b0),
    .bc_data(512'd0),
    .bc_hold(2'd0),
    .bc_credit(),
    .mw_valid(),
    .mw_data(),
    .mw_addr(),
    .mw_slot(),
    .mw_last(),
    .mw_ready(1'b0),
    .st_error()
  );

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  initial begin
    int cycles;
    string pattern_file;
    string shifted_file;
    int shifted;

    // Read the pattern
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("shifted=%s", shifted_file)) begin
      $fatal(1, "give +cycles, +pattern and +shifted");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%0d cycles exceed the harness's %0d", cycles, MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    if ($isunknown(pattern[0]) || $isunknown(pattern[cycles - 1])) begin
      $fatal(1, "%s holds no pattern of %0d cycles", pattern_file, cycles);
    end
    shifted = $fopen(shifted_file, "w");
    if (shifted == 0) begin
      $fatal(1, "cannot write %s", shifted_file);
    end
    $display("scan shift: %0d chains, %0d cycles", CHAINS, cycles);

    // Apply each bit before a rising edge and record the outputs after it
    scan_in = pattern[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      $fwrite(shifted, "%b\n", scan_out);
      if (cycle < cycles) begin
        scan_in = pattern[cycle];
      end
      if (cycle % 500 == 0) begin
        $display("scan shift: %0d cycles", cycle);
      end
    end
    $fclose(shifted);
    $display("scan shift: done");
    $finish;
  end

endmodule
