// Broadcast spine stage

module wdec_spine_broadcast #(
  parameter int NUM_LANES = wdec_pkg::NUM_LANES
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [NUM_LANES-1:0]           in_select,
  input  logic [2:0]                     in_kind,
  input  logic                           in_slot,
  input  logic [wdec_pkg::BEAT_BITS-1:0] in_data,
  input  logic [2*NUM_LANES-1:0]         in_hold,
  input  logic [NUM_LANES-1:0]           in_idle,
  output logic [NUM_LANES-1:0]           out_select,
  output logic [2:0]                     out_kind,
  output logic                           out_slot,
  output logic [wdec_pkg::BEAT_BITS-1:0] out_data,
  output logic [2*NUM_LANES-1:0]         out_hold,
  output logic [NUM_LANES-1:0]           out_idle
);

  import wdec_pkg::*;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_select <= '0;
      out_kind <= KIND_HEADER;
      out_slot <= 1'b0;
      out_hold <= '0;
      out_idle <= '1;
    end else begin
      out_select <= in_select;
      out_kind <= in_kind;
      out_slot <= in_slot;
      out_hold <= in_hold;
      out_idle <= in_idle;
    end
  end

  // load the beat only when it goes to a lane
  logic data_clk;

  wdec_clock_gate u_data_gate (
    .clk(clk),
    .enable(|in_select),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
