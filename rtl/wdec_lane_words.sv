// Lane word buffers

module wdec_lane_words
  import wdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           hold,
  input  logic                 take,
  input  logic                 word_valid,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic [ROW_BITS-1:0]  word_addr,
  input  logic                 word_slot,
  input  logic                 word_first,
  input  logic                 word_last,
  output logic                 word_ready,
  output logic                 mw_valid,
  output logic [WORD_BITS-1:0] mw_data,
  output logic [ROW_BITS-1:0]  mw_addr,
  output logic                 mw_slot,
  output logic                 mw_last
);

  localparam int PARTS = WORD_BITS / 64;

  // head entry (drives the port) and spare entry
  logic                 head_full;
  logic                 head_first;
  logic                 spare_full;
  logic                 spare_select;
  logic [WORD_BITS-1:0] spare_data;
  logic [ROW_BITS-1:0]  spare_addr;
  logic                 spare_slot;
  logic                 spare_first;
  logic                 spare_last;

  logic                 offered;
  logic                 taken;
  logic                 accept;
  logic                 head_free;
  logic                 head_from_spare;
  logic                 head_from_word;
  logic                 head_load;
  logic                 spare_load;
  logic                 head_full_next;
  logic                 spare_full_next;
  logic                 head_first_next;
  logic                 head_slot_next;
  logic [WORD_BITS-1:0] head_data_next;

  // The merge stage takes a word in the cycle it sees mw_valid and mw_ready together,
  // and the lane learns of it one cycle later from the registered take strobe.
  assign taken = take && offered;

  // route words into the two entries
  assign accept = word_valid && !spare_full;
  assign head_free = !head_full || taken;
  assign head_from_spare = head_free && spare_full;
  assign head_from_word = head_free && accept;
  assign head_load = head_from_spare || head_from_word;
  assign spare_load = accept && !head_free;
  assign head_full_next = (head_full && !taken) || head_load;
  assign spare_full_next = (spare_full && !head_from_spare) || spare_load;

  // pick the next head fields
  always_comb begin
    head_first_next = head_first;
    head_slot_next = mw_slot;
    if (head_from_spare) begin
      head_first_next = spare_first;
      head_slot_next = spare_slot;
    end else if (head_from_word) begin
      head_first_next = word_first;
      head_slot_next = word_slot;
    end
  end

  // The head loads from the spare entry whenever that is full, so a copy of the spare
  // flag alone selects the wide data.
  assign head_data_next = spare_select ? spare_data : word_data;

  // track occupancy and the offer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      spare_full <= 1'b0;
      spare_select <= 1'b0;
      word_ready <= 1'b0;
      mw_valid <= 1'b0;
      offered <= 1'b0;
    end else begin
      head_full <= head_full_next;
      spare_full <= spare_full_next;
      spare_select <= spare_full_next;
      word_ready <= !spare_full_next;
      offered <= mw_valid;
      if (mw_valid && !taken) begin
        mw_valid <= 1'b1;
      end else begin
        mw_valid <= head_full_next && !(head_first_next && hold[head_slot_next]);
      end
    end
  end

  // load the word fields
  always_ff @(posedge clk) begin
    if (head_load) begin
      mw_addr <= spare_select ? spare_addr : word_addr;
      mw_slot <= head_slot_next;
      mw_last <= spare_select ? spare_last : word_last;
      head_first <= head_first_next;
    end
    if (spare_load) begin
      spare_addr <= word_addr;
      spare_slot <= word_slot;
      spare_first <= word_first;
      spare_last <= word_last;
    end
  end

  // load the word data through clock gates
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic        head_clk;
    logic        spare_clk;
    logic [63:0] head_part;
    logic [63:0] spare_part;

    wdec_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    wdec_clock_gate u_spare_gate (
      .clk(clk),
      .enable(spare_load),
      .test_enable(scan_en),
      .gated_clk(spare_clk)
    );

    always_ff @(posedge head_clk) begin
      head_part <= head_data_next[64*part +: 64];
    end

    always_ff @(posedge spare_clk) begin
      spare_part <= word_data[64*part +: 64];
    end

    assign mw_data[64*part +: 64] = head_part;
    assign spare_data[64*part +: 64] = spare_part;
  end

endmodule
