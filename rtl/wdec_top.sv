// WDEC top level

module wdec_top #(
  parameter int NUM_LANES = wdec_pkg::NUM_LANES
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        pclk,
  input  logic                                        presetn,
  input  logic [wdec_pkg::BEAT_BITS-1:0]              s_axis_tdata,
  input  logic                                        s_axis_tvalid,
  output logic                                        s_axis_tready,
  input  logic                                        s_axis_tlast,
  input  logic [wdec_pkg::TID_BITS-1:0]               s_axis_tid,
  output logic                                        s_axis_credit,
  output logic [wdec_pkg::WORD_BITS-1:0]              wb_data,
  output logic [wdec_pkg::ROW_BITS-1:0]               wb_addr,
  output logic                                        wb_valid,
  input  logic                                        wb_ready,
  input  logic [11:0]                                 apb_paddr,
  input  logic                                        apb_psel,
  input  logic                                        apb_penable,
  input  logic                                        apb_pwrite,
  input  logic [31:0]                                 apb_pwdata,
  input  logic [3:0]                                  apb_pstrb,
  input  logic [2:0]                                  apb_pprot,
  output logic [31:0]                                 apb_prdata,
  output logic                                        apb_pready,
  output logic                                        apb_pslverr,
  output logic                                        irq,
  input  logic                                        scan_en,
  input  logic [NUM_LANES*wdec_pkg::LANE_SCAN_CHAINS+wdec_pkg::TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [NUM_LANES*wdec_pkg::LANE_SCAN_CHAINS+wdec_pkg::TOP_SCAN_CHAINS-1:0] scan_out
);

  import wdec_pkg::*;

  localparam int COLUMNS = NUM_LANES / 2;
  localparam int LANE_SCAN_BITS = NUM_LANES * LANE_SCAN_CHAINS;

  // control block
  logic                   clk_rst_n;
  logic                   tbl_valid;
  logic [BEAT_BITS-1:0]   tbl_data;
  logic                   tbl_accept;
  logic [15:0]            table_valid;
  logic [ERROR_BITS-1:0]  error_event;
  logic                   chunk_done_event;
  logic                   chunk_drop_event;
  logic                   word_out_event;

  wdec_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .tbl_valid(tbl_valid),
    .tbl_data(tbl_data),
    .tbl_accept(tbl_accept),
    .table_valid(table_valid),
    .error_event(error_event),
    .chunk_done_event(chunk_done_event),
    .chunk_drop_event(chunk_drop_event),
    .word_out_event(word_out_event)
  );

  // Lane resets run east one column a cycle. The stream opens only after the last
  // zero has left the pipeline, since the lanes register their reset once more.
  logic [COLUMNS-1:0] lane_reset_n;
  logic               lanes_ready;

  always_ff @(posedge clk) begin
    lane_reset_n <= {lane_reset_n[COLUMNS-2:0], clk_rst_n};
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      lanes_ready <= 1'b0;
    end else begin
      lanes_ready <= &lane_reset_n;
    end
  end

  // input skid buffer
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_last;
  logic [TID_BITS-1:0]  beat_tid;
  logic                 beat_ready;
  logic                 beat_queued;

  wdec_in_skid u_in_skid (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .enable(lanes_ready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tid(s_axis_tid),
    .head_valid(beat_valid),
    .head_data(beat_data),
    .head_last(beat_last),
    .head_tid(beat_tid),
    .head_ready(beat_ready),
    .spare_valid(beat_queued)
  );

  // broadcast stages, one per column
  logic [COLUMNS-1:0][NUM_LANES-1:0]   bc_select;
  logic [COLUMNS-1:0][2:0]             bc_kind;
  logic [COLUMNS-1:0]                  bc_slot;
  logic [COLUMNS-1:0][BEAT_BITS-1:0]   bc_data;
  logic [COLUMNS-1:0][2*NUM_LANES-1:0] bc_hold;
  logic [COLUMNS-1:0][NUM_LANES-1:0]   bc_idle;

  // return stages, one per column, and the merge's events at the east end
  logic [COLUMNS:0][NUM_LANES-1:0]     return_credit;
  logic [COLUMNS:0]                    return_error;
  logic [COLUMNS:0]                    return_done_valid;
  logic [COLUMNS:0][3:0]               return_done_slot;
  logic [COLUMNS:0]                    return_word;

  wdec_dispatch #(
    .NUM_LANES(NUM_LANES)
  ) u_dispatch (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_tid(beat_tid),
    .beat_ready(beat_ready),
    .beat_queued(beat_queued),
    .tbl_valid(tbl_valid),
    .tbl_data(tbl_data),
    .tbl_accept(tbl_accept),
    .table_valid(table_valid),
    .credit_return(return_credit[0]),
    .done_valid(return_done_valid[0]),
    .done_slot(return_done_slot[0]),
    .bc_select(bc_select[0]),
    .bc_kind(bc_kind[0]),
    .bc_slot(bc_slot[0]),
    .bc_data(bc_data[0]),
    .bc_hold(bc_hold[0]),
    .bc_idle(bc_idle[0]),
    .s_axis_credit(s_axis_credit),
    .error_event(error_event[ERR_LATE_TLAST:ERR_BAD_TAG]),
    .chunk_drop_event(chunk_drop_event),
    .chunk_done_event(chunk_done_event)
  );

  for (genvar column = 1; column < COLUMNS; column++) begin : g_broadcast
    wdec_spine_broadcast #(
      .NUM_LANES(NUM_LANES)
    ) u_stage (
      .clk(clk),
      .rst_n(clk_rst_n),
      .scan_en(scan_en),
      .in_select(bc_select[column - 1]),
      .in_kind(bc_kind[column - 1]),
      .in_slot(bc_slot[column - 1]),
      .in_data(bc_data[column - 1]),
      .in_hold(bc_hold[column - 1]),
      .in_idle(bc_idle[column - 1]),
      .out_select(bc_select[column]),
      .out_kind(bc_kind[column]),
      .out_slot(bc_slot[column]),
      .out_data(bc_data[column]),
      .out_hold(bc_hold[column]),
      .out_idle(bc_idle[column])
    );
  end

  // lanes
  logic [NUM_LANES-1:0]                 lane_reset;
  logic [NUM_LANES-1:0]                 lane_bc_valid;
  logic [NUM_LANES-1:0][2:0]            lane_bc_kind;
  logic [NUM_LANES-1:0]                 lane_bc_slot;
  logic [NUM_LANES-1:0][BEAT_BITS-1:0]  lane_bc_data;
  logic [NUM_LANES-1:0][1:0]            lane_bc_hold;
  logic [NUM_LANES-1:0]                 lane_bc_credit;
  logic [NUM_LANES-1:0]                 lane_mw_valid;
  logic [NUM_LANES-1:0][WORD_BITS-1:0]  lane_mw_data;
  logic [NUM_LANES-1:0][ROW_BITS-1:0]   lane_mw_addr;
  logic [NUM_LANES-1:0]                 lane_mw_slot;
  logic [NUM_LANES-1:0]                 lane_mw_last;
  logic [NUM_LANES-1:0]                 lane_mw_ready;
  logic [NUM_LANES-1:0]                 lane_st_error;

  // each lane reads its own column's stage registers
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_port
    assign lane_reset[lane] = lane_reset_n[lane / 2];
    assign lane_bc_valid[lane] = bc_select[lane / 2][lane];
    assign lane_bc_kind[lane] = bc_kind[lane / 2];
    assign lane_bc_slot[lane] = bc_slot[lane / 2];
    assign lane_bc_data[lane] = bc_data[lane / 2];
    assign lane_bc_hold[lane] = bc_hold[lane / 2][2 * lane +: 2];
  end

  wdec_lane u_lane [NUM_LANES-1:0] (
    .clk(clk),
    .rst_n(lane_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_BITS-1:0]),
    .scan_out(scan_out[LANE_SCAN_BITS-1:0]),
    .bc_valid(lane_bc_valid),
    .bc_kind(lane_bc_kind),
    .bc_slot(lane_bc_slot),
    .bc_data(lane_bc_data),
    .bc_hold(lane_bc_hold),
    .bc_credit(lane_bc_credit),
    .mw_valid(lane_mw_valid),
    .mw_data(lane_mw_data),
    .mw_addr(lane_mw_addr),
    .mw_slot(lane_mw_slot),
    .mw_last(lane_mw_last),
    .mw_ready(lane_mw_ready),
    .st_error(lane_st_error)
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[LANE_SCAN_BITS +: TOP_SCAN_CHAINS] = '0;

  // merge pipeline and output buffer
  wdec_merge #(
    .NUM_LANES(NUM_LANES)
  ) u_merge (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .column_idle(bc_idle),
    .mw_valid(lane_mw_valid),
    .mw_data(lane_mw_data),
    .mw_addr(lane_mw_addr),
    .mw_slot(lane_mw_slot),
    .mw_last(lane_mw_last),
    .mw_ready(lane_mw_ready),
    .wb_data(wb_data),
    .wb_addr(wb_addr),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .done_valid(return_done_valid[COLUMNS]),
    .done_slot(return_done_slot[COLUMNS]),
    .word_accept(return_word[COLUMNS])
  );

  // credits, lane errors and completions travel west
  assign return_credit[COLUMNS] = '0;
  assign return_error[COLUMNS] = 1'b0;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_return
    wdec_spine_return #(
      .NUM_LANES(NUM_LANES),
      .COLUMN(column)
    ) u_stage (
      .clk(clk),
      .rst_n(clk_rst_n),
      .in_credit(return_credit[column + 1]),
      .in_error(return_error[column + 1]),
      .in_done_valid(return_done_valid[column + 1]),
      .in_done_slot(return_done_slot[column + 1]),
      .in_word(return_word[column + 1]),
      .lane_credit(lane_bc_credit[2 * column +: 2]),
      .lane_error(lane_st_error[2 * column +: 2]),
      .out_credit(return_credit[column]),
      .out_error(return_error[column]),
      .out_done_valid(return_done_valid[column]),
      .out_done_slot(return_done_slot[column]),
      .out_word(return_word[column])
    );
  end

  assign error_event[ERR_LENGTH_MISMATCH] = return_error[0];
  assign word_out_event = return_word[0];

endmodule
