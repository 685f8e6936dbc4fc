// WDEC control block

module wdec_control (
  input  logic clk,
  input  logic rst_n,
  output logic clk_rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic scan_en,
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  input  logic [2:0] apb_pprot,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,
  output logic tbl_valid,
  output logic [511:0] tbl_data,
  input  logic tbl_accept,
  input  logic [15:0] table_valid,
  input  logic [6:0] error_event,
  input  logic chunk_done_event,
  input  logic chunk_drop_event,
  input  logic word_out_event
);

  import wdec_pkg::*;

  // synchronize the resets
  logic pclk_rst_n;

  wdec_reset_sync u_clk_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n_sync(clk_rst_n)
  );

  wdec_reset_sync u_pclk_reset (
    .clk(pclk),
    .rst_n_async(presetn),
    .rst_n_sync(pclk_rst_n)
  );

  // stay quiet after a clk reset
  // For 64 clk cycles after the reset no command is taken, which is longer than the pclk
  // side takes to act on an acknowledge that the reset cut short (three pclk cycles).
  logic [6:0] quiet_count;
  logic serve;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      quiet_count <= '0;
    end else if (!serve) begin
      quiet_count <= quiet_count + 7'd1;
    end
  end

  assign serve = quiet_count[6];

  // serve the register file
  logic [ERROR_BITS-1:0] error;
  logic load_request;
  logic load_ack;
  logic snapshot_request;
  logic snapshot_ack;
  logic clear_request;
  logic clear_ack;
  logic [111:0] snapshot;
  logic [3:0] table_index;
  logic [511:0] stage;
  logic [ERROR_BITS-1:0] clear_mask;

  wdec_apb_slave u_apb (
    .pclk(pclk),
    .rst_n(pclk_rst_n),
    .scan_en(scan_en),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .irq(irq),
    .clk_rst_n(clk_rst_n),
    .error(error),
    .load_ack(load_ack),
    .snapshot_ack(snapshot_ack),
    .clear_ack(clear_ack),
    .snapshot(snapshot),
    .load_request(load_request),
    .snapshot_request(snapshot_request),
    .clear_request(clear_request),
    .table_index(table_index),
    .stage(stage),
    .clear_mask(clear_mask)
  );

  // inject staged tables
  logic load_start;
  logic [3:0] load_index;

  wdec_cmd_respond u_load (
    .clk(clk),
    .rst_n(clk_rst_n),
    .enable(serve),
    .request(load_request),
    .finish(tbl_accept),
    .start(load_start),
    .active(tbl_valid),
    .ack(load_ack)
  );

  // The index is copied into clk, so a pclk reset during a load can spoil only the
  // table being loaded. The staging data is held by the busy rule and crosses as is.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      load_index <= '0;
    end else if (load_start) begin
      load_index <= table_index;
    end
  end

  assign tbl_data = {load_index, stage[TABLE_INDEX_LSB-1:0]};

  // count events
  logic [31:0] chunks_done;
  logic [31:0] chunks_dropped;
  logic [31:0] words_out;

  wdec_status_counter u_chunks_done (
    .clk(clk),
    .rst_n(clk_rst_n),
    .event_pulse(chunk_done_event),
    .count(chunks_done)
  );

  wdec_status_counter u_chunks_dropped (
    .clk(clk),
    .rst_n(clk_rst_n),
    .event_pulse(chunk_drop_event),
    .count(chunks_dropped)
  );

  wdec_status_counter u_words_out (
    .clk(clk),
    .rst_n(clk_rst_n),
    .event_pulse(word_out_event),
    .count(words_out)
  );

  // take snapshots
  logic snapshot_start;

  wdec_cmd_respond u_snapshot (
    .clk(clk),
    .rst_n(clk_rst_n),
    .enable(serve),
    .request(snapshot_request),
    .finish(1'b1),
    .start(snapshot_start),
    .active(),
    .ack(snapshot_ack)
  );

  wdec_status_bank #(
    .WIDTH(112)
  ) u_snapshot_bank (
    .clk(clk),
    .scan_en(scan_en),
    .load(snapshot_start),
    .clear(1'b0),
    .d({words_out, chunks_dropped, chunks_done, table_valid}),
    .q(snapshot)
  );

  // keep sticky errors
  logic clear_start;
  logic clear_active;

  wdec_cmd_respond u_clear (
    .clk(clk),
    .rst_n(clk_rst_n),
    .enable(serve),
    .request(clear_request),
    .finish(1'b1),
    .start(clear_start),
    .active(clear_active),
    .ack(clear_ack)
  );

  wdec_status_errors u_errors (
    .clk(clk),
    .rst_n(clk_rst_n),
    .error_event(error_event),
    .clear_start(clear_start),
    .clear_apply(clear_active),
    .clear_mask(clear_mask),
    .error(error)
  );

  // check the command crossings
  wdec_handshake_check u_handshake_check (
    .clk(clk),
    .pclk(pclk),
    .snapshot_request(snapshot_request),
    .snapshot_ack(snapshot_ack),
    .snapshot(snapshot),
    .load_request(load_request),
    .table_index(table_index),
    .stage(stage),
    .clear_request(clear_request),
    .clear_mask(clear_mask)
  );

endmodule
