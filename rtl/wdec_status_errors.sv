// Sticky error register

module wdec_status_errors (
  input  logic clk,
  input  logic rst_n,
  input  logic [wdec_pkg::ERROR_BITS-1:0] error_event,
  input  logic clear_start,
  input  logic clear_apply,
  input  logic [wdec_pkg::ERROR_BITS-1:0] clear_mask,
  output logic [wdec_pkg::ERROR_BITS-1:0] error
);

  import wdec_pkg::*;

  logic [ERROR_BITS-1:0] event_registered;
  logic [ERROR_BITS-1:0] mask;
  logic [ERROR_BITS-1:0] cleared;

  // register the events at the edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_registered <= '0;
    end else begin
      event_registered <= error_event;
    end
  end

  // take the held mask once the request is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (clear_start) begin
      mask <= clear_mask;
    end
  end

  // clear, letting events of the same cycle win
  assign cleared = clear_apply ? mask : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~cleared) | event_registered;
    end
  end

endmodule
