// Top scan shift harness

`timescale 1ns/1ps

module wdec_top_scan_tb;

  parameter int CHAINS = 45;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  wdec_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .s_axis_tdata(512'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tlast(1'b0),
    .s_axis_tid(3'd0),
    .s_axis_credit(),
    .wb_data(),
    .wb_addr(),
    .wb_valid(),
    .wb_ready(1'b0),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pprot(3'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .irq(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks, both 100 MHz
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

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
