// Stream input skid buffer

module wdec_in_skid
  import wdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic [BEAT_BITS-1:0] s_axis_tdata,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic                 s_axis_tlast,
  input  logic [TID_BITS-1:0]  s_axis_tid,
  output logic                 head_valid,
  output logic [BEAT_BITS-1:0] head_data,
  output logic                 head_last,
  output logic [TID_BITS-1:0]  head_tid,
  input  logic                 head_ready,
  output logic                 spare_valid
);

  logic [BEAT_BITS-1:0] spare_data;
  logic                 spare_last;
  logic [TID_BITS-1:0]  spare_tid;
  logic                 push;
  logic                 pop;
  logic                 head_free;
  logic                 head_load;
  logic                 spare_load;
  logic                 head_valid_next;
  logic                 spare_valid_next;

  assign push = s_axis_tvalid && s_axis_tready;
  assign pop = head_valid && head_ready;
  assign head_free = !head_valid || pop;
  assign head_load = head_free && (spare_valid || push);
  assign spare_load = push;
  assign head_valid_next = !head_free || spare_valid || push;
  assign spare_valid_next = !head_free && (spare_valid || push);

  // The head is a register of its own, so the dispatcher decides on flop outputs.
  // Ready is a flop, so it stays high only while a beat in the next cycle will fit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      s_axis_tready <= enable && !spare_valid_next;
    end
  end

  // A full spare holds ready low, so every beat can be written into the spare. The
  // entry is kept only when the beat cannot go straight to the head.
  logic spare_clk;

  wdec_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= s_axis_tdata;
    spare_last <= s_axis_tlast;
    spare_tid <= s_axis_tid;
  end

  // head entry
  logic head_clk;

  wdec_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      head_data <= spare_data;
      head_last <= spare_last;
      head_tid <= spare_tid;
    end else begin
      head_data <= s_axis_tdata;
      head_last <= s_axis_tlast;
      head_tid <= s_axis_tid;
    end
  end

endmodule
