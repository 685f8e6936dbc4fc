// Command crossing checks

module wdec_handshake_check (
  input logic clk,
  input logic pclk,
  input logic snapshot_request,
  input logic snapshot_ack,
  input logic [111:0] snapshot,
  input logic load_request,
  input logic [3:0] table_index,
  input logic [511:0] stage,
  input logic clear_request,
  input logic [wdec_pkg::ERROR_BITS-1:0] clear_mask
);

  import wdec_pkg::*;

  // The pclk side takes the acknowledge into its synchronizer at edge p, sees it after
  // p + 1 and copies the snapshot bank at p + 2 while the request is still 1. The bank
  // must hold from p to that copy edge.
  a_snapshot_bank: assert property (@(posedge pclk)
      snapshot_request && ($past(snapshot_request && snapshot_ack, 1) ||
                           $past(snapshot_request, 1) && $past(snapshot_request && snapshot_ack, 2))
      |-> $stable(snapshot))
    else $error("snapshot bank changed while the pclk side could copy it");

  // Let e be the last clk edge that samples the request high. A metastable first stage
  // can still take it at e + 1, so the responder starts at e + 3 at the latest and takes
  // TABLE_INDEX and the clear mask there. An injection asked for in the next cycle loads
  // the staging area into the dispatcher's data register at e + 5. The data may change
  // with the request's rise, but not at a later edge up to those.
  a_table_index: assert property (@(posedge clk)
      $past(load_request, 1) || $past(load_request, 2) || $past(load_request, 3)
      |-> $stable(table_index))
    else $error("TABLE_INDEX changed while the clk side could take it");

  a_stage: assert property (@(posedge clk)
      $past(load_request, 1) || $past(load_request, 2) || $past(load_request, 3) ||
      $past(load_request, 4) || $past(load_request, 5)
      |-> $stable(stage[TABLE_INDEX_LSB-1:0]))
    else $error("staging area changed while the clk side could inject it");

  a_clear_mask: assert property (@(posedge clk)
      $past(clear_request, 1) || $past(clear_request, 2) || $past(clear_request, 3)
      |-> $stable(clear_mask))
    else $error("clear mask changed while the clk side could take it");

endmodule
