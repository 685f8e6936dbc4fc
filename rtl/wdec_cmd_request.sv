// Command request, pclk side

module wdec_cmd_request (
  input  logic pclk,
  input  logic rst_n,
  input  logic start,
  input  logic ack,
  output logic request,
  output logic busy,
  output logic done
);

  logic ack_sync;

  // bring the acknowledge into pclk
  wdec_sync2 u_ack_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_sync)
  );

  // raise on a command, drop once acknowledged
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (ack_sync) begin
      request <= 1'b0;
    end
  end

  // A stale acknowledge left by a pclk reset keeps the command busy until it falls,
  // so a new request is never taken for an old acknowledge.
  assign busy = request | ack_sync;
  assign done = request & ack_sync;

endmodule
