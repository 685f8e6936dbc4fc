// Merge spine stage

module wdec_merge_stage #(
  parameter int NUM_LANES = wdec_pkg::NUM_LANES,
  parameter int COLUMN = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                advance_next,
  input  logic                                up_valid,
  input  logic                                up_next_valid,
  input  logic [wdec_pkg::WORD_BITS-1:0]      up_data,
  input  logic [wdec_pkg::ROW_BITS-1:0]       up_addr,
  input  logic [3:0]                          up_slot,
  input  logic                                up_last,
  input  logic [NUM_LANES-1:0]                lane_idle,
  input  logic [1:0]                          mw_valid,
  input  logic [1:0][wdec_pkg::WORD_BITS-1:0] mw_data,
  input  logic [1:0][wdec_pkg::ROW_BITS-1:0]  mw_addr,
  input  logic [1:0]                          mw_slot,
  input  logic [1:0]                          mw_last,
  output logic [1:0]                          mw_ready,
  output logic                                out_valid,
  output logic                                out_next_valid,
  output logic [wdec_pkg::WORD_BITS-1:0]      out_data,
  output logic [wdec_pkg::ROW_BITS-1:0]       out_addr,
  output logic [3:0]                          out_slot,
  output logic                                out_last
);

  import wdec_pkg::*;

  localparam logic [2:0] FIRST_LANE = 3'(2 * COLUMN);

  logic       advance;
  logic [2:0] owner;
  logic       partner;
  logic [1:0] took;
  logic [1:0] take;
  logic       taking;

  // words taken from the lanes in this cycle
  assign take = mw_ready & mw_valid;
  assign taking = |take;
  assign out_next_valid = advance ? (taking || up_valid) : out_valid;

  // The whole pipeline moves or stops together on advance, which the output buffer
  // sets one cycle ahead, so a take strobe raised for the next cycle is never stranded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      advance <= advance_next;
      out_valid <= out_next_valid;
    end
  end

  // stage register
  logic word_clk;

  wdec_clock_gate u_word_gate (
    .clk(clk),
    .enable(advance && (taking || up_valid)),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (take[0]) begin
      out_data <= mw_data[0];
      out_addr <= mw_addr[0];
      out_slot <= {FIRST_LANE, mw_slot[0]};
      out_last <= mw_last[0];
    end else if (take[1]) begin
      out_data <= mw_data[1];
      out_addr <= mw_addr[1];
      out_slot <= {FIRST_LANE + 3'd1, mw_slot[1]};
      out_last <= mw_last[1];
    end else begin
      out_data <= up_data;
      out_addr <= up_addr;
      out_slot <= up_slot;
      out_last <= up_last;
    end
  end

  // Output slots are owned by the lanes in turn. The owner of the slot that reaches
  // this stage next is counted here, in step with every other stage.
  logic [2:0] owner_step;
  logic [2:0] arriving_owner;

  assign owner_step = (owner == 3'(NUM_LANES - 1)) ? 3'd0 : owner + 3'd1;
  assign arriving_owner = advance ? owner_step : owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= 3'((NUM_LANES - COLUMN) % NUM_LANES);
    end else if (advance) begin
      owner <= owner_step;
    end
  end

  // A lane's mw_valid is stale in the cycle after a transfer, so it is not counted then.
  logic [1:0] fresh;
  logic [1:0] owner_here;
  logic       open;
  logic       shared;
  logic [1:0] grant;
  logic       shared_grant;

  // Owners are three bits wide for up to eight lanes: an absent lane reads as busy, so that no
  // index reaches past lane_idle.
  logic [7:0] lane_idle_any;
  assign lane_idle_any = 8'(lane_idle);

  assign fresh = mw_valid & ~take & ~took;
  assign owner_here[0] = arriving_owner == FIRST_LANE;
  assign owner_here[1] = arriving_owner == FIRST_LANE + 3'd1;
  assign open = advance_next && !up_next_valid;

  // A slot owned further east is left for its owner unless that lane has no chunk in
  // flight, because an owner with a word must never lose its turn.
  assign shared = (arriving_owner[2:1] <= 2'(COLUMN)) || lane_idle_any[arriving_owner];

  always_comb begin
    grant = '0;
    shared_grant = 1'b0;
    if (open) begin
      if (owner_here[0] && fresh[0]) begin
        grant[0] = 1'b1;
      end else if (owner_here[1] && fresh[1]) begin
        grant[1] = 1'b1;
      end else if (shared && fresh[partner]) begin
        grant[partner] = 1'b1;
        shared_grant = 1'b1;
      end else if (shared && fresh[!partner]) begin
        grant[!partner] = 1'b1;
        shared_grant = 1'b1;
      end
    end
  end

  // take strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mw_ready <= '0;
      took <= '0;
      partner <= 1'b0;
    end else begin
      mw_ready <= grant;
      took <= take;
      if (shared_grant) begin
        partner <= grant[0];
      end
    end
  end

endmodule
