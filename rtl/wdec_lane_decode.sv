// Lane decode datapath

module wdec_lane_decode (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic head_valid,
  input  logic head_slot,
  input  logic next_valid,
  input  logic next_slot,
  input  logic [1:0] slot_captured,
  input  logic [1:0] slot_raw_mode,
  input  logic [1:0][13:0] slot_length,
  input  logic [1:0][15:0] slot_base,
  input  logic [1:0][397:0] slot_table,
  output logic decode_done,
  output logic length_error,
  output logic [1:0] exp_rd_en,
  output logic [1:0][6:0] exp_rd_addr,
  input  logic [1:0][63:0] exp_rd_data,
  output logic [1:0] raw_rd_en,
  output logic [1:0][6:0] raw_rd_addr,
  input  logic [1:0][63:0] raw_rd_data,
  output logic word_valid,
  output logic [511:0] word_data,
  output logic [15:0] word_addr,
  output logic word_slot,
  output logic word_first,
  output logic word_last,
  input  logic word_ready
);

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
  logic next_window_valid;
  logic [31:0] next_bits;
  logic [31:0][3:0] next_code;

  logic stall;
  logic group_valid;
  logic [5:0] group_start;
  logic [5:0] group_end1;
  logic [5:0] group_end2;
  logic [3:0] group_code2;
  logic [5:0] group_end;
  logic [2:0] group_count;
  logic [9:0] group_weight;
  logic [7:0] group_half;
  logic group_overrun;
  logic group_finish;
  logic group_slot;
  logic group_raw;
  logic [63:0] group_bits;

  logic out_valid;
  logic [3:0][7:0] out_exponent;
  logic [2:0] out_count;
  logic [9:0] out_weight;
  logic out_slot;
  logic out_finish;
  logic out_mismatch;

  wdec_dec_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .next_valid(next_valid),
    .next_slot(next_slot),
    .slot_captured(slot_captured),
    .slot_raw_mode(slot_raw_mode),
    .slot_length(slot_length),
    .exp_rd_en(exp_rd_en),
    .exp_rd_addr(exp_rd_addr),
    .exp_rd_data(exp_rd_data),
    .half_valid(half_valid),
    .half_bits(half_bits),
    .half_ahead(half_ahead),
    .half_slot(half_slot),
    .half_raw(half_raw),
    .half_first(half_first),
    .half_last(half_last),
    .half_take(half_take)
  );

  wdec_dec_windows u_windows (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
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
    .next_valid(next_window_valid),
    .next_bits(next_bits),
    .next_code(next_code)
  );

  wdec_dec_pointer u_pointer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stall(stall),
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
    .next_valid(next_window_valid),
    .next_bits(next_bits),
    .next_code(next_code),
    .leave(leave),
    .group_valid(group_valid),
    .group_start(group_start),
    .group_end1(group_end1),
    .group_end2(group_end2),
    .group_code2(group_code2),
    .group_end(group_end),
    .group_count(group_count),
    .group_weight(group_weight),
    .group_half(group_half),
    .group_overrun(group_overrun),
    .group_finish(group_finish),
    .group_slot(group_slot),
    .group_raw(group_raw),
    .group_bits(group_bits)
  );

  wdec_dec_symbol u_symbol (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stall(stall),
    .slot_table(slot_table),
    .slot_length(slot_length),
    .group_valid(group_valid),
    .group_start(group_start),
    .group_end1(group_end1),
    .group_end2(group_end2),
    .group_code2(group_code2),
    .group_end(group_end),
    .group_count(group_count),
    .group_weight(group_weight),
    .group_half(group_half),
    .group_overrun(group_overrun),
    .group_finish(group_finish),
    .group_slot(group_slot),
    .group_raw(group_raw),
    .group_bits(group_bits),
    .out_valid(out_valid),
    .out_exponent(out_exponent),
    .out_count(out_count),
    .out_weight(out_weight),
    .out_slot(out_slot),
    .out_finish(out_finish),
    .out_mismatch(out_mismatch)
  );

  wdec_dec_assemble u_assemble (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(out_valid),
    .in_exponent(out_exponent),
    .in_count(out_count),
    .in_weight(out_weight),
    .in_slot(out_slot),
    .in_finish(out_finish),
    .in_mismatch(out_mismatch),
    .slot_base(slot_base),
    .stall(stall),
    .raw_rd_en(raw_rd_en),
    .raw_rd_addr(raw_rd_addr),
    .raw_rd_data(raw_rd_data),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_addr(word_addr),
    .word_slot(word_slot),
    .word_first(word_first),
    .word_last(word_last),
    .word_ready(word_ready),
    .decode_done(decode_done),
    .length_error(length_error)
  );

endmodule
