// Merge pipeline

module wdec_merge #(
  parameter int NUM_LANES = wdec_pkg::NUM_LANES
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic [NUM_LANES/2-1:0][NUM_LANES-1:0]         column_idle,
  input  logic [NUM_LANES-1:0]                          mw_valid,
  input  logic [NUM_LANES-1:0][wdec_pkg::WORD_BITS-1:0] mw_data,
  input  logic [NUM_LANES-1:0][wdec_pkg::ROW_BITS-1:0]  mw_addr,
  input  logic [NUM_LANES-1:0]                          mw_slot,
  input  logic [NUM_LANES-1:0]                          mw_last,
  output logic [NUM_LANES-1:0]                          mw_ready,
  output logic [wdec_pkg::WORD_BITS-1:0]                wb_data,
  output logic [wdec_pkg::ROW_BITS-1:0]                 wb_addr,
  output logic                                          wb_valid,
  input  logic                                          wb_ready,
  output logic                                          done_valid,
  output logic [3:0]                                    done_slot,
  output logic                                          word_accept
);

  import wdec_pkg::*;

  localparam int COLUMNS = NUM_LANES / 2;

  logic                                advance_next;
  logic [COLUMNS:0]                    stage_valid;
  logic [COLUMNS:0]                    stage_next_valid;
  logic [COLUMNS:0][WORD_BITS-1:0]     stage_data;
  logic [COLUMNS:0][ROW_BITS-1:0]      stage_addr;
  logic [COLUMNS:0][3:0]               stage_slot;
  logic [COLUMNS:0]                    stage_last;

  // nothing enters from the west
  assign stage_valid[0] = 1'b0;
  assign stage_next_valid[0] = 1'b0;
  assign stage_data[0] = '0;
  assign stage_addr[0] = '0;
  assign stage_slot[0] = '0;
  assign stage_last[0] = 1'b0;

  // one stage per column
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    wdec_merge_stage #(
      .NUM_LANES(NUM_LANES),
      .COLUMN(column)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .advance_next(advance_next),
      .up_valid(stage_valid[column]),
      .up_next_valid(stage_next_valid[column]),
      .up_data(stage_data[column]),
      .up_addr(stage_addr[column]),
      .up_slot(stage_slot[column]),
      .up_last(stage_last[column]),
      .lane_idle(column_idle[column]),
      .mw_valid(mw_valid[2 * column +: 2]),
      .mw_data(mw_data[2 * column +: 2]),
      .mw_addr(mw_addr[2 * column +: 2]),
      .mw_slot(mw_slot[2 * column +: 2]),
      .mw_last(mw_last[2 * column +: 2]),
      .mw_ready(mw_ready[2 * column +: 2]),
      .out_valid(stage_valid[column + 1]),
      .out_next_valid(stage_next_valid[column + 1]),
      .out_data(stage_data[column + 1]),
      .out_addr(stage_addr[column + 1]),
      .out_slot(stage_slot[column + 1]),
      .out_last(stage_last[column + 1])
    );
  end

  // output buffer at the east end
  wdec_out_skid u_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(stage_valid[COLUMNS]),
    .in_data(stage_data[COLUMNS]),
    .in_addr(stage_addr[COLUMNS]),
    .in_slot(stage_slot[COLUMNS]),
    .in_last(stage_last[COLUMNS]),
    .advance_next(advance_next),
    .wb_data(wb_data),
    .wb_addr(wb_addr),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .word_accept(word_accept)
  );

endmodule
