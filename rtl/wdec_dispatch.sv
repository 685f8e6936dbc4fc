// Chunk dispatcher

module wdec_dispatch #(
  parameter int NUM_LANES = wdec_pkg::NUM_LANES
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           beat_valid,
  input  logic [wdec_pkg::BEAT_BITS-1:0] beat_data,
  input  logic                           beat_last,
  input  logic [wdec_pkg::TID_BITS-1:0]  beat_tid,
  output logic                           beat_ready,
  input  logic                           beat_queued,
  input  logic                           tbl_valid,
  input  logic [wdec_pkg::BEAT_BITS-1:0] tbl_data,
  output logic                           tbl_accept,
  output logic [15:0]                    table_valid,
  input  logic [NUM_LANES-1:0]           credit_return,
  input  logic                           done_valid,
  input  logic [3:0]                     done_slot,
  output logic [NUM_LANES-1:0]           bc_select,
  output logic [2:0]                     bc_kind,
  output logic                           bc_slot,
  output logic [wdec_pkg::BEAT_BITS-1:0] bc_data,
  output logic [2*NUM_LANES-1:0]         bc_hold,
  output logic [NUM_LANES-1:0]           bc_idle,
  output logic                           s_axis_credit,
  output logic [5:0]                     error_event,
  output logic                           chunk_drop_event,
  output logic                           chunk_done_event
);

  import wdec_pkg::*;

  localparam int SLOTS = 2 * NUM_LANES;
  localparam int TIDS = 1 << TID_BITS;

  // header fields
  logic [7:0]              header_tag;
  logic [1:0]              header_mode;
  logic [3:0]              header_table;
  logic [LENGTH_BITS-1:0]  header_length;
  logic [ROW_BITS-1:0]     header_base;
  logic [4:0]              header_exp_beats;

  assign header_tag = beat_data[TAG_LSB +: 8];
  assign header_mode = beat_data[MODE_LSB +: 2];
  assign header_table = beat_data[TABLE_LSB +: 4];
  assign header_length = beat_data[LENGTH_LSB +: LENGTH_BITS];
  assign header_base = beat_data[BASE_LSB +: ROW_BITS];
  assign header_exp_beats = header_length[13:9] + {4'd0, |header_length[8:0]};

  // packet state of each TID
  logic [TIDS-1:0]         tid_active;
  logic [TIDS-1:0]         tid_discard;
  logic [TIDS-1:0][2:0]    tid_lane;
  logic [TIDS-1:0]         tid_slot;
  logic [TIDS-1:0][5:0]    tid_index;
  logic [TIDS-1:0][4:0]    tid_exp_beats;
  logic [TIDS-1:0]         tid_next_exp;
  logic [TIDS-1:0]         tid_next_last;

  // slot state
  logic [SLOTS-1:0]                  busy;
  logic [SLOTS-1:0][ROW_BITS-1:0]    base;
  logic [SLOTS-1:0][SLOTS-1:0]       wait_mask;
  logic [2:0]                        last_lane;
  logic                              free_found;
  logic [2:0]                        free_lane;
  logic                              free_slot;
  logic                              pick_fresh;
  logic [SLOTS-1:0]                  release_slot;
  logic                              dropped;
  logic                              completed;

  // beat credits and table injection
  logic [NUM_LANES-1:0][2:0]         credit;
  logic [NUM_LANES-1:0]              credit_ready;
  logic                              inject;
  logic                              inject_request;
  logic                              table_seen;
  logic                              table_pending;
  logic                              ahead_counted;
  logic [1:0]                        ahead_left;
  logic                              ahead_clear;

  // chunk credit queue
  logic [4:0]                        credit_pending;

  // state of the beat's TID
  logic                    entry_active;
  logic                    entry_discard;
  logic [2:0]              entry_lane;
  logic                    entry_slot;
  logic                    entry_next_exp;
  logic                    entry_next_last;

  assign entry_active = tid_active[beat_tid];
  assign entry_discard = tid_discard[beat_tid];
  assign entry_lane = tid_lane[beat_tid];
  assign entry_slot = tid_slot[beat_tid];
  assign entry_next_exp = tid_next_exp[beat_tid];
  assign entry_next_last = tid_next_last[beat_tid];

  // header checks, in the order of the error bits
  logic       bad_tag;
  logic       bad_mode;
  logic       bad_table;
  logic       bad_length;
  logic [4:0] header_error;
  logic       header_bad;

  assign bad_tag = header_tag != HEADER_TAG;
  assign bad_mode = header_mode[1];
  assign bad_table = (header_mode == MODE_HUFFMAN) && !table_valid[header_table];

  always_comb begin
    if (header_mode == MODE_RAW) begin
      bad_length = header_length != LENGTH_BITS'(MAX_LENGTH);
    end else begin
      bad_length = (header_length < LENGTH_BITS'(MIN_HUFFMAN_LENGTH)) || (header_length > LENGTH_BITS'(MAX_LENGTH));
    end
  end

  assign header_error[ERR_BAD_TAG] = bad_tag;
  assign header_error[ERR_BAD_MODE] = !bad_tag && bad_mode;
  assign header_error[ERR_BAD_TABLE] = !bad_tag && !bad_mode && bad_table;
  assign header_error[ERR_BAD_LENGTH] = !bad_tag && !bad_mode && !bad_table && bad_length;
  assign header_bad = bad_tag || bad_mode || bad_table || bad_length;
  assign header_error[ERR_EARLY_TLAST] = !header_bad && beat_last;

  // Pick the round-robin slot for the next cycle from the state left after this
  // cycle's releases. A header that finds the pick stale, because a slot was assigned
  // in this cycle, waits one cycle, so the decision never waits on the search.
  logic [SLOTS-1:0]     busy_left;
  logic [NUM_LANES-1:0] lane_free;
  logic [NUM_LANES-1:0] lane_after_last;
  logic                 upper_found;
  logic                 any_found;
  logic [2:0]           pick_lane;
  logic                 pick_slot;
  logic [NUM_LANES-1:0] lane_pick;
  logic [NUM_LANES-1:0] upper_pick;
  logic [NUM_LANES-1:0] any_pick;

  assign busy_left = busy & ~release_slot;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_free[lane] = !(busy_left[2 * lane] && busy_left[2 * lane + 1]);
      lane_after_last[lane] = 3'(lane) > last_lane;
    end
    upper_pick = (lane_free & lane_after_last) & ~((lane_free & lane_after_last) - NUM_LANES'(1));
    any_pick = lane_free & ~(lane_free - NUM_LANES'(1));
    upper_found = |(lane_free & lane_after_last);
    any_found = |lane_free;
    lane_pick = upper_found ? upper_pick : any_pick;
    pick_lane = '0;
    pick_slot = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_pick[lane]) begin
        pick_lane = pick_lane | 3'(lane);
        pick_slot = pick_slot | busy_left[2 * lane];
      end
    end
  end

  // decide on the beat at the head
  logic       is_header;
  logic       streaming;
  logic       header_good;
  logic       early_last;
  logic       late_last;
  logic [2:0] target_lane;
  logic       target_slot;
  logic [3:0] target_id;
  logic       needs_lane;
  logic       stall;
  logic       take;
  logic       emit;
  logic       assign_slot;
  logic       drop_release;
  logic       drop;
  logic [2:0] emit_kind;

  assign is_header = !entry_active;
  assign streaming = entry_active && !entry_discard;
  assign header_good = is_header && !header_bad && !beat_last;
  assign early_last = streaming && beat_last && !entry_next_last;
  assign late_last = streaming && !beat_last && entry_next_last;
  assign target_lane = entry_active ? entry_lane : free_lane;
  assign target_slot = entry_active ? entry_slot : free_slot;
  assign target_id = {target_lane, target_slot};
  assign needs_lane = header_good || streaming;

  // Lane numbers are three bits wide for up to eight lanes: absent lanes read as having no credit,
  // so that no index reaches past the credit register.
  logic [7:0] credit_ready_any;
  assign credit_ready_any = 8'(credit_ready);

  // A waiting header holds the stream, so every TID behind it waits as well.
  assign stall = inject_request
                 || inject
                 || (needs_lane && !credit_ready_any[target_lane])
                 || (header_good && !(free_found && pick_fresh));
  assign beat_ready = !stall;
  assign take = beat_valid && !stall;
  assign emit = take && needs_lane;
  assign assign_slot = take && header_good;
  assign drop_release = take && (early_last || late_last);
  assign drop = drop_release || (take && is_header && !header_good);

  always_comb begin
    if (header_good) begin
      emit_kind = KIND_HEADER;
    end else if (early_last || late_last) begin
      emit_kind = KIND_ABORT;
    end else if (entry_next_exp) begin
      emit_kind = KIND_EXP;
    end else begin
      emit_kind = KIND_RAW;
    end
  end

  // keep the pick for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_found <= 1'b0;
      free_lane <= '0;
      free_slot <= 1'b0;
      pick_fresh <= 1'b0;
    end else begin
      free_found <= any_found;
      free_lane <= pick_lane;
      free_slot <= pick_slot;
      pick_fresh <= !assign_slot;
    end
  end

  // Each TID steps its own position, so no step waits on the TID lookup. Beat i+1 is
  // an exponent beat when i+1 <= 2E and i+1 is even, and the last when i+1 = 16 + E.
  logic [TIDS-1:0][5:0] step_index;
  logic [TIDS-1:0]      step_exp;
  logic [TIDS-1:0]      step_last;

  always_comb begin
    for (int tid = 0; tid < TIDS; tid++) begin
      step_index[tid] = tid_index[tid] + 6'd1;
      step_exp[tid] = (tid_index[tid] < {tid_exp_beats[tid], 1'b0}) && tid_index[tid][0];
      step_last[tid] = tid_index[tid] == (6'd15 + {1'b0, tid_exp_beats[tid]});
    end
  end

  // update the TID state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tid_active <= '0;
      tid_discard <= '0;
      tid_lane <= '0;
      tid_slot <= '0;
      tid_index <= '0;
      tid_exp_beats <= '0;
      tid_next_exp <= '0;
      tid_next_last <= '0;
    end else begin
      for (int tid = 0; tid < TIDS; tid++) begin
        if (take && (beat_tid == TID_BITS'(tid))) begin
          if (header_good) begin
            tid_active[tid] <= 1'b1;
            tid_discard[tid] <= 1'b0;
            tid_lane[tid] <= free_lane;
            tid_slot[tid] <= free_slot;
            tid_index[tid] <= 6'd1;
            tid_exp_beats[tid] <= header_exp_beats;
            tid_next_exp[tid] <= 1'b0;
            tid_next_last[tid] <= 1'b0;
          end else if (is_header) begin
            tid_active[tid] <= !beat_last;
            tid_discard[tid] <= !beat_last;
          end else if (beat_last) begin
            tid_active[tid] <= 1'b0;
            tid_discard[tid] <= 1'b0;
          end else if (late_last) begin
            tid_discard[tid] <= 1'b1;
          end else begin
            tid_index[tid] <= step_index[tid];
            tid_next_exp[tid] <= step_exp[tid];
            tid_next_last[tid] <= step_last[tid];
          end
        end
      end
    end
  end

  // Releases, from completions and from drops after a slot was taken, act one cycle
  // late from a decoded register, so they stay off the path of the stream decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_slot <= '0;
      dropped <= 1'b0;
      completed <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        release_slot[slot] <= (done_valid && (done_slot == 4'(slot))) || (drop_release && (target_id == 4'(slot)));
      end
      dropped <= drop;
      completed <= done_valid;
    end
  end

  // Rows overlap when the bases fall in one 32-row block, or in neighbouring blocks
  // with the lower base's row offset above the higher one's. This avoids a subtractor
  // per slot.
  logic [10:0]      block_above;
  logic [10:0]      block_below;
  logic [SLOTS-1:0] overlap;

  assign block_above = header_base[15:5] + 11'd1;
  assign block_below = header_base[15:5] - 11'd1;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      overlap[slot] = (base[slot][15:5] == header_base[15:5])
                      || ((base[slot][15:5] == block_below) && (header_base[4:0] < base[slot][4:0]))
                      || ((base[slot][15:5] == block_above) && (base[slot][4:0] < header_base[4:0]));
    end
  end

  // busy slots, wait masks and hold levels
  logic [SLOTS-1:0]            busy_next;
  logic [SLOTS-1:0][SLOTS-1:0] wait_mask_next;
  logic [SLOTS-1:0]            hold_next;
  logic [SLOTS-1:0]            new_mask;
  logic                        new_hold;
  logic [SLOTS-1:0]            assign_row;

  // The new chunk's mask and hold are formed beside the decision and picked late.
  assign new_mask = overlap & busy_left;
  assign new_hold = |new_mask;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      assign_row[slot] = assign_slot && (target_id == 4'(slot));
      if (assign_row[slot]) begin
        busy_next[slot] = 1'b1;
        wait_mask_next[slot] = new_mask;
        hold_next[slot] = new_hold;
      end else begin
        busy_next[slot] = busy_left[slot];
        wait_mask_next[slot] = release_slot[slot] ? '0 : (wait_mask[slot] & ~release_slot);
        hold_next[slot] = !release_slot[slot] && (|(wait_mask[slot] & ~release_slot));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      wait_mask <= '0;
      last_lane <= 3'(NUM_LANES - 1);
    end else begin
      busy <= busy_next;
      wait_mask <= wait_mask_next;
      if (assign_slot) begin
        last_lane <= free_lane;
      end
    end
  end

  // record the base of a new chunk
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (assign_row[slot]) begin
        base[slot] <= header_base;
      end
    end
  end

  // beat credits, four per lane
  logic [NUM_LANES-1:0]      credit_take;
  logic [NUM_LANES-1:0][2:0] credit_next;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      credit_take[lane] = inject || (emit && (target_lane == 3'(lane)));
      credit_next[lane] = credit[lane] + {2'd0, credit_return[lane]} - {2'd0, credit_take[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        credit[lane] <= 3'(LANE_BEAT_BUFFERS);
      end
      credit_ready <= '1;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        credit[lane] <= credit_next[lane];
        credit_ready[lane] <= credit_next[lane] != 3'd0;
      end
    end
  end

  // A header that transferred at the port before the TABLE_LOAD write must copy the old
  // table, but it can still wait in the input skid buffer when the load reaches clk. The
  // beats held there at that point are therefore passed on before the injection.
  assign table_pending = tbl_valid && !table_seen && !inject;
  assign ahead_clear = ahead_counted ? ahead_left == 2'd0 : !beat_valid && !beat_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_counted <= 1'b0;
      ahead_left <= '0;
    end else if (!table_pending) begin
      ahead_counted <= 1'b0;
    end else if (!ahead_counted) begin
      ahead_counted <= 1'b1;
      ahead_left <= 2'(beat_valid) + 2'(beat_queued) - 2'(take);
    end else if (take && ahead_left != 2'd0) begin
      ahead_left <= ahead_left - 2'd1;
    end
  end

  // Inject a staged table. The request cycle blocks the stream, so the credits seen in
  // it are still there in the injection cycle. The loader drops tbl_valid after the
  // accept pulse, and a table is not taken twice before it does.
  assign inject_request = table_pending && ahead_clear && (&credit_ready);
  assign tbl_accept = inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= 1'b0;
      table_seen <= 1'b0;
      table_valid <= '0;
    end else begin
      inject <= inject_request;
      table_seen <= tbl_valid && (table_seen || inject);
      if (inject) begin
        table_valid[tbl_data[TABLE_INDEX_LSB +: 4]] <= 1'b1;
      end
    end
  end

  // first column's broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_select <= '0;
      bc_kind <= KIND_HEADER;
      bc_slot <= 1'b0;
      bc_hold <= '0;
      bc_idle <= '1;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        bc_select[lane] <= inject || (emit && (target_lane == 3'(lane)));
        bc_idle[lane] <= !(busy_next[2 * lane] || busy_next[2 * lane + 1]);
      end
      bc_kind <= inject ? KIND_TABLE : emit_kind;
      bc_slot <= target_slot;
      bc_hold <= hold_next;
    end
  end

  // The data register follows the head beat, so its load needs no late decision.
  logic data_clk;

  wdec_clock_gate u_data_gate (
    .clk(clk),
    .enable(beat_valid || inject),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    bc_data <= inject ? tbl_data : beat_data;
  end

  // chunk credits, queued and returned one a cycle
  logic [1:0] credit_add;

  assign credit_add = {1'b0, dropped} + {1'b0, completed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= '0;
      s_axis_credit <= 1'b0;
    end else begin
      credit_pending <= credit_pending + {3'd0, credit_add} - {4'd0, credit_pending != '0};
      s_axis_credit <= credit_pending != '0;
    end
  end

  // error and counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event <= '0;
      chunk_drop_event <= 1'b0;
      chunk_done_event <= 1'b0;
    end else begin
      error_event[ERR_BAD_LENGTH:ERR_BAD_TAG] <= (take && is_header) ? header_error[ERR_BAD_LENGTH:ERR_BAD_TAG] : '0;
      error_event[ERR_EARLY_TLAST] <= take && ((is_header && header_error[ERR_EARLY_TLAST]) || early_last);
      error_event[ERR_LATE_TLAST] <= take && late_last;
      chunk_drop_event <= drop;
      chunk_done_event <= done_valid;
    end
  end

endmodule
