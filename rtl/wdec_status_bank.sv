// Clock-gated capture register

module wdec_status_bank #(
  parameter int WIDTH = 112
) (
  input  logic clk,
  input  logic scan_en,
  input  logic load,
  input  logic clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // clock only on a load or a clear
  wdec_clock_gate u_gate (
    .clk(clk),
    .enable(load | clear),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
