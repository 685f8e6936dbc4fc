// Four-codeword jumps of a window

module wdec_dec_jump4 (
  input  logic [31:0][5:0] jump2,
  input  logic [31:0][5:0] ahead_jump2,
  input  logic [31:0][3:0] ahead_code,
  output logic [31:0][5:0] jump4,
  output logic [31:0][1:0] count4
);

  logic [31:0][5:0] ahead_jump1;
  logic [31:0][5:0] upper_jump2;
  logic [31:0][1:0] upper_count2;

  // cut upper-half jumps at offset 63
  always_comb begin
    for (int offset = 0; offset < 32; offset++) begin
      ahead_jump1[offset] = 6'(offset + 1) + 6'(ahead_code[offset]);
      if (!ahead_jump2[offset][5]) begin
        upper_jump2[offset] = {1'b1, ahead_jump2[offset][4:0]};
        upper_count2[offset] = 2'd2;
      end else if (!ahead_jump1[offset][5]) begin
        upper_jump2[offset] = {1'b1, ahead_jump1[offset][4:0]};
        upper_count2[offset] = 2'd1;
      end else begin
        upper_jump2[offset] = {1'b1, 5'(offset)};
        upper_count2[offset] = 2'd0;
      end
    end
  end

  // A two-codeword jump lands 2 to 32 bits on, so its low five bits name the target. Count4
  // holds the group size less two.
  always_comb begin
    for (int offset = 0; offset < 32; offset++) begin
      jump4[offset] = '0;
      count4[offset] = '0;
      for (int target = 0; target < 32; target++) begin
        if (target > offset) begin
          jump4[offset] |= {6{jump2[offset][4:0] == 5'(target)}} & jump2[target];
          count4[offset] |= {2{jump2[offset][4:0] == 5'(target)}} & 2'd2;
        end else begin
          jump4[offset] |= {6{jump2[offset][4:0] == 5'(target)}} & upper_jump2[target];
          count4[offset] |= {2{jump2[offset][4:0] == 5'(target)}} & upper_count2[target];
        end
      end
    end
  end

endmodule
