// Window pipeline of codeword jumps

module wdec_dec_windows (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0][397:0] slot_table,
  input  logic half_valid,
  input  logic [31:0] half_bits,
  input  logic [6:0] half_ahead,
  input  logic half_slot,
  input  logic half_raw,
  input  logic half_first,
  input  logic half_last,
  output logic half_take,
  input  logic leave,
  output logic current_valid,
  output logic current_first,
  output logic current_last,
  output logic current_slot,
  output logic current_raw,
  output logic [31:0] current_bits,
  output logic [31:0][3:0] current_code,
  output logic [31:0][5:0] current_jump2,
  output logic [31:0][5:0] current_jump4,
  output logic [31:0][1:0] current_count4,
  output logic next_valid,
  output logic [31:0] next_bits,
  output logic [31:0][3:0] next_code
);

  logic [1:0][8:1][4:0] slot_escape_code;
  logic [7:1][8:0] limit;
  logic [8:1][4:0] escape_code;
  logic escape_enable;
  logic [31:0][3:0] length_code;

  // records, newest first: code, wait, pair, next, current
  logic code_valid;
  logic code_clk;
  logic [31:0] code_bits;
  logic [31:0][3:0] code_code;
  logic [3:0] code_tags;

  logic wait_valid;
  logic wait_clk;
  logic [31:0] wait_bits_n;
  logic [31:0][3:0] wait_code_n;
  logic [3:0] wait_tags_n;
  logic [31:0] wait_bits;
  logic [31:0][3:0] wait_code;
  logic [3:0] wait_tags;

  logic pair_valid;
  logic pair_clk;
  logic [31:0] pair_bits;
  logic [31:0][3:0] pair_code;
  logic [31:0][5:0] pair_jump2;
  logic [3:0] pair_tags;
  logic [31:0][5:0] pair_jump2_new;

  logic next_clk;
  logic [31:0] next_bits_n;
  logic [31:0][3:0] next_code_n;
  logic [31:0][5:0] next_jump2_n;
  logic [3:0] next_tags_n;
  logic [31:0][5:0] next_jump2;
  logic [3:0] next_tags;

  logic current_clk;
  logic [3:0] current_tags;
  logic [31:0][5:0] current_jump4_new;
  logic [31:0][1:0] current_count4_new;

  logic wait_ready;
  logic next_ready;
  logic into_pair;
  logic into_current;
  logic fill_current;
  logic fill_next;
  logic fill_pair;
  logic fill_wait;
  logic fill_code;
  logic free_current;
  logic free_next;
  logic free_pair;
  logic free_wait;
  logic free_code;

  // precompute escape codes per size
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int size = 1; size <= 8; size++) begin
        slot_escape_code[slot][size] = slot_table[slot][396:392] - slot_table[slot][72 + 8 * (size - 1) +: 5];
      end
    end
  end

  // select the half's table
  always_comb begin
    for (int size = 1; size < 8; size++) begin
      limit[size] = slot_table[half_slot][9 * (size - 1) +: 9];
    end
  end

  assign escape_code = slot_escape_code[half_slot];
  assign escape_enable = slot_table[half_slot][397];

  wdec_dec_length u_length (
    .half_bits(half_bits),
    .ahead_bits(half_ahead),
    .limit(limit),
    .escape_code(escape_code),
    .escape_enable(escape_enable),
    .raw_mode(half_raw),
    .length_code(length_code)
  );

  // The two-codeword jumps of a half read the lengths of the half behind it, and its
  // four-codeword jumps read that half's two-codeword jumps. A record therefore leaves wait
  // and next only with its successor right behind it. A chunk's last half goes on alone.
  assign wait_ready = code_valid || wait_tags[0];
  assign next_ready = pair_valid || next_tags[0];
  assign into_pair = wait_valid && wait_ready;
  assign into_current = next_valid && next_ready;

  // Each stage is free when empty or emptying. The terms without leave come from registers, so
  // leave passes only one gate on its way to the clock-gate enables.
  assign fill_current = !current_valid;
  assign fill_next = !next_valid || (next_ready && fill_current);
  assign fill_pair = !pair_valid || fill_next;
  assign fill_wait = !wait_valid || (wait_ready && fill_pair);
  assign fill_code = !code_valid || fill_wait;

  assign free_current = fill_current || leave;
  assign free_next = fill_next || (next_ready && leave);
  assign free_pair = fill_pair || (next_ready && leave);
  assign free_wait = fill_wait || (wait_ready && next_ready && leave);
  assign free_code = fill_code || (wait_ready && next_ready && leave);

  assign half_take = free_code && half_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      wait_valid <= 1'b0;
      pair_valid <= 1'b0;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (free_code) begin
        code_valid <= half_valid;
      end
      if (free_wait) begin
        wait_valid <= code_valid;
      end
      if (free_pair) begin
        pair_valid <= into_pair;
      end
      if (free_next) begin
        next_valid <= pair_valid;
      end
      if (free_current) begin
        current_valid <= into_current;
      end
    end
  end

  // gate each record's clock
  wdec_clock_gate u_code_gate (
    .clk(clk),
    .enable(free_code && half_valid),
    .test_enable(scan_en),
    .gated_clk(code_clk)
  );

  wdec_clock_gate u_wait_gate (
    .clk(clk),
    .enable(free_wait && code_valid),
    .test_enable(scan_en),
    .gated_clk(wait_clk)
  );

  wdec_clock_gate u_pair_gate (
    .clk(clk),
    .enable(free_pair && into_pair),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  wdec_clock_gate u_next_gate (
    .clk(clk),
    .enable(free_next && pair_valid),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  wdec_clock_gate u_current_gate (
    .clk(clk),
    .enable(free_current && into_current),
    .test_enable(scan_en),
    .gated_clk(current_clk)
  );

  // The library has scan flops with an inverted output only, so records that are copied from
  // the stage before alternate in polarity. Each copy then needs no inverter.
  always_ff @(posedge code_clk) begin
    code_bits <= half_bits;
    code_code <= length_code;
    code_tags <= {half_slot, half_raw, half_first, half_last};
  end

  always_ff @(posedge wait_clk) begin
    wait_bits_n <= ~code_bits;
    wait_code_n <= ~code_code;
    wait_tags_n <= ~code_tags;
  end

  assign wait_bits = ~wait_bits_n;
  assign wait_code = ~wait_code_n;
  assign wait_tags = ~wait_tags_n;

  // form two-codeword jumps
  wdec_dec_jump2 u_jump2 (
    .length_code(wait_code),
    .ahead_code(code_code[15:0]),
    .jump2(pair_jump2_new)
  );

  always_ff @(posedge pair_clk) begin
    pair_bits <= wait_bits;
    pair_code <= wait_code;
    pair_jump2 <= pair_jump2_new;
    pair_tags <= wait_tags;
  end

  always_ff @(posedge next_clk) begin
    next_bits_n <= ~pair_bits;
    next_code_n <= ~pair_code;
    next_jump2_n <= ~pair_jump2;
    next_tags_n <= ~pair_tags;
  end

  assign next_bits = ~next_bits_n;
  assign next_code = ~next_code_n;
  assign next_jump2 = ~next_jump2_n;
  assign next_tags = ~next_tags_n;

  // form four-codeword jumps
  wdec_dec_jump4 u_jump4 (
    .jump2(next_jump2),
    .ahead_jump2(pair_jump2),
    .ahead_code(pair_code),
    .jump4(current_jump4_new),
    .count4(current_count4_new)
  );

  always_ff @(posedge current_clk) begin
    current_bits <= next_bits;
    current_code <= next_code;
    current_jump2 <= next_jump2;
    current_jump4 <= current_jump4_new;
    current_count4 <= current_count4_new;
    current_tags <= next_tags;
  end

  assign {current_slot, current_raw, current_first, current_last} = current_tags;

endmodule
