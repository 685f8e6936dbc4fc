// WDEC top-level testbench

`timescale 1ns / 1ps

module wdec_tb;

  import wdec_pkg::*;
  import wdec_tb_env::*;

  localparam int SCAN_BITS = NUM_LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  wdec_tb_if bus ();

  real period_ns = 0.909;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [BEAT_BITS-1:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [TID_BITS-1:0] s_axis_tid = '0;
  logic wb_ready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;

  logic scan_en = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  logic [SCAN_BITS-1:0] scan_out;

  wdec_top dut (
    .clk(bus.clk),
    .rst_n(rst_n),
    .pclk(bus.pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(bus.s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tid(s_axis_tid),
    .s_axis_credit(bus.s_axis_credit),
    .wb_data(bus.wb_data),
    .wb_addr(bus.wb_addr),
    .wb_valid(bus.wb_valid),
    .wb_ready(wb_ready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(bus.apb_prdata),
    .apb_pready(bus.apb_pready),
    .apb_pslverr(bus.apb_pslverr),
    .irq(bus.irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clk at +period_ns, pclk at 10 ns
  initial begin : clock_source
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_ns = period_ns / 2.0;
    forever begin
      #(high_ns);
      bus.clk = 1'b1;
      #(period_ns - high_ns);
      bus.clk = 1'b0;
    end
  end

  initial begin : pclk_source
    #1.7;
    forever begin
      bus.pclk = 1'b1;
      #5.0;
      bus.pclk = 1'b0;
      #5.0;
    end
  end

  // Writes made through a virtual interface do not always reach the design in Verilator, so
  // these processes copy the bench's inputs at fixed points after the bench has driven them.
  always @(posedge bus.clk) begin
    #(0.3 * period_ns);
    s_axis_tdata = bus.s_axis_tdata;
    s_axis_tvalid = bus.s_axis_tvalid;
    s_axis_tlast = bus.s_axis_tlast;
    s_axis_tid = bus.s_axis_tid;
    wb_ready = bus.wb_ready;
    #(0.1 * period_ns);
    rst_n = bus.rst_n;
  end

  always @(posedge bus.pclk) begin
    #2.0;
    apb_paddr = bus.apb_paddr;
    apb_psel = bus.apb_psel;
    apb_penable = bus.apb_penable;
    apb_pwrite = bus.apb_pwrite;
    apb_pwdata = bus.apb_pwdata;
    apb_pstrb = bus.apb_pstrb;
    apb_pprot = bus.apb_pprot;
    #1.5;
    presetn = bus.presetn;
  end

  // Run the cycle engine beside the selected test
  initial begin : run
    wdec_bench bench;
    bench = new(bus);
    fork
      bench.engine();
      bench.main();
    join_any
  end

endmodule
