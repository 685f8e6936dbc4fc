// Exponent stream fetch

module wdec_dec_fetch (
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
  output logic [1:0] exp_rd_en,
  output logic [1:0][6:0] exp_rd_addr,
  input  logic [1:0][63:0] exp_rd_data,
  output logic half_valid,
  output logic [31:0] half_bits,
  output logic [6:0] half_ahead,
  output logic half_slot,
  output logic half_raw,
  output logic half_first,
  output logic half_last,
  input  logic half_take
);

  localparam int ENTRIES = 4;

  logic [1:0] claimed;
  logic target_slot;
  logic target_ready;
  logic start;
  logic busy;
  logic fetch_slot;
  logic [13:0] walk_length;
  logic walk_raw;
  logic [12:0] fetch_length;
  logic fetch_raw;
  logic fetch_single;
  logic [5:0] fetch_last_bit;
  logic [6:0] fetch_address;
  logic [6:0] fetch_final;
  logic issue;
  logic space;

  logic read1_valid;
  logic read1_slot;
  logic read1_raw;
  logic read1_first;
  logic read1_last;
  logic read1_single;
  logic [5:0] read1_last_bit;
  logic read2_valid;
  logic read2_slot;
  logic read2_raw;
  logic read2_first;
  logic read2_last;
  logic read2_single;
  logic [5:0] read2_last_bit;

  logic [63:0] write_mask;
  logic [63:0] write_data;
  logic [4:0] write_tags;
  logic [ENTRIES-1:0] entry_enable;
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0][63:0] entry_data;
  logic [ENTRIES-1:0] entry_slot;
  logic [ENTRIES-1:0] entry_raw;
  logic [ENTRIES-1:0] entry_first;
  logic [ENTRIES-1:0] entry_last;
  logic [ENTRIES-1:0] entry_single;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] second_pointer;
  logic [2:0] fill;
  logic half_select;
  logic ahead_in_word;
  logic [31:0] head_bits;
  logic [6:0] head_ahead;
  logic head_first;
  logic head_last;
  logic head_valid_half;
  logic head_take;
  logic half_free;
  logic half_clk;
  logic pop;

  // pick the next chunk to fetch
  always_comb begin
    target_slot = head_slot;
    target_ready = 1'b0;
    if (head_valid && !claimed[head_slot]) begin
      target_ready = slot_captured[head_slot];
    end else if (head_valid && next_valid && !claimed[next_slot]) begin
      target_slot = next_slot;
      target_ready = slot_captured[next_slot];
    end
  end

  assign start = !busy && target_ready;

  // A slot stays claimed until capture drops its captured flag after decode_done, so a head
  // that is popped a few cycles late is never fetched twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        claimed[slot] <= (claimed[slot] && slot_captured[slot]) || (start && target_slot == 1'(slot));
      end
    end
  end

  // walk the words of the chunk
  assign space = (fill + 3'(read1_valid) + 3'(read2_valid)) < 3'(ENTRIES);
  assign issue = busy && space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (issue && fetch_address == fetch_final) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_slot <= target_slot;
      fetch_address <= '0;
    end else if (issue) begin
      fetch_address <= fetch_address + 7'd1;
    end
  end

  // A chunk that ends well before LENGTH outputs its last word and frees its slot while the walk
  // still runs, and the slot's next header must not change the walk's end. The length and mode
  // are therefore held from the start of the walk.
  always_ff @(posedge clk) begin
    if (start) begin
      walk_length <= slot_length[target_slot];
      walk_raw <= slot_raw_mode[target_slot];
    end
  end

  // size the fetch from LENGTH
  assign fetch_length = 13'(walk_length - 14'd1);
  assign fetch_raw = walk_raw;
  assign fetch_final = fetch_raw ? 7'd127 : fetch_length[12:6];
  assign fetch_single = !fetch_raw && !fetch_length[5];
  assign fetch_last_bit = fetch_raw ? 6'd63 : fetch_length[5:0];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      exp_rd_en[slot] = issue && fetch_slot == 1'(slot);
      exp_rd_addr[slot] = fetch_address;
    end
  end

  // track reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= issue;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_slot <= fetch_slot;
    read1_raw <= fetch_raw;
    read1_first <= fetch_address == 7'd0;
    read1_last <= fetch_address == fetch_final;
    read1_single <= fetch_single;
    read1_last_bit <= fetch_last_bit;
    read2_slot <= read1_slot;
    read2_raw <= read1_raw;
    read2_first <= read1_first;
    read2_last <= read1_last;
    read2_single <= read1_single;
    read2_last_bit <= read1_last_bit;
  end

  // Bits at or above LENGTH are ignored, so they read as zero.
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      write_mask[index] = !read2_last || 6'(index) <= read2_last_bit;
    end
  end

  assign write_data = exp_rd_data[read2_slot] & write_mask;
  assign write_tags = {read2_slot, read2_raw, read2_first, read2_last, read2_last && read2_single};

  // write one entry a word
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_enable[entry] = read2_valid && write_pointer == 2'(entry);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    wdec_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    // The entries hold the complement, so the inverted outputs of the scan flops read true.
    logic [63:0] data_n;
    logic [4:0] tags_n;

    always_ff @(posedge entry_clk[entry]) begin
      data_n <= ~write_data;
      tags_n <= ~write_tags;
    end

    assign entry_data[entry] = ~data_n;
    assign {entry_slot[entry], entry_raw[entry], entry_first[entry], entry_last[entry], entry_single[entry]} = ~tags_n;
  end

  // offer the head half-word
  assign second_pointer = read_pointer + 2'd1;
  assign ahead_in_word = !half_select && !entry_single[read_pointer];
  assign head_bits = half_select ? entry_data[read_pointer][63:32] : entry_data[read_pointer][31:0];
  assign head_first = entry_first[read_pointer] && !half_select;
  assign head_last = entry_last[read_pointer] && (half_select || entry_single[read_pointer]);
  assign head_valid_half = fill != 3'd0 && (ahead_in_word || head_last || fill >= 3'd2);

  always_comb begin
    if (head_last) begin
      head_ahead = '0;
    end else if (ahead_in_word) begin
      head_ahead = entry_data[read_pointer][38:32];
    end else begin
      head_ahead = entry_data[second_pointer][6:0];
    end
  end

  assign head_take = half_free && head_valid_half;
  assign pop = head_take && (half_select || entry_single[read_pointer]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      half_select <= 1'b0;
    end else begin
      if (read2_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill + 3'(read2_valid) - 3'(pop);
      if (head_take) begin
        half_select <= !pop;
      end
    end
  end

  // register the half-word for the length decode
  assign half_free = !half_valid || half_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else if (half_free) begin
      half_valid <= head_valid_half;
    end
  end

  wdec_clock_gate u_half_gate (
    .clk(clk),
    .enable(half_free && head_valid_half),
    .test_enable(scan_en),
    .gated_clk(half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_bits <= head_bits;
    half_ahead <= head_ahead;
    half_slot <= entry_slot[read_pointer];
    half_raw <= entry_raw[read_pointer];
    half_first <= head_first;
    half_last <= head_last;
  end

endmodule
