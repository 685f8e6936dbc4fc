// Lane chunk order

module wdec_lane_slots (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       header_valid,
  input  logic       header_slot,
  input  logic       abort_valid,
  input  logic       abort_slot,
  input  logic       decode_done,
  input  logic [1:0] slot_filled,
  output logic       head_valid,
  output logic       head_slot,
  output logic       next_valid,
  output logic       next_slot,
  output logic [1:0] slot_captured
);

  logic [1:0] slot_open;
  logic [1:0] slot_done;
  logic [1:0] slot_abort;
  logic       head_valid_next;
  logic       head_slot_next;
  logic       next_valid_next;
  logic       next_slot_next;

  // decode slot events
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_done[slot] = decode_done && head_valid && head_slot == slot[0];
      slot_abort[slot] = abort_valid && abort_slot == slot[0];
    end
  end

  // Open from the header until decoded or aborted. The capture counters of a slot
  // still read full in the cycle of its next header, so the captured flag is taken
  // from the registered open flag and never from the header itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= '0;
      slot_captured <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (header_valid && header_slot == slot[0]) begin
          slot_open[slot] <= 1'b1;
        end else if (slot_done[slot] || slot_abort[slot]) begin
          slot_open[slot] <= 1'b0;
        end
        slot_captured[slot] <= slot_open[slot] && slot_filled[slot] && !slot_done[slot] && !slot_abort[slot];
      end
    end
  end

  // pop, remove aborted, then push
  always_comb begin
    head_valid_next = head_valid;
    head_slot_next = head_slot;
    next_valid_next = next_valid;
    next_slot_next = next_slot;

    if (decode_done) begin
      head_valid_next = next_valid_next;
      head_slot_next = next_slot_next;
      next_valid_next = 1'b0;
    end

    if (abort_valid && head_valid_next && head_slot_next == abort_slot) begin
      head_valid_next = next_valid_next;
      head_slot_next = next_slot_next;
      next_valid_next = 1'b0;
    end else if (abort_valid && next_valid_next && next_slot_next == abort_slot) begin
      next_valid_next = 1'b0;
    end

    if (header_valid && !head_valid_next) begin
      head_valid_next = 1'b1;
      head_slot_next = header_slot;
    end else if (header_valid) begin
      next_valid_next = 1'b1;
      next_slot_next = header_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_slot <= 1'b0;
      next_valid <= 1'b0;
      next_slot <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      head_slot <= head_slot_next;
      next_valid <= next_valid_next;
      next_slot <= next_slot_next;
    end
  end

endmodule
