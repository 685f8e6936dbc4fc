// Lane beat buffers

module wdec_lane_beats
  import wdec_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     beat_valid,
  input  logic [2:0]                               beat_kind,
  input  logic                                     beat_slot,
  input  logic [BEAT_BITS-1:0]                     beat_data,
  input  logic [LANE_BEAT_BUFFERS-1:0]             entry_shift,
  input  logic [LANE_BEAT_BUFFERS-1:0]             entry_free,
  output logic [LANE_BEAT_BUFFERS-1:0]             entry_valid,
  output logic [LANE_BEAT_BUFFERS-1:0][2:0]        entry_kind,
  output logic [LANE_BEAT_BUFFERS-1:0]             entry_raw,
  output logic [LANE_BEAT_BUFFERS-1:0]             entry_exp,
  output logic [LANE_BEAT_BUFFERS-1:0]             entry_barrier,
  output logic [LANE_BEAT_BUFFERS-1:0]             entry_slot,
  output logic [LANE_BEAT_BUFFERS-1:0][3:0]        entry_table,
  output logic [LANE_BEAT_BUFFERS-1:0][LANE_BEAT_BUFFERS-1:0] entry_older,
  output logic [LANE_BEAT_BUFFERS-1:0][63:0]       entry_word,
  output logic                                     credit
);

  localparam int PARTS = BEAT_BITS / 64;

  logic [LANE_BEAT_BUFFERS-1:0]                 allocate;
  logic [LANE_BEAT_BUFFERS-1:0]                 target;
  logic [LANE_BEAT_BUFFERS-1:0]                 load_target;
  logic [LANE_BEAT_BUFFERS-1:0]                 target_next;
  logic [LANE_BEAT_BUFFERS-1:0][BEAT_BITS-1:0]  entry_data;
  logic [2:0]                                   credit_pending;
  logic [2:0]                                   credit_total;
  logic [2:0]                                   free_count;
  logic [2:0]                                   freed;

  // The target for the next beat is chosen a cycle ahead among buffers that were
  // already free, so the wide load selects come straight from flops. A buffer freed in
  // this cycle cannot be needed yet, because its credit has not gone out.
  always_comb begin
    target_next = '0;
    for (int entry = LANE_BEAT_BUFFERS - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry] && !allocate[entry]) begin
        target_next = '0;
        target_next[entry] = 1'b1;
      end
    end
  end

  // A second copy of the target drives the wide data selects. A free buffer never
  // shifts, so the select needs no beat valid term.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target <= '0;
      load_target <= '0;
    end else begin
      target <= target_next;
      load_target <= target_next;
    end
  end

  assign allocate = beat_valid ? target : '0;

  // track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_free) | allocate;
    end
  end

  // record kind, decoded kind classes, slot and table index
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LANE_BEAT_BUFFERS; entry++) begin
      if (allocate[entry]) begin
        entry_kind[entry] <= beat_kind;
        entry_raw[entry] <= beat_kind == KIND_RAW;
        entry_exp[entry] <= beat_kind == KIND_EXP;
        entry_barrier[entry] <= beat_kind == KIND_HEADER || beat_kind == KIND_ABORT;
        entry_slot[entry] <= beat_slot;
        entry_table[entry] <= beat_data[TABLE_INDEX_LSB +: 4];
      end
    end
  end

  // Row e marks the entries that arrived before entry e. A new entry takes every valid
  // entry as older and is cleared from the rows of the others.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_older <= '0;
    end else begin
      for (int entry = 0; entry < LANE_BEAT_BUFFERS; entry++) begin
        for (int other = 0; other < LANE_BEAT_BUFFERS; other++) begin
          if (allocate[entry]) begin
            entry_older[entry][other] <= entry_valid[other];
          end else if (allocate[other]) begin
            entry_older[entry][other] <= 1'b0;
          end
        end
      end
    end
  end

  // load or shift down by one SRAM word
  for (genvar entry = 0; entry < LANE_BEAT_BUFFERS; entry++) begin : g_entry
    logic                 load;
    logic [BEAT_BITS-1:0] next_data;

    assign load = (beat_valid && load_target[entry]) || entry_shift[entry];
    assign next_data = load_target[entry] ? beat_data : {64'd0, entry_data[entry][BEAT_BITS-1:64]};
    assign entry_word[entry] = entry_data[entry][63:0];

    for (genvar part = 0; part < PARTS; part++) begin : g_part
      logic        gated_clk;
      logic [63:0] part_data;

      wdec_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        part_data <= next_data[64*part +: 64];
      end

      assign entry_data[entry][64*part +: 64] = part_data;
    end
  end

  // Count freed buffers and register the count before the credit sum, which keeps
  // the engines' finish logic out of the credit path.
  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < LANE_BEAT_BUFFERS; entry++) begin
      free_count = free_count + {2'd0, entry_free[entry]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= '0;
    end else begin
      freed <= free_count;
    end
  end

  assign credit_total = credit_pending + freed;

  // return one credit a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= '0;
      credit <= 1'b0;
    end else begin
      credit <= credit_total != '0;
      credit_pending <= (credit_total != '0) ? credit_total - 3'd1 : '0;
    end
  end

endmodule
