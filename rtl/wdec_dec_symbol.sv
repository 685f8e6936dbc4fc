// Codeword fields and symbol map

module wdec_dec_symbol (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic stall,
  input  logic [1:0][397:0] slot_table,
  input  logic [1:0][13:0] slot_length,
  input  logic group_valid,
  input  logic [5:0] group_start,
  input  logic [5:0] group_end1,
  input  logic [5:0] group_end2,
  input  logic [3:0] group_code2,
  input  logic [5:0] group_end,
  input  logic [2:0] group_count,
  input  logic [9:0] group_weight,
  input  logic [7:0] group_half,
  input  logic group_overrun,
  input  logic group_finish,
  input  logic group_slot,
  input  logic group_raw,
  input  logic [63:0] group_bits,
  output logic out_valid,
  output logic [3:0][7:0] out_exponent,
  output logic [2:0] out_count,
  output logic [9:0] out_weight,
  output logic out_slot,
  output logic out_finish,
  output logic out_mismatch
);

  logic [5:0] end3;
  logic [4:0][5:0] bound;
  logic [3:0][3:0] code;
  logic [3:0][15:0] field;
  logic [5:0] last_end;
  logic [13:0] end_position;
  logic mismatch;

  logic field_valid;
  logic field_clk;
  logic [3:0][3:0] field_code;
  logic [3:0][15:0] field_bits;
  logic [2:0] field_count;
  logic [9:0] field_weight;
  logic field_slot;
  logic field_raw;
  logic field_finish;
  logic field_mismatch;

  logic [397:0] field_table;
  logic [3:0][4:0] code_low;
  logic [3:0][4:0] offset_low;
  logic [3:0][7:0] escape_bits;

  logic symbol_valid;
  logic symbol_clk;
  logic [3:0][4:0] symbol_index;
  logic [3:0] symbol_direct;
  logic [3:0][7:0] symbol_bits;
  logic [2:0] symbol_count;
  logic [9:0] symbol_weight;
  logic symbol_slot;
  logic symbol_finish;
  logic symbol_mismatch;
  logic [397:0] symbol_table;

  // derive the codeword lengths
  assign end3 = group_end2 + 6'(group_code2) + 6'd1;
  assign bound = {group_end, end3, group_end2, group_end1, group_start};

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      code[index] = 4'(bound[index + 1] - bound[index] - 6'd1);
    end
  end

  // extract the codeword fields
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      field[index] = 16'({16'd0, group_bits} >> bound[index]);
    end
  end

  // check the end against LENGTH
  // Clamp the index at the last bound, since a 3-bit count could otherwise read past the array.
  assign last_end = bound[group_count[2] ? 3'd4 : group_count];
  assign end_position = 14'({group_half, 5'd0}) + 14'(last_end);
  assign mismatch = group_finish && !group_raw && (group_overrun || end_position != slot_length[group_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
    end else if (!stall) begin
      field_valid <= group_valid;
    end
  end

  wdec_clock_gate u_field_gate (
    .clk(clk),
    .enable(!stall && group_valid),
    .test_enable(scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_code <= code;
    field_bits <= field;
    field_count <= group_count;
    field_weight <= group_weight;
    field_slot <= group_slot;
    field_raw <= group_raw;
    field_finish <= group_finish;
    field_mismatch <= mismatch;
  end

  // form the symbol index
  assign field_table = slot_table[field_slot];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      code_low[index] = '0;
      offset_low[index] = '0;
      escape_bits[index] = '0;
      for (int size = 1; size <= 8; size++) begin
        if (field_code[index][2:0] == 3'(size - 1)) begin
          for (int place = 0; place < 5 && place < size; place++) begin
            code_low[index][place] = field_bits[index][size - 1 - place];
          end
          offset_low[index] = field_table[72 + 8 * (size - 1) +: 5];
          escape_bits[index] = field_bits[index][size +: 8];
        end
      end
      if (field_raw) begin
        escape_bits[index] = field_bits[index][7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else if (!stall) begin
      symbol_valid <= field_valid;
    end
  end

  wdec_clock_gate u_symbol_gate (
    .clk(clk),
    .enable(!stall && field_valid),
    .test_enable(scan_en),
    .gated_clk(symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    for (int index = 0; index < 4; index++) begin
      symbol_index[index] <= code_low[index] + offset_low[index];
      symbol_direct[index] <= field_raw || field_code[index][3];
      symbol_bits[index] <= escape_bits[index];
    end
    symbol_count <= field_count;
    symbol_weight <= field_weight;
    symbol_slot <= field_slot;
    symbol_finish <= field_finish;
    symbol_mismatch <= field_mismatch;
  end

  // map symbols to exponents
  assign symbol_table = slot_table[symbol_slot];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      out_exponent[index] = '0;
      for (int entry = 0; entry < 32; entry++) begin
        out_exponent[index] |= {8{symbol_index[index] == 5'(entry)}} & symbol_table[136 + 8 * entry +: 8];
      end
      if (symbol_direct[index]) begin
        out_exponent[index] = symbol_bits[index];
      end
    end
  end

  assign out_valid = symbol_valid && !stall;
  assign out_count = symbol_count;
  assign out_weight = symbol_weight;
  assign out_slot = symbol_slot;
  assign out_finish = symbol_finish;
  assign out_mismatch = symbol_mismatch;

endmodule
