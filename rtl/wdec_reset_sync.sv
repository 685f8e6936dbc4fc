// Reset synchronizer

module wdec_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic meta;

  // Assert at once and release two edges later, so the released edge is clean.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_n_sync <= meta;
    end
  end

endmodule
