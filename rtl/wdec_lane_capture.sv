// Lane input capture

module wdec_lane_capture
  import wdec_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // beat buffers
  input  logic [LANE_BEAT_BUFFERS-1:0]             entry_valid,
  input  logic [LANE_BEAT_BUFFERS-1:0][2:0]        entry_kind,
  input  logic [LANE_BEAT_BUFFERS-1:0]             entry_raw,
  input  logic [LANE_BEAT_BUFFERS-1:0]             entry_exp,
  input  logic [LANE_BEAT_BUFFERS-1:0]             entry_barrier,
  input  logic [LANE_BEAT_BUFFERS-1:0]             entry_slot,
  input  logic [LANE_BEAT_BUFFERS-1:0][3:0]        entry_table,
  input  logic [LANE_BEAT_BUFFERS-1:0][LANE_BEAT_BUFFERS-1:0] entry_older,
  input  logic [LANE_BEAT_BUFFERS-1:0][63:0]       entry_word,
  output logic [LANE_BEAT_BUFFERS-1:0]             entry_shift,
  output logic [LANE_BEAT_BUFFERS-1:0]             entry_free,

  // raw plane and exponent stream writes
  output logic [1:0]                               raw_write,
  output logic [6:0]                               raw_write_addr,
  output logic [63:0]                              raw_write_data,
  output logic [1:0]                               exp_write,
  output logic [6:0]                               exp_write_addr,
  output logic [63:0]                              exp_write_data,

  // table store port
  output logic                                     table_enable,
  output logic                                     table_write,
  output logic [6:0]                               table_addr,
  output logic [63:0]                              table_write_data,
  input  logic [63:0]                              table_read_data,

  // slot table copy
  output logic                                     copy_valid,
  output logic                                     copy_slot,
  output logic [2:0]                               copy_word,
  output logic [63:0]                              copy_data,

  // slot events and parameters
  output logic                                     header_valid,
  output logic                                     header_slot,
  output logic                                     abort_valid,
  output logic                                     abort_slot,
  output logic [1:0]                               slot_filled,
  output logic [1:0]                               slot_raw_mode,
  output logic [1:0][LENGTH_BITS-1:0]              slot_length,
  output logic [1:0][ROW_BITS-1:0]                 slot_base
);

  localparam int ENTRIES = LANE_BEAT_BUFFERS;

  // entry classes
  logic [ENTRIES-1:0]            is_raw;
  logic [ENTRIES-1:0]            is_exp;
  logic [ENTRIES-1:0]            is_control;
  logic [ENTRIES-1:0]            is_barrier;
  logic [ENTRIES-1:0]            is_oldest;
  logic [ENTRIES-1:0]            raw_ready;
  logic [ENTRIES-1:0]            exp_ready;
  logic [ENTRIES-1:0]            raw_pick;
  logic [ENTRIES-1:0]            exp_pick;
  logic [ENTRIES-1:0]            control_pick;

  // raw and exponent engines, each owning one buffer
  logic [ENTRIES-1:0]            raw_owner;
  logic [ENTRIES-1:0]            raw_select;
  logic [ENTRIES-1:0]            exp_select;
  logic [ENTRIES-1:0]            control_select;
  logic                          raw_slot;
  logic [2:0]                    raw_part;
  logic                          raw_busy;
  logic                          raw_finish;
  logic                          raw_start;
  logic [ENTRIES-1:0]            exp_owner;
  logic                          exp_slot;
  logic [2:0]                    exp_part;
  logic                          exp_busy;
  logic                          exp_finish;
  logic                          exp_start;
  logic [1:0][7:0]               raw_words;
  logic [1:0][7:0]               exp_words;

  // control engine
  logic                          control_busy;
  logic                          control_header;
  logic [ENTRIES-1:0]            control_owner;
  logic [3:0]                    control_count;
  logic [3:0]                    control_table;
  logic                          control_slot;
  logic                          control_raw;
  logic                          control_finish;
  logic                          control_idle;
  logic                          start_header;
  logic                          start_table;
  logic                          start_abort;
  logic                          picked_slot;
  logic [63:0]                   picked_word;
  logic [3:0]                    picked_table;
  logic                          picked_raw;

  // table copy pipeline
  logic                          read_valid;
  logic                          read_slot;
  logic [2:0]                    read_word;
  logic                          read_raw;
  logic                          return_valid;
  logic                          return_slot;
  logic [2:0]                    return_word;
  logic                          return_raw;

  // slot state
  logic [1:0][4:0]               slot_exp_beats;
  logic [1:0]                    slot_copied;
  logic                          header_raw;
  logic [LENGTH_BITS-1:0]        header_length;
  logic [ROW_BITS-1:0]           header_base;

  // classify waiting entries
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      is_raw[entry] = entry_valid[entry] && entry_raw[entry];
      is_exp[entry] = entry_valid[entry] && entry_exp[entry];
      is_control[entry] = entry_valid[entry] && !entry_raw[entry] && !entry_exp[entry];
      is_barrier[entry] = entry_valid[entry] && entry_barrier[entry];
      is_oldest[entry] = (entry_older[entry] & entry_valid) == '0;
    end
  end

  // A payload beat waits for every older header or abort, so the slot it writes has been
  // opened by its own header.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      raw_ready[entry] = is_raw[entry] && !raw_owner[entry] && (entry_older[entry] & is_barrier) == '0;
      exp_ready[entry] = is_exp[entry] && !exp_owner[entry] && (entry_older[entry] & is_barrier) == '0;
    end
  end

  // An abort waits until it is the oldest beat in the lane, so no payload of the
  // cancelled chunk is still being written when a new header reopens the slot.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      raw_pick[entry] = raw_ready[entry] && (entry_older[entry] & raw_ready) == '0;
      exp_pick[entry] = exp_ready[entry] && (entry_older[entry] & exp_ready) == '0;
      control_pick[entry] = is_control[entry]
                         && (entry_older[entry] & is_control) == '0
                         && (entry_kind[entry] != KIND_ABORT || is_oldest[entry]);
    end
  end

  // start beats back to back
  assign raw_busy = raw_owner != '0;
  assign exp_busy = exp_owner != '0;
  assign raw_finish = raw_busy && raw_part == 3'd7;
  assign exp_finish = exp_busy && exp_part == 3'd7;
  assign raw_start = !raw_busy || raw_finish;
  assign exp_start = !exp_busy || exp_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_owner <= '0;
      raw_part <= '0;
    end else if (raw_start) begin
      raw_owner <= raw_pick;
      raw_part <= '0;
    end else begin
      raw_part <= raw_part + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_owner <= '0;
      exp_part <= '0;
    end else if (exp_start) begin
      exp_owner <= exp_pick;
      exp_part <= '0;
    end else begin
      exp_part <= exp_part + 3'd1;
    end
  end

  // note the slot of each new beat
  always_ff @(posedge clk) begin
    if (raw_start) begin
      raw_slot <= (raw_pick & entry_slot) != '0;
    end
    if (exp_start) begin
      exp_slot <= (exp_pick & entry_slot) != '0;
    end
  end

  // Each engine keeps a second copy of its owner flags to select the 64-bit write
  // data, so the control logic does not carry that fanout.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_select <= '0;
      exp_select <= '0;
      control_select <= '0;
    end else begin
      if (raw_start) begin
        raw_select <= raw_pick;
      end
      if (exp_start) begin
        exp_select <= exp_pick;
      end
      if (start_table) begin
        control_select <= control_pick;
      end
    end
  end

  // drive the raw and exponent SRAM writes
  always_comb begin
    raw_write = '0;
    raw_write[raw_slot] = raw_busy;
    raw_write_addr = raw_words[raw_slot][6:0];
    raw_write_data = '0;
    exp_write = '0;
    exp_write[exp_slot] = exp_busy;
    exp_write_addr = exp_words[exp_slot][6:0];
    exp_write_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      raw_write_data = raw_write_data | (entry_word[entry] & {64{raw_select[entry]}});
      exp_write_data = exp_write_data | (entry_word[entry] & {64{exp_select[entry]}});
    end
  end

  // Control beats start only on an idle engine, a cycle after the last one finished.
  // They are rare, and this keeps the finish logic out of the selection path.
  assign control_finish = control_busy && control_count == (control_header ? 4'd8 : 4'd7);
  assign control_idle = !control_busy;

  // decode the picked control beat
  always_comb begin
    start_header = 1'b0;
    start_table = 1'b0;
    start_abort = 1'b0;
    picked_slot = 1'b0;
    picked_word = '0;
    picked_table = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (control_pick[entry] && control_idle) begin
        start_header = start_header | (entry_kind[entry] == KIND_HEADER);
        start_table = start_table | (entry_kind[entry] == KIND_TABLE);
        start_abort = start_abort | (entry_kind[entry] == KIND_ABORT);
      end
      picked_slot = picked_slot | (control_pick[entry] & entry_slot[entry]);
      picked_word = picked_word | (entry_word[entry] & {64{control_pick[entry]}});
      picked_table = picked_table | (entry_table[entry] & {4{control_pick[entry]}});
    end
    picked_raw = picked_word[MODE_LSB +: 2] == MODE_RAW;
  end

  // step the control engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_busy <= 1'b0;
      control_header <= 1'b0;
      control_owner <= '0;
      control_count <= '0;
    end else if (start_header) begin
      control_busy <= 1'b1;
      control_header <= 1'b1;
      control_owner <= '0;
      control_count <= '0;
    end else if (start_table) begin
      control_busy <= 1'b1;
      control_header <= 1'b0;
      control_owner <= control_pick;
      control_count <= '0;
    end else if (control_finish) begin
      control_busy <= 1'b0;
      control_owner <= '0;
    end else if (control_busy) begin
      control_count <= control_count + 4'd1;
    end
  end

  // keep the table index, slot and mode of the control beat
  always_ff @(posedge clk) begin
    if (start_header) begin
      control_table <= picked_word[TABLE_LSB +: 4];
      control_slot <= picked_slot;
      control_raw <= picked_raw;
    end else if (start_table) begin
      control_table <= picked_table;
    end
  end

  // drive the table store port
  always_comb begin
    table_enable = control_busy && (!control_header || control_count <= 4'd6);
    table_write = !control_header;
    table_addr = {control_table, control_count[2:0]};
    table_write_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      table_write_data = table_write_data | (entry_word[entry] & {64{control_select[entry]}});
    end
  end

  // free and shift buffers
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_shift[entry] = raw_owner[entry] || exp_owner[entry] || control_owner[entry];
      entry_free[entry] = (raw_owner[entry] && raw_finish)
                       || (exp_owner[entry] && exp_finish)
                       || (control_owner[entry] && control_finish)
                       || (control_pick[entry] && control_idle && entry_kind[entry] != KIND_TABLE);
    end
  end

  // follow table reads to their data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_valid <= control_busy && control_header && control_count <= 4'd6;
      return_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= control_slot;
    read_word <= control_count[2:0];
    read_raw <= control_raw;
    return_slot <= read_slot;
    return_word <= read_word;
    return_raw <= read_raw;
  end

  // Raw-mode chunks take a zero table, because their table index may name a table
  // that was never loaded.
  assign copy_valid = return_valid;
  assign copy_slot = return_slot;
  assign copy_word = return_word;
  assign copy_data = return_raw ? '0 : table_read_data;

  // The header and abort events take effect a cycle after the pick, from registered
  // fields, which keeps the pick off the wide slot register enables. No payload of a
  // new chunk is written before its slot is cleared, and the control engine stays busy
  // long after a header, so no abort meets it in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      abort_valid <= 1'b0;
    end else begin
      header_valid <= start_header;
      abort_valid <= start_abort;
    end
  end

  always_ff @(posedge clk) begin
    header_slot <= picked_slot;
    abort_slot <= picked_slot;
    header_raw <= picked_raw;
    header_length <= picked_word[LENGTH_LSB +: LENGTH_BITS];
    header_base <= picked_word[BASE_LSB +: ROW_BITS];
  end

  // take the header fields
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (header_valid && header_slot == slot[0]) begin
        slot_raw_mode[slot] <= header_raw;
        slot_length[slot] <= header_length;
        slot_base[slot] <= header_base;
      end
    end
  end

  // count written SRAM words and copied table words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_words <= '0;
      exp_words <= '0;
      slot_copied <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (header_valid && header_slot == slot[0]) begin
          raw_words[slot] <= '0;
          exp_words[slot] <= '0;
        end else begin
          if (raw_busy && raw_slot == slot[0]) begin
            raw_words[slot] <= raw_words[slot] + 8'd1;
          end
          if (exp_busy && exp_slot == slot[0]) begin
            exp_words[slot] <= exp_words[slot] + 8'd1;
          end
        end
        if (header_valid && header_slot == slot[0]) begin
          slot_copied[slot] <= 1'b0;
        end else if (return_valid && return_slot == slot[0] && return_word == 3'd6) begin
          slot_copied[slot] <= 1'b1;
        end
      end
    end
  end

  // Flag slots whose beats and table are all in place. Lengths reach the lane already
  // checked (at most 8,192 bits), so the exponent beat count fits 5 bits.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_exp_beats[slot] = slot_length[slot][LENGTH_BITS-1:9] + {4'd0, slot_length[slot][8:0] != 9'd0};
      if (slot_raw_mode[slot]) begin
        slot_exp_beats[slot] = 5'(RAW_BEATS);
      end
      slot_filled[slot] = raw_words[slot] == 8'd128
                       && exp_words[slot] == {slot_exp_beats[slot], 3'd0}
                       && slot_copied[slot];
    end
  end

endmodule
