// Two-codeword jumps of a half-word

module wdec_dec_jump2 (
  input  logic [31:0][3:0] length_code,
  input  logic [15:0][3:0] ahead_code,
  output logic [31:0][5:0] jump2
);

  logic [47:0][3:0] code;
  logic [47:0][5:0] jump1;

  assign code = {ahead_code, length_code};

  // step over one codeword
  always_comb begin
    for (int offset = 0; offset < 48; offset++) begin
      jump1[offset] = 6'(offset + 1) + 6'(code[offset]);
    end
  end

  // Two codewords from offset 31 end at offset 63 at most, so these jumps are never cut.
  always_comb begin
    for (int offset = 0; offset < 32; offset++) begin
      jump2[offset] = '0;
      for (int size = 0; size < 16; size++) begin
        jump2[offset] |= {6{code[offset] == 4'(size)}} & jump1[offset + size + 1];
      end
    end
  end

endmodule
