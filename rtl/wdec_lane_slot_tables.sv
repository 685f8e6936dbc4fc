// Lane slot code tables

module wdec_lane_slot_tables
  import wdec_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              copy_valid,
  input  logic                              copy_slot,
  input  logic [2:0]                        copy_word,
  input  logic [63:0]                       copy_data,
  output logic [1:0][TABLE_USED_BITS-1:0]   slot_table
);

  localparam int WORDS = (TABLE_USED_BITS + 63) / 64;

  // one clock gate per copied word
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar word = 0; word < WORDS; word++) begin : g_word
      localparam int WIDTH = (word == WORDS - 1) ? TABLE_USED_BITS - 64 * word : 64;

      logic             enable;
      logic             gated_clk;
      logic [WIDTH-1:0] word_data;

      assign enable = copy_valid && copy_slot == 1'(slot) && copy_word == 3'(word);

      wdec_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word_data <= copy_data[WIDTH-1:0];
      end

      assign slot_table[slot][64*word +: WIDTH] = word_data;
    end
  end

endmodule
