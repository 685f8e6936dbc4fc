// Return spine stage

module wdec_spine_return #(
  parameter int NUM_LANES = wdec_pkg::NUM_LANES,
  parameter int COLUMN = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_LANES-1:0] in_credit,
  input  logic                 in_error,
  input  logic                 in_done_valid,
  input  logic [3:0]           in_done_slot,
  input  logic                 in_word,
  input  logic [1:0]           lane_credit,
  input  logic [1:0]           lane_error,
  output logic [NUM_LANES-1:0] out_credit,
  output logic                 out_error,
  output logic                 out_done_valid,
  output logic [3:0]           out_done_slot,
  output logic                 out_word
);

  // insert this column's lane pulses, carry those of the lanes further east
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_credit
    if (lane < 2 * COLUMN) begin : g_none
      assign out_credit[lane] = 1'b0;
    end else begin : g_pulse
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          out_credit[lane] <= 1'b0;
        end else if (lane / 2 == COLUMN) begin
          out_credit[lane] <= lane_credit[lane % 2];
        end else begin
          out_credit[lane] <= in_credit[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_error <= 1'b0;
      out_done_valid <= 1'b0;
      out_done_slot <= '0;
      out_word <= 1'b0;
    end else begin
      out_error <= in_error || (|lane_error);
      out_done_valid <= in_done_valid;
      out_done_slot <= in_done_slot;
      out_word <= in_word;
    end
  end

endmodule
