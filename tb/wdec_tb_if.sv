// WDEC testbench signals

interface wdec_tb_if;

  import wdec_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic [BEAT_BITS-1:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [TID_BITS-1:0] s_axis_tid = '0;
  logic s_axis_credit;
  logic [WORD_BITS-1:0] wb_data;
  logic [ROW_BITS-1:0] wb_addr;
  logic wb_valid;
  logic wb_ready = 1'b0;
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

endinterface
