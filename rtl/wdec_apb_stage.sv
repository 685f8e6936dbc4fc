// Table staging registers

module wdec_apb_stage (
  input  logic pclk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write,
  input  logic [3:0] word,
  input  logic [3:0] strobe,
  input  logic [31:0] wdata,
  output logic [511:0] data
);

  logic [31:0] write_data;

  // Every byte has its own clock gate, so strobes need no hold multiplexers and the
  // reset value comes through the one shared data path.
  assign write_data = rst_n ? wdata : '0;

  for (genvar word_index = 0; word_index < 16; word_index++) begin : g_word
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
      logic byte_enable;
      logic byte_clk;
      logic [7:0] byte_value;

      assign byte_enable = !rst_n | (write & (word == word_index) & strobe[byte_index]);

      wdec_clock_gate u_gate (
        .clk(pclk),
        .enable(byte_enable),
        .test_enable(scan_en),
        .gated_clk(byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        byte_value <= write_data[8*byte_index +: 8];
      end

      assign data[32*word_index + 8*byte_index +: 8] = byte_value;
    end
  end

endmodule
