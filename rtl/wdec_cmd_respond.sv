// Command response, clk side

module wdec_cmd_respond (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic enable,
  input  logic finish,
  output logic start,
  output logic active,
  output logic ack
);

  logic request_sync;

  // bring the request into clk
  wdec_sync2 u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // Take no request while the clk domain is quiet after its reset. An acknowledge cut
  // short by that reset may still be acted on in pclk, so the data must not change yet.
  assign start = request_sync & !ack & !active & enable;

  // work, acknowledge, then wait for the request to fall
  // A request withdrawn by a pclk reset cancels unfinished work without an acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      ack <= 1'b0;
    end else if (active && finish) begin
      active <= 1'b0;
      ack <= 1'b1;
    end else if (!request_sync) begin
      active <= 1'b0;
      ack <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end
  end

endmodule
