// WDEC lane partition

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

  localparam int PARTS = BEAT_BITS / 64;

  // port registers
  logic                                      lane_rst_n;
  logic                                      beat_valid;
  logic [2:0]                                beat_kind;
  logic                                      beat_slot;
  logic [BEAT_BITS-1:0]                      beat_data;
  logic [1:0]                                hold;
  logic                                      take;

  // beat buffers
  logic [LANE_BEAT_BUFFERS-1:0]              entry_valid;
  logic [LANE_BEAT_BUFFERS-1:0][2:0]         entry_kind;
  logic [LANE_BEAT_BUFFERS-1:0]              entry_raw;
  logic [LANE_BEAT_BUFFERS-1:0]              entry_exp;
  logic [LANE_BEAT_BUFFERS-1:0]              entry_barrier;
  logic [LANE_BEAT_BUFFERS-1:0]              entry_slot;
  logic [LANE_BEAT_BUFFERS-1:0][3:0]         entry_table;
  logic [LANE_BEAT_BUFFERS-1:0][LANE_BEAT_BUFFERS-1:0] entry_older;
  logic [LANE_BEAT_BUFFERS-1:0][63:0]        entry_word;
  logic [LANE_BEAT_BUFFERS-1:0]              entry_shift;
  logic [LANE_BEAT_BUFFERS-1:0]              entry_free;

  // capture writes
  logic [1:0]                                raw_write;
  logic [6:0]                                raw_write_addr;
  logic [63:0]                               raw_write_data;
  logic [1:0]                                exp_write;
  logic [6:0]                                exp_write_addr;
  logic [63:0]                               exp_write_data;
  logic                                      table_enable;
  logic                                      table_write;
  logic [6:0]                                table_addr;
  logic [63:0]                               table_write_data;
  logic [63:0]                               table_read_data;

  // slot state
  logic                                      copy_valid;
  logic                                      copy_slot;
  logic [2:0]                                copy_word;
  logic [63:0]                               copy_data;
  logic                                      header_valid;
  logic                                      header_slot;
  logic                                      abort_valid;
  logic                                      abort_slot;
  logic [1:0]                                slot_filled;
  logic [1:0]                                slot_captured;
  logic [1:0]                                slot_raw_mode;
  logic [1:0][LENGTH_BITS-1:0]               slot_length;
  logic [1:0][ROW_BITS-1:0]                  slot_base;
  logic [1:0][TABLE_USED_BITS-1:0]           slot_table;
  logic                                      head_valid;
  logic                                      head_slot;
  logic                                      next_valid;
  logic                                      next_slot;

  // decode side
  logic                                      decode_done;
  logic                                      length_error;
  logic [1:0]                                exp_rd_en;
  logic [1:0][6:0]                           exp_rd_addr;
  logic [1:0][63:0]                          exp_rd_data;
  logic [1:0]                                raw_rd_en;
  logic [1:0][6:0]                           raw_rd_addr;
  logic [1:0][63:0]                          raw_rd_data;
  logic                                      word_valid;
  logic [WORD_BITS-1:0]                      word_data;
  logic [ROW_BITS-1:0]                       word_addr;
  logic                                      word_slot;
  logic                                      word_first;
  logic                                      word_last;
  logic                                      word_ready;

  // SRAM ports
  logic [1:0]                                raw_enable;
  logic [1:0][6:0]                           raw_addr;
  logic [1:0]                                exp_enable;
  logic [1:0][6:0]                           exp_addr;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // Reset is registered once more and used synchronously. The port registers have no
  // reset, so each input reaches a flop with no gate in front of it.
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
    beat_valid <= bc_valid;
    beat_kind <= bc_kind;
    beat_slot <= bc_slot;
    hold <= bc_hold;
    take <= mw_ready;
  end

  // capture beat data only on a beat
  for (genvar part = 0; part < PARTS; part++) begin : g_beat
    logic        gated_clk;
    logic [63:0] part_data;

    wdec_clock_gate u_gate (
      .clk(clk),
      .enable(bc_valid),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      part_data <= bc_data[64*part +: 64];
    end

    assign beat_data[64*part +: 64] = part_data;
  end

  wdec_lane_beats u_beats (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .beat_slot(beat_slot),
    .beat_data(beat_data),
    .entry_shift(entry_shift),
    .entry_free(entry_free),
    .entry_valid(entry_valid),
    .entry_kind(entry_kind),
    .entry_raw(entry_raw),
    .entry_exp(entry_exp),
    .entry_barrier(entry_barrier),
    .entry_slot(entry_slot),
    .entry_table(entry_table),
    .entry_older(entry_older),
    .entry_word(entry_word),
    .credit(bc_credit)
  );

  wdec_lane_capture u_capture (
    .clk(clk),
    .rst_n(lane_rst_n),
    .entry_valid(entry_valid),
    .entry_kind(entry_kind),
    .entry_raw(entry_raw),
    .entry_exp(entry_exp),
    .entry_barrier(entry_barrier),
    .entry_slot(entry_slot),
    .entry_table(entry_table),
    .entry_older(entry_older),
    .entry_word(entry_word),
    .entry_shift(entry_shift),
    .entry_free(entry_free),
    .raw_write(raw_write),
    .raw_write_addr(raw_write_addr),
    .raw_write_data(raw_write_data),
    .exp_write(exp_write),
    .exp_write_addr(exp_write_addr),
    .exp_write_data(exp_write_data),
    .table_enable(table_enable),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_write_data(table_write_data),
    .table_read_data(table_read_data),
    .copy_valid(copy_valid),
    .copy_slot(copy_slot),
    .copy_word(copy_word),
    .copy_data(copy_data),
    .header_valid(header_valid),
    .header_slot(header_slot),
    .abort_valid(abort_valid),
    .abort_slot(abort_slot),
    .slot_filled(slot_filled),
    .slot_raw_mode(slot_raw_mode),
    .slot_length(slot_length),
    .slot_base(slot_base)
  );

  wdec_lane_slot_tables u_slot_tables (
    .clk(clk),
    .scan_en(scan_en),
    .copy_valid(copy_valid),
    .copy_slot(copy_slot),
    .copy_word(copy_word),
    .copy_data(copy_data),
    .slot_table(slot_table)
  );

  wdec_lane_slots u_slots (
    .clk(clk),
    .rst_n(lane_rst_n),
    .header_valid(header_valid),
    .header_slot(header_slot),
    .abort_valid(abort_valid),
    .abort_slot(abort_slot),
    .decode_done(decode_done),
    .slot_filled(slot_filled),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .next_valid(next_valid),
    .next_slot(next_slot),
    .slot_captured(slot_captured)
  );

  wdec_lane_decode u_decode (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .next_valid(next_valid),
    .next_slot(next_slot),
    .slot_captured(slot_captured),
    .slot_raw_mode(slot_raw_mode),
    .slot_length(slot_length),
    .slot_base(slot_base),
    .slot_table(slot_table),
    .decode_done(decode_done),
    .length_error(length_error),
    .exp_rd_en(exp_rd_en),
    .exp_rd_addr(exp_rd_addr),
    .exp_rd_data(exp_rd_data),
    .raw_rd_en(raw_rd_en),
    .raw_rd_addr(raw_rd_addr),
    .raw_rd_data(raw_rd_data),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_addr(word_addr),
    .word_slot(word_slot),
    .word_first(word_first),
    .word_last(word_last),
    .word_ready(word_ready)
  );

  wdec_lane_words u_words (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .hold(hold),
    .take(take),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_addr(word_addr),
    .word_slot(word_slot),
    .word_first(word_first),
    .word_last(word_last),
    .word_ready(word_ready),
    .mw_valid(mw_valid),
    .mw_data(mw_data),
    .mw_addr(mw_addr),
    .mw_slot(mw_slot),
    .mw_last(mw_last)
  );

  // Capture and decode never want one macro in the same cycle, because a slot is
  // written only before it is captured and read only after. Capture wins regardless.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      raw_enable[slot] = raw_write[slot] || raw_rd_en[slot];
      raw_addr[slot] = raw_write[slot] ? raw_write_addr : raw_rd_addr[slot];
      exp_enable[slot] = exp_write[slot] || exp_rd_en[slot];
      exp_addr[slot] = exp_write[slot] ? exp_write_addr : exp_rd_addr[slot];
    end
  end

  wdec_sram_128x64 u_raw0 (
    .clk(clk),
    .ce(raw_enable[0]),
    .we(raw_write[0]),
    .addr(raw_addr[0]),
    .wdata(raw_write_data),
    .rdata(raw_rd_data[0])
  );

  wdec_sram_128x64 u_raw1 (
    .clk(clk),
    .ce(raw_enable[1]),
    .we(raw_write[1]),
    .addr(raw_addr[1]),
    .wdata(raw_write_data),
    .rdata(raw_rd_data[1])
  );

  wdec_sram_128x64 u_exp0 (
    .clk(clk),
    .ce(exp_enable[0]),
    .we(exp_write[0]),
    .addr(exp_addr[0]),
    .wdata(exp_write_data),
    .rdata(exp_rd_data[0])
  );

  wdec_sram_128x64 u_exp1 (
    .clk(clk),
    .ce(exp_enable[1]),
    .we(exp_write[1]),
    .addr(exp_addr[1]),
    .wdata(exp_write_data),
    .rdata(exp_rd_data[1])
  );

  wdec_sram_128x64 u_tables (
    .clk(clk),
    .ce(table_enable),
    .we(table_write),
    .addr(table_addr),
    .wdata(table_write_data),
    .rdata(table_read_data)
  );

  // register the length error
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      st_error <= 1'b0;
    end else begin
      st_error <= length_error;
    end
  end

endmodule
