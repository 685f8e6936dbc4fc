// Event counter

module wdec_status_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic event_pulse,
  output logic [31:0] count
);

  logic event_registered;

  // register the event at the edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_registered <= 1'b0;
    end else begin
      event_registered <= event_pulse;
    end
  end

  // count, wrapping at 2^32
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (event_registered) begin
      count <= count + 32'd1;
    end
  end

endmodule
