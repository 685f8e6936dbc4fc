// Output skid buffer

module wdec_out_skid
  import wdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_data,
  input  logic [ROW_BITS-1:0]  in_addr,
  input  logic [3:0]           in_slot,
  input  logic                 in_last,
  output logic                 advance_next,
  output logic [WORD_BITS-1:0] wb_data,
  output logic [ROW_BITS-1:0]  wb_addr,
  output logic                 wb_valid,
  input  logic                 wb_ready,
  output logic                 done_valid,
  output logic [3:0]           done_slot,
  output logic                 word_accept
);

  logic                      advance;
  logic                      push;
  logic                      pop;
  logic [3:0]                wb_slot;
  logic                      wb_last;

  // two spare entries behind the output register
  logic [1:0]                spare_valid;
  logic [WORD_BITS-1:0]      spare_data [2];
  logic [ROW_BITS-1:0]       spare_addr [2];
  logic [3:0]                spare_slot [2];
  logic                      spare_last [2];
  logic                      write_pointer;
  logic                      read_pointer;
  logic                      spare_any;
  logic                      output_free;
  logic                      output_load;
  logic                      push_spare;
  logic                      pop_spare;
  logic [1:0]                spare_write;
  logic [1:0]                count;
  logic [1:0]                count_next;

  assign push = advance && in_valid;
  assign pop = wb_valid && wb_ready;
  assign spare_any = |spare_valid;
  assign output_free = !wb_valid || wb_ready;
  assign output_load = output_free && (spare_any || push);
  assign pop_spare = output_free && spare_any;
  assign push_spare = push && !(output_free && !spare_any);
  assign count = {1'b0, wb_valid} + {1'b0, spare_valid[0]} + {1'b0, spare_valid[1]};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // The pipeline is told to move two cycles ahead, before the output's own ready is
  // known, so the buffer keeps room for the word pushed in the cycle between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
      advance_next <= 1'b1;
    end else begin
      advance <= advance_next;
      advance_next <= ({1'b0, count_next} + {2'd0, advance_next}) <= 3'd2;
    end
  end

  // spare entries
  always_comb begin
    spare_write = '0;
    spare_write[write_pointer] = push;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (push_spare) begin
        spare_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (pop_spare) begin
        spare_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
    end
  end

  // An incoming word is written at the write pointer in every push. The pointer moves
  // only when the word stays there, so a word that goes straight out leaves it in place.
  for (genvar entry = 0; entry < 2; entry++) begin : g_spare
    logic spare_clk;

    wdec_clock_gate u_gate (
      .clk(clk),
      .enable(spare_write[entry]),
      .test_enable(scan_en),
      .gated_clk(spare_clk)
    );

    logic [WORD_BITS-1:0] data;
    logic [ROW_BITS-1:0]  addr;
    logic [3:0]           slot;
    logic                 last;

    always_ff @(posedge spare_clk) begin
      data <= in_data;
      addr <= in_addr;
      slot <= in_slot;
      last <= in_last;
    end

    assign spare_data[entry] = data;
    assign spare_addr[entry] = addr;
    assign spare_slot[entry] = slot;
    assign spare_last[entry] = last;
  end

  // output register
  logic output_clk;

  wdec_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (spare_any) begin
      wb_data <= spare_data[read_pointer];
      wb_addr <= spare_addr[read_pointer];
      wb_slot <= spare_slot[read_pointer];
      wb_last <= spare_last[read_pointer];
    end else begin
      wb_data <= in_data;
      wb_addr <= in_addr;
      wb_slot <= in_slot;
      wb_last <= in_last;
    end
  end

  // acceptance events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      done_valid <= 1'b0;
      done_slot <= '0;
      word_accept <= 1'b0;
    end else begin
      wb_valid <= !output_free || spare_any || push;
      done_valid <= pop && wb_last;
      done_slot <= wb_slot;
      word_accept <= pop;
    end
  end

endmodule
