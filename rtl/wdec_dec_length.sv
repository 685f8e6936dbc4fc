// Codeword length decode

module wdec_dec_length (
  input  logic [31:0] half_bits,
  input  logic [6:0] ahead_bits,
  input  logic [7:1][8:0] limit,
  input  logic [8:1][4:0] escape_code,
  input  logic escape_enable,
  input  logic raw_mode,
  output logic [31:0][3:0] length_code
);

  logic [38:0] stream;
  logic [31:0][7:0] value;
  logic [31:0][7:1] below;
  logic [31:0][7:0] seen;
  logic [31:0][8:1] size_hit;
  logic [31:0][8:1] escape_hit;

  assign stream = {ahead_bits, half_bits};

  // gather eight bits per offset
  always_comb begin
    for (int offset = 0; offset < 32; offset++) begin
      for (int index = 0; index < 8; index++) begin
        value[offset][7 - index] = stream[offset + index];
      end
    end
  end

  // compare against every limit
  always_comb begin
    for (int offset = 0; offset < 32; offset++) begin
      for (int size = 1; size < 8; size++) begin
        below[offset][size] = !raw_mode && ({1'b0, value[offset]} < limit[size]);
      end
    end
  end

  // pick the shortest size
  always_comb begin
    for (int offset = 0; offset < 32; offset++) begin
      seen[offset][0] = 1'b0;
      for (int size = 1; size < 8; size++) begin
        seen[offset][size] = seen[offset][size - 1] || below[offset][size];
        size_hit[offset][size] = below[offset][size] && !seen[offset][size - 1];
      end
      size_hit[offset][8] = !seen[offset][7];
    end
  end

  // The codeword is the escape where its low five code bits equal ESC_SYMBOL - OFFSET[size],
  // taken modulo 32.
  always_comb begin
    for (int offset = 0; offset < 32; offset++) begin
      for (int size = 1; size <= 8; size++) begin
        escape_hit[offset][size] = (5'(value[offset] >> (8 - size)) == escape_code[size]);
      end
    end
  end

  // encode {escape, size - 1}
  always_comb begin
    for (int offset = 0; offset < 32; offset++) begin
      length_code[offset] = '0;
      for (int size = 1; size <= 8; size++) begin
        if (size_hit[offset][size]) begin
          length_code[offset][2:0] = 3'(size - 1);
        end
      end
      length_code[offset][3] = escape_enable && !raw_mode && |(size_hit[offset] & escape_hit[offset]);
    end
  end

endmodule
