// Word assembly

module wdec_dec_assemble (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [3:0][7:0] in_exponent,
  input  logic [2:0] in_count,
  input  logic [9:0] in_weight,
  input  logic in_slot,
  input  logic in_finish,
  input  logic in_mismatch,
  input  logic [1:0][15:0] slot_base,
  output logic stall,
  output logic [1:0] raw_rd_en,
  output logic [1:0][6:0] raw_rd_addr,
  input  logic [1:0][63:0] raw_rd_data,
  output logic word_valid,
  output logic [511:0] word_data,
  output logic [15:0] word_addr,
  output logic word_slot,
  output logic word_first,
  output logic word_last,
  input  logic word_ready,
  output logic decode_done,
  output logic length_error
);

  localparam int SPILL = 7;

  logic busy;
  logic busy_seen;
  logic started;
  logic [4:0] fill;
  logic [2:0] spill_fill;
  logic [4:0] word_index;
  logic mismatch;
  logic [4:0] spill_index;
  logic spill_slot;

  logic building;
  logic move;
  logic handover;
  logic word_start;
  logic new_slot;
  logic [4:0] new_index;
  logic [5:0] place_start;
  logic [5:0] place_end;
  logic [3:0] used;
  logic [3:0][5:0] position;
  logic [3:0][7:0] rotated;
  logic [31:0] slot_write;
  logic [SPILL-1:0] spill_write;
  logic [4:0] spill_word;

  logic [31:0] exponent_enable;
  logic [31:0] exponent_clk;
  logic [31:0][7:0] exponent;
  logic [SPILL-1:0] spill_clk;
  logic [SPILL-1:0][7:0] spill;

  logic [2:0] raw_issued;
  logic [3:0] raw_loaded;
  logic raw_issue;
  logic raw_done;
  logic read1_valid;
  logic [1:0] read1_part;
  logic read2_valid;
  logic [1:0] read2_part;
  logic [3:0] raw_clk;
  logic [3:0][63:0] raw;

  // Exponents go into the word, or into the spill when they belong to the following word.
  // The spill empties into the word in the first cycle after the handover.
  assign building = !busy;
  assign move = building && spill_fill != 3'd0;

  always_comb begin
    if (busy) begin
      place_start = 6'd32 + 6'(spill_fill);
    end else if (move) begin
      place_start = 6'(spill_fill);
    end else begin
      place_start = 6'(fill);
    end
  end

  assign place_end = place_start + (in_valid ? 6'(in_count) : 6'd0);

  // rotate the group to its slots
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      used[index] = in_valid && 3'(index) < in_count;
      position[index] = place_start + 6'(index);
      rotated[index] = in_exponent[2'(index) - place_start[1:0]];
    end
  end

  // enable the slots written
  always_comb begin
    slot_write = '0;
    spill_write = '0;
    for (int index = 0; index < 4; index++) begin
      for (int slot = 0; slot < 32; slot++) begin
        slot_write[slot] |= used[index] && position[index] == 6'(slot);
      end
      for (int slot = 0; slot < SPILL; slot++) begin
        spill_write[slot] |= used[index] && position[index] == 6'(32 + slot);
      end
    end
  end

  for (genvar slot = 0; slot < 32; slot++) begin : gen_exponent
    if (slot < SPILL) begin : gen_low
      assign exponent_enable[slot] = slot_write[slot] || move;
    end else begin : gen_high
      assign exponent_enable[slot] = slot_write[slot];
    end

    wdec_clock_gate u_exponent_gate (
      .clk(clk),
      .enable(exponent_enable[slot]),
      .test_enable(scan_en),
      .gated_clk(exponent_clk[slot])
    );

    // The word registers hold the complement, so their inverted outputs drive the word directly.
    logic [7:0] value_n;

    if (slot < SPILL) begin : gen_low_data
      always_ff @(posedge exponent_clk[slot]) begin
        value_n <= ~(slot_write[slot] ? rotated[slot % 4] : spill[slot]);
      end
    end else begin : gen_high_data
      always_ff @(posedge exponent_clk[slot]) begin
        value_n <= ~rotated[slot % 4];
      end
    end

    assign exponent[slot] = ~value_n;
  end

  for (genvar slot = 0; slot < SPILL; slot++) begin : gen_spill
    wdec_clock_gate u_spill_gate (
      .clk(clk),
      .enable(spill_write[slot]),
      .test_enable(scan_en),
      .gated_clk(spill_clk[slot])
    );

    logic [7:0] value;

    always_ff @(posedge spill_clk[slot]) begin
      value <= rotated[slot % 4];
    end

    assign spill[slot] = value;
  end

  // offer the word once complete
  assign word_valid = busy && raw_done;
  assign handover = word_valid && word_ready;

  // The spill holds at most three weights when the word completes and four more from the next
  // cycle, so groups stop from the second cycle of a full word.
  assign stall = busy && busy_seen;

  // count the word's exponents
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      busy_seen <= 1'b0;
      fill <= '0;
      spill_fill <= '0;
    end else begin
      busy_seen <= busy;
      if (building) begin
        if (place_end[5]) begin
          busy <= 1'b1;
          fill <= '0;
          spill_fill <= 3'(place_end - 6'd32);
        end else begin
          fill <= place_end[4:0];
          spill_fill <= '0;
        end
      end else begin
        spill_fill <= 3'(place_end - 6'd32);
        if (handover) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // record the word identity
  assign word_start = building && !started && (move || in_valid);
  assign new_slot = move ? spill_slot : in_slot;
  assign new_index = move ? spill_index : in_weight[9:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (handover) begin
      started <= 1'b0;
    end else if (word_start) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_start) begin
      word_slot <= new_slot;
      word_index <= new_index;
      word_addr <= slot_base[new_slot] + 16'(new_index);
      mismatch <= 1'b0;
    end else if (in_valid && in_finish) begin
      mismatch <= in_mismatch;
    end
  end

  // note the spill's word
  assign spill_word = 5'((in_weight + 10'(in_count) - 10'd1) >> 5);

  always_ff @(posedge clk) begin
    if (spill_write[0]) begin
      spill_slot <= in_slot;
      spill_index <= spill_word;
    end
  end

  // read the word's raw bytes
  assign raw_issue = started && !raw_issued[2];
  assign raw_done = &raw_loaded;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      raw_rd_en[slot] = raw_issue && word_slot == 1'(slot);
      raw_rd_addr[slot] = {word_index, raw_issued[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_issued <= '0;
      raw_loaded <= '0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= raw_issue;
      read2_valid <= read1_valid;
      if (handover) begin
        raw_issued <= '0;
        raw_loaded <= '0;
      end else begin
        if (raw_issue) begin
          raw_issued <= raw_issued + 3'd1;
        end
        if (read2_valid) begin
          raw_loaded[read2_part] <= 1'b1;
        end
      end
    end
  end

  // track raw reads in flight
  always_ff @(posedge clk) begin
    read1_part <= raw_issued[1:0];
    read2_part <= read1_part;
  end

  for (genvar part = 0; part < 4; part++) begin : gen_raw
    wdec_clock_gate u_raw_gate (
      .clk(clk),
      .enable(read2_valid && read2_part == 2'(part)),
      .test_enable(scan_en),
      .gated_clk(raw_clk[part])
    );

    logic [63:0] value_n;

    always_ff @(posedge raw_clk[part]) begin
      value_n <= ~raw_rd_data[word_slot];
    end

    assign raw[part] = ~value_n;
  end

  // join sign, exponent and mantissa
  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      word_data[16 * slot +: 16] = {raw[slot / 8][8 * (slot % 8) + 7], exponent[slot], raw[slot / 8][8 * (slot % 8) +: 7]};
    end
  end

  assign word_first = word_index == 5'd0;
  assign word_last = word_index == 5'd31;

  // report the chunk's last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_done <= 1'b0;
      length_error <= 1'b0;
    end else begin
      decode_done <= handover && word_last;
      length_error <= handover && word_last && mismatch;
    end
  end

endmodule
