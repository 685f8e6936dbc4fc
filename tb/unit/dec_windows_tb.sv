// Window pipeline unit testbench

module dec_windows_tb;

  import dec_codec_pkg::*;

  localparam int HALVES = 3000;

  logic clk;
  logic rst_n;
  logic [1:0][397:0] slot_table;
  logic half_valid;
  logic [31:0] half_bits;
  logic [6:0] half_ahead;
  logic half_slot;
  logic half_raw;
  logic half_first;
  logic half_last;
  logic half_take;
  logic leave;
  logic current_valid;
  logic current_first;
  logic current_last;
  logic current_slot;
  logic current_raw;
  logic [31:0] current_bits;
  logic [31:0][3:0] current_code;
  logic [31:0][5:0] current_jump2;
  logic [31:0][5:0] current_jump4;
  logic [31:0][1:0] current_count4;
  logic next_valid;
  logic [31:0] next_bits;
  logic [31:0][3:0] next_code;

  wdec_dec_windows dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .slot_table(slot_table),
    .half_valid(half_valid),
    .half_bits(half_bits),
    .half_ahead(half_ahead),
    .half_slot(half_slot),
    .half_raw(half_raw),
    .half_first(half_first),
    .half_last(half_last),
    .half_take(half_take),
    .leave(leave),
    .current_valid(current_valid),
    .current_first(current_first),
    .current_last(current_last),
    .current_slot(current_slot),
    .current_raw(current_raw),
    .current_bits(current_bits),
    .current_code(current_code),
    .current_jump2(current_jump2),
    .current_jump4(current_jump4),
    .current_count4(current_count4),
    .next_valid(next_valid),
    .next_bits(next_bits),
    .next_code(next_code)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  logic [31:0] stream_bits[HALVES];
  bit stream_first[HALVES];
  bit stream_last[HALVES];
  bit stream_raw[HALVES];
  bit stream_slot[HALVES];
  int sent;
  int entered;
  int pending;
  int checked;
  int errors;
  int cycle;
  int offer_percent;
  int leave_percent;
  bit leave_draw;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR [%0d] %s", cycle, message);
    end
  endtask

  // length of the codeword at an offset of the window that starts at a half
  function automatic int window_length(int half, int offset);
    logic [7:0] value;
    int position;
    int owner;
    bit escaped;
    int symbol;
    int size;
    owner = half + offset / 32;
    if (stream_raw[owner]) begin
      return 8;
    end
    value = '0;
    for (int index = 0; index < 8; index++) begin
      int bit_half;
      position = 32 * half + offset + index;
      bit_half = position / 32;
      value <<= 1;
      if (bit_half == owner || !stream_last[owner]) begin
        if (bit_half < HALVES) begin
          value[0] = stream_bits[bit_half][position % 32];
        end
      end
    end
    size = codeword_size(value, slot_table[stream_slot[owner]], escaped, symbol);
    return escaped ? size + 8 : size;
  endfunction

  // check a window that became current against the decode rule
  task automatic check_window(int half);
    int jump1[64];
    int step;
    if (current_bits !== stream_bits[half] || current_first !== stream_first[half] || current_last !== stream_last[half]
        || current_slot !== stream_slot[half] || current_raw !== stream_raw[half]) begin
      fail($sformatf("half %0d: bits or tags differ", half));
    end
    for (int offset = 0; offset < 32; offset++) begin
      if (int'(current_code[offset]) + 1 != window_length(half, offset)) begin
        fail($sformatf("half %0d offset %0d: length %0d, expected %0d", half, offset, int'(current_code[offset]) + 1, window_length(half, offset)));
      end
    end

    // jumps read the next half of the chunk, so a chunk's last window has none to check
    if (stream_last[half]) begin
      return;
    end
    for (int offset = 0; offset < 64; offset++) begin
      step = offset + window_length(half, offset);
      jump1[offset] = step <= 63 ? step : offset;
    end
    for (int offset = 0; offset < 32; offset++) begin
      int position;
      int count;
      int jump2;
      position = offset;
      count = 0;
      jump2 = 0;
      for (int codeword = 0; codeword < 4; codeword++) begin
        if (jump1[position] != position) begin
          count++;
        end
        position = jump1[position];
        if (codeword == 1) begin
          jump2 = position;
        end
      end
      if (int'(current_jump2[offset]) != jump2) begin
        fail($sformatf("half %0d offset %0d: jump2 %0d, expected %0d", half, offset, current_jump2[offset], jump2));
      end
      if (int'(current_jump4[offset]) != position || int'(current_count4[offset]) + 2 != count) begin
        fail($sformatf("half %0d offset %0d: jump4 %0d count %0d, expected %0d and %0d", half, offset, current_jump4[offset], int'(current_count4[offset]) + 2, position, count));
      end
    end
    checked++;
  endtask

  always @(negedge clk) begin
    cycle++;
    if (pending >= 0) begin
      check_window(pending);
      pending = -1;
    end
  end

  // offer half-words with gaps, and leave windows at random
  always @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      leave_draw <= 1'b0;
    end else begin
      if (dut.free_current && dut.into_current) begin
        pending = entered;
        entered++;
      end
      if (!half_valid || half_take) begin
        if (sent < HALVES && $urandom_range(99) < offer_percent) begin
          half_valid <= 1'b1;
          half_bits <= stream_bits[sent];
          half_ahead <= stream_last[sent] || sent + 1 >= HALVES ? 7'd0 : stream_bits[sent + 1][6:0];
          half_slot <= stream_slot[sent];
          half_raw <= stream_raw[sent];
          half_first <= stream_first[sent];
          half_last <= stream_last[sent];
          sent++;
        end else begin
          half_valid <= 1'b0;
        end
      end
      leave_draw <= $urandom_range(99) < leave_percent;
    end
  end

  assign leave = current_valid && leave_draw;

  initial begin
    int half;
    errors = 0;
    cycle = 0;
    sent = 0;
    entered = 0;
    checked = 0;
    pending = -1;
    offer_percent = 50;
    leave_percent = 60;

    // Tables with every field random: the rule must hold for any register contents.
    for (int slot = 0; slot < 2; slot++) begin
      for (int index = 0; index < 398; index += 32) begin
        slot_table[slot][index +: 32] = $urandom;
      end
    end

    // chunks of 2 to 12 halves on alternating slots, some raw
    half = 0;
    while (half < HALVES) begin
      int size;
      bit raw;
      size = $urandom_range(12, 2);
      raw = $urandom_range(4) == 0;
      for (int index = 0; index < size && half < HALVES; index++) begin
        stream_bits[half] = $urandom;
        stream_first[half] = index == 0;
        stream_last[half] = index == size - 1 || half == HALVES - 1;
        stream_raw[half] = raw;
        stream_slot[half] = 1'((half / 7) % 2);
        half++;
      end
    end
    for (half = 1; half < HALVES; half++) begin
      if (!stream_first[half]) begin
        stream_slot[half] = stream_slot[half - 1];
      end
    end

    $display("dec_windows_tb: %0d half-words, offered %0d%% and left %0d%% of cycles", HALVES, offer_percent, leave_percent);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (entered < HALVES && cycle < 40 * HALVES) begin
      @(posedge clk);
      if (cycle % 2000 == 0) begin
        $display("[%0d] %0d half-words sent, %0d windows current", cycle, sent, entered);
      end
    end
    @(negedge clk);
    if (entered != HALVES) begin
      fail($sformatf("time-out: %0d of %0d windows reached current", entered, HALVES));
    end
    $display("dec_windows_tb: %0d windows checked with their jumps, %0d in all", checked, entered);
    if (errors == 0) begin
      $display("PASS dec_windows_tb");
      $finish;
    end else begin
      $display("FAIL dec_windows_tb: %0d errors", errors);
      $fatal(1, "dec_windows_tb failed");
    end
  end

endmodule
