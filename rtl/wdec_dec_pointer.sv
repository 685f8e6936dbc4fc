// Bit pointer and codeword groups

module wdec_dec_pointer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic stall,
  input  logic current_valid,
  input  logic current_first,
  input  logic current_last,
  input  logic current_slot,
  input  logic current_raw,
  input  logic [31:0] current_bits,
  input  logic [31:0][3:0] current_code,
  input  logic [31:0][5:0] current_jump2,
  input  logic [31:0][5:0] current_jump4,
  input  logic [31:0][1:0] current_count4,
  input  logic next_valid,
  input  logic [31:0] next_bits,
  input  logic [31:0][3:0] next_code,
  output logic leave,
  output logic group_valid,
  output logic [5:0] group_start,
  output logic [5:0] group_end1,
  output logic [5:0] group_end2,
  output logic [3:0] group_code2,
  output logic [5:0] group_end,
  output logic [2:0] group_count,
  output logic [9:0] group_weight,
  output logic [7:0] group_half,
  output logic group_overrun,
  output logic group_finish,
  output logic group_slot,
  output logic group_raw,
  output logic [63:0] group_bits
);

  logic [4:0] pointer;
  logic [4:0] place;
  logic [10:0] remaining;
  logic [2:0] taken;
  logic [10:0] remaining_base;
  logic [4:2] remaining_low;
  logic seek;
  logic [7:0] half_index;
  logic overrun;

  logic issue;
  logic skip;
  logic [5:0] jump;
  logic [1:0] count;
  logic finish;
  logic step;
  logic [7:0] issue_half;
  logic issue_overrun;
  logic [8:4] at_most;

  logic group_clk;
  logic [3:0] code0;
  logic [5:0] end2;
  logic [63:0][3:0] window_code;
  logic [3:0] code2;

  // issue groups and skip windows between chunks
  assign issue = current_valid && (next_valid || current_last) && !stall && (!seek || current_first);
  assign skip = current_valid && seek && !current_first;

  // A chunk's first group starts at offset 0 with 1,024 codewords to go. Choosing that from the
  // registered seek keeps the chunk end out of the pointer and count updates.
  assign place = seek ? 5'd0 : pointer;

  // The count of codewords left lags one group behind, so the subtraction of the last group's
  // size runs from registers beside the jump selection instead of after it.
  assign remaining_base = seek ? 11'd1024 : remaining - 11'(taken);

  // select the jump at the pointer
  always_comb begin
    jump = '0;
    count = '0;
    for (int offset = 0; offset < 32; offset++) begin
      jump |= {6{place == 5'(offset)}} & current_jump4[offset];
      count |= {2{place == 5'(offset)}} & current_count4[offset];
    end
  end

  // Count holds the group size less two, and remaining_low[n] is set while at most n codewords
  // are left.
  assign finish = issue && !seek && (remaining_low[2] || (count != 2'd0 && remaining_low[3]) || (count == 2'd2 && remaining_low[4]));

  // A jump past offset 31 steps the window, except in a chunk's last half, where it only
  // happens on a LENGTH_MISMATCH and the window must not run into the next chunk.
  assign step = finish || (jump[5] && !current_last);
  assign leave = (issue && step) || skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (issue) begin
      pointer <= jump[4:0];
    end
  end

  // count down the chunk's codewords
  always_comb begin
    for (int bound = 4; bound <= 8; bound++) begin
      at_most[bound] = remaining_base <= 11'(bound);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 11'd1024;
      taken <= '0;
      remaining_low <= '0;
    end else if (issue) begin
      remaining <= remaining_base;
      taken <= 3'(count) + 3'd2;
      case (count)
        2'd0: begin
          remaining_low <= at_most[6:4];
        end
        2'd1: begin
          remaining_low <= at_most[7:5];
        end
        default: begin
          remaining_low <= at_most[8:6];
        end
      endcase
    end
  end

  // track the half-word within the chunk
  assign issue_half = seek ? 8'd0 : half_index;
  assign issue_overrun = !seek && overrun;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seek <= 1'b1;
      half_index <= '0;
      overrun <= 1'b0;
    end else if (issue) begin
      seek <= finish;
      half_index <= issue_half + 8'(step);
      overrun <= issue_overrun || (!finish && jump[5] && current_last);
    end
  end

  // pass the group offsets on
  assign code0 = current_code[place];
  assign end2 = current_jump2[place];
  assign window_code = {next_code, current_code};
  assign code2 = window_code[end2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (!stall) begin
      group_valid <= issue;
    end
  end

  wdec_clock_gate u_group_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_start <= {1'b0, place};
    group_end1 <= 6'(place) + 6'(code0) + 6'd1;
    group_end2 <= end2;
    group_code2 <= code2;
    group_end <= jump;
    group_count <= finish ? remaining_base[2:0] : 3'(count) + 3'd2;
    group_weight <= 10'(11'd1024 - remaining_base);
    group_half <= issue_half;
    group_overrun <= issue_overrun;
    group_finish <= finish;
    group_slot <= current_slot;
    group_raw <= current_raw;
    group_bits <= {next_bits, current_bits};
  end

endmodule
