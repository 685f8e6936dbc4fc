// Top reset X harness

`timescale 1ns/1ps

module wdec_top_reset_tb;

  localparam int CONTROLS = 6;
  localparam int RESET_PCLK_CYCLES = 20;
  localparam int RUN_PCLK_CYCLES = 40;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic released = 1'b0;

  wire s_axis_tready;
  wire s_axis_credit;
  wire wb_valid;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;

  wdec_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(512'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .s_axis_tid(3'd0),
    .s_axis_credit(s_axis_credit),
    .wb_data(),
    .wb_addr(),
    .wb_valid(wb_valid),
    .wb_ready(1'b1),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pprot(3'd0),
    .apb_prdata(),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // Functional clocks, clk at 909 ps and pclk at 10 ns
  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end
  always #5 pclk = ~pclk;

  // Control outputs, in the order of the names below
  wire [CONTROLS-1:0] controls = {s_axis_tready, s_axis_credit, wb_valid, apb_pready, apb_pslverr, irq};
  string names [CONTROLS] = '{"s_axis_tready", "s_axis_credit", "wb_valid", "apb_pready", "apb_pslverr", "irq"};
  int samples = 0;
  int unknown [CONTROLS];
  realtime first_unknown [CONTROLS];

  // Sample after every edge of either clock once the resets are released
  task automatic sample();
    if (released) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[CONTROLS-1-index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge pclk) sample();

  initial begin
    string report_file;
    int report;

    if (!$value$plusargs("report=%s", report_file)) begin
      $fatal(1, "give +report");
    end
    report = $fopen(report_file, "w");
    if (report == 0) begin
      $fatal(1, "cannot write %s", report_file);
    end

    // Hold both resets with the clocks running, then release them apart from any edge
    $display("reset x: both resets low for %0d pclk cycles", RESET_PCLK_CYCLES);
    #(RESET_PCLK_CYCLES * 10.0 + 0.3);
    rst_n = 1'b1;
    #1.4;
    presetn = 1'b1;
    released = 1'b1;
    $display("reset x: released at %0t, controls %b", $realtime, controls);

    // Run on and report each control output
    repeat (RUN_PCLK_CYCLES) @(posedge pclk);
    for (int index = 0; index < CONTROLS; index++) begin
      $fwrite(report, "output %s samples %0d unknown %0d first %0.3f final %b\n", names[index], samples,
              unknown[index], unknown[index] ? first_unknown[index] : -1.0, controls[CONTROLS-1-index]);
      $display("reset x: %s unknown in %0d of %0d samples, %b at the end", names[index], unknown[index], samples,
               controls[CONTROLS-1-index]);
    end
    $fwrite(report, "end %0.3f\n", $realtime);
    $fclose(report);
    $finish;
  end

endmodule
