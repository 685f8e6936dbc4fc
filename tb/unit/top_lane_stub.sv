// Lane model for top benches

`timescale 1ps/1ps

module wdec_lane
  import wdec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,
  input  logic                        bc_valid,
  input  logic [2:0]                  bc_kind,
  input  logic                        bc_slot,
  input  logic [BEAT_BITS-1:0]        bc_data,
  input  logic [1:0]                  bc_hold,
  output logic                        bc_credit,
  output logic                        mw_valid,
  output logic [WORD_BITS-1:0]        mw_data,
  output logic [ROW_BITS-1:0]         mw_addr,
  output logic                        mw_slot,
  output logic                        mw_last,
  input  logic                        mw_ready,
  output logic                        st_error
);

  typedef struct {
    logic [2:0]           kind;
    logic                 slot;
    logic [BEAT_BITS-1:0] data;
  } beat_t;

  typedef struct {
    logic [WORD_BITS-1:0] data;
    logic [ROW_BITS-1:0]  addr;
    logic                 slot;
    logic                 first;
    logic                 last;
  } word_t;

  // pacing, from plusargs
  int beat_cycles = 8;
  int word_cycles = 8;

  initial begin
    void'($value$plusargs("lane_beat_cycles=%d", beat_cycles));
    void'($value$plusargs("lane_word_cycles=%d", word_cycles));
  end

  // port registers, as in the lane
  logic                 lane_rst_n;
  logic                 beat_valid;
  logic [2:0]           beat_kind;
  logic                 beat_slot;
  logic [BEAT_BITS-1:0] beat_data;
  logic [1:0]           hold;
  logic                 take;
  logic                 offered;
  logic                 transfer_before;

  always @(posedge clk) begin
    lane_rst_n <= rst_n;
    beat_valid <= bc_valid;
    beat_kind <= bc_kind;
    beat_slot <= bc_slot;
    beat_data <= bc_data;
    hold <= bc_hold;
    take <= mw_ready;
  end

  assign scan_out = '0;

  // model state
  beat_t beats[$];
  word_t words[$];
  int    order[$];
  int    drain_count;
  int    word_timer;
  int    word_index;
  bit    slot_active[2];
  bit    slot_captured[2];
  bit    slot_mismatch[2];
  int    slot_serial[2];
  int    slot_base[2];
  int    slot_exp_beats[2];
  int    slot_next[2];
  bit    table_loaded[16];
  int    errors;

  function automatic void fail(string message);
    errors++;
    $error("%m: %s", message);
  endfunction

  // apply one beat in arrival order
  function automatic void apply(beat_t beat);
    int slot;
    int length;
    int kind_expected;
    slot = beat.slot;
    case (beat.kind)
      KIND_HEADER: begin
        if (slot_active[slot]) begin
          fail($sformatf("header for busy slot %0d", slot));
        end
        length = int'(beat.data[LENGTH_LSB +: LENGTH_BITS]);
        if (beat.data[MODE_LSB +: 2] == MODE_HUFFMAN && !table_loaded[beat.data[TABLE_LSB +: 4]]) begin
          fail($sformatf("header names table %0d, never loaded here", beat.data[TABLE_LSB +: 4]));
        end
        slot_active[slot] = 1'b1;
        slot_captured[slot] = 1'b0;
        slot_mismatch[slot] = beat.data[64];
        slot_serial[slot] = int'(beat.data[63:48]);
        slot_base[slot] = int'(beat.data[BASE_LSB +: ROW_BITS]);
        slot_exp_beats[slot] = (length + 511) / 512;
        slot_next[slot] = 1;
        order.push_back(slot);
      end
      KIND_RAW, KIND_EXP: begin
        if (!slot_active[slot] || slot_captured[slot]) begin
          fail($sformatf("payload beat for idle slot %0d", slot));
        end else begin
          if (slot_next[slot] <= 2 * slot_exp_beats[slot] && slot_next[slot] % 2 == 0) begin
            kind_expected = KIND_EXP;
          end else begin
            kind_expected = KIND_RAW;
          end
          if (int'(beat.kind) != kind_expected) begin
            fail($sformatf("beat %0d of chunk %0d has kind %0d, expected %0d", slot_next[slot],
                           slot_serial[slot], beat.kind, kind_expected));
          end
          if (int'(beat.data[15:0]) != slot_serial[slot] || int'(beat.data[21:16]) != slot_next[slot]) begin
            fail($sformatf("beat %0d of chunk %0d carries beat %0d of chunk %0d", slot_next[slot],
                           slot_serial[slot], beat.data[21:16], beat.data[15:0]));
          end
          slot_next[slot]++;
          if (slot_next[slot] > 16 + slot_exp_beats[slot]) begin
            slot_captured[slot] = 1'b1;
          end
        end
      end
      KIND_ABORT: begin
        if (!slot_active[slot] || slot_captured[slot]) begin
          fail($sformatf("abort for slot %0d, which is not capturing", slot));
        end
        slot_active[slot] = 1'b0;
        foreach (order[position]) begin
          if (order[position] == slot) begin
            order.delete(position);
            break;
          end
        end
      end
      KIND_TABLE: begin
        table_loaded[beat.data[TABLE_INDEX_LSB +: 4]] = 1'b1;
      end
      default: begin
        fail($sformatf("unknown beat kind %0d", beat.kind));
      end
    endcase
  endfunction

  // beat buffers, decode and the word offer
  always @(posedge clk) begin
    word_t word;
    bit    taken;
    int    slot;
    if (!lane_rst_n) begin
      beats.delete();
      words.delete();
      order.delete();
      drain_count = 0;
      word_timer = 0;
      word_index = 0;
      slot_active = '{default: 1'b0};
      slot_captured = '{default: 1'b0};
      table_loaded = '{default: 1'b0};
      bc_credit <= 1'b0;
      st_error <= 1'b0;
      mw_valid <= 1'b0;
      offered <= 1'b0;
      transfer_before <= 1'b0;
    end else begin
      bc_credit <= 1'b0;
      st_error <= 1'b0;

      // check the take strobe rule
      if (mw_ready && transfer_before) begin
        fail("mw_ready raised in the cycle after a transfer");
      end
      transfer_before <= mw_valid && mw_ready;

      // take in a beat
      if (beat_valid) begin
        beats.push_back('{kind: beat_kind, slot: beat_slot, data: beat_data});
        if (beats.size() > LANE_BEAT_BUFFERS) begin
          fail("beat arrived with every beat buffer full");
        end
      end

      // drain the oldest beat buffer
      if (beats.size() > 0) begin
        drain_count++;
        if (drain_count >= beat_cycles) begin
          apply(beats.pop_front());
          drain_count = 0;
          bc_credit <= 1'b1;
        end
      end

      // the offered word was taken in the previous cycle
      taken = take && offered;
      if (taken) begin
        void'(words.pop_front());
      end

      // decode the oldest captured chunk into two word buffers
      if (order.size() > 0 && slot_captured[order[0]] && words.size() < 2) begin
        word_timer++;
        if (word_timer >= word_cycles) begin
          slot = order[0];
          word.data = {8{16'(slot_serial[slot]), 16'(word_index), 16'(slot_base[slot]), 16'hD0D0}};
          word.addr = 16'(slot_base[slot] + word_index);
          word.slot = 1'(slot);
          word.first = word_index == 0;
          word.last = word_index == 31;
          words.push_back(word);
          word_timer = 0;
          word_index++;
          if (word_index == 32) begin
            word_index = 0;
            void'(order.pop_front());
            slot_active[slot] = 1'b0;
            st_error <= slot_mismatch[slot];
          end
        end
      end

      // offer the oldest word unless it opens a held chunk
      offered <= mw_valid;
      if (!(mw_valid && !taken)) begin
        if (words.size() > 0) begin
          mw_valid <= !(words[0].first && hold[words[0].slot]);
          mw_data <= words[0].data;
          mw_addr <= words[0].addr;
          mw_slot <= words[0].slot;
          mw_last <= words[0].last;
        end else begin
          mw_valid <= 1'b0;
        end
      end
    end
  end

endmodule
