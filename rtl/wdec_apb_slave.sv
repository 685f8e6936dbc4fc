// APB register file

module wdec_apb_slave (
  input  logic pclk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0] pstrb,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq,
  input  logic clk_rst_n,
  input  logic [wdec_pkg::ERROR_BITS-1:0] error,
  input  logic load_ack,
  input  logic snapshot_ack,
  input  logic clear_ack,
  input  logic [111:0] snapshot,
  output logic load_request,
  output logic snapshot_request,
  output logic clear_request,
  output logic [3:0] table_index,
  output logic [511:0] stage,
  output logic [wdec_pkg::ERROR_BITS-1:0] clear_mask
);

  import wdec_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_ERROR_CLEAR = 12'h010;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h014;
  localparam logic [11:0] ADDR_TABLE_LOAD = 12'h018;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h01C;
  localparam logic [11:0] ADDR_TABLE_VALID = 12'h020;
  localparam logic [11:0] ADDR_CHUNKS_DONE = 12'h024;
  localparam logic [11:0] ADDR_CHUNKS_DROPPED = 12'h028;
  localparam logic [11:0] ADDR_WORDS_OUT = 12'h02C;
  localparam logic [5:0] STAGE_PAGE = 6'h04;
  localparam logic [31:0] ID_VALUE = 32'h5744_4543;

  // hold PREADY low after reset
  // PREADY stays low for three cycles after the reset synchronizer releases. The
  // synchronizers below then hold sampled values before the first transfer reads them.
  logic [2:0] ready_pipe;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready_pipe <= '0;
    end else begin
      ready_pipe <= {ready_pipe[1:0], 1'b1};
    end
  end

  assign pready = ready_pipe[2];

  // synchronize the clk reset state
  logic clk_out_of_reset;
  logic clk_reset;

  wdec_sync2 u_clk_reset_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(clk_rst_n),
    .q(clk_out_of_reset)
  );

  assign clk_reset = !clk_out_of_reset;

  // synchronize the sticky errors
  logic [ERROR_BITS-1:0] error_sync;

  for (genvar bit_index = 0; bit_index < ERROR_BITS; bit_index++) begin : g_error_sync
    wdec_sync2 u_sync (
      .clk(pclk),
      .rst_n(rst_n),
      .d(error[bit_index]),
      .q(error_sync[bit_index])
    );
  end

  // hand commands to clk
  logic load_start;
  logic load_busy;
  logic snapshot_start;
  logic snapshot_busy;
  logic snapshot_done;
  logic clear_start;
  logic clear_busy;

  wdec_cmd_request u_load_request (
    .pclk(pclk),
    .rst_n(rst_n),
    .start(load_start),
    .ack(load_ack),
    .request(load_request),
    .busy(load_busy),
    .done()
  );

  wdec_cmd_request u_snapshot_request (
    .pclk(pclk),
    .rst_n(rst_n),
    .start(snapshot_start),
    .ack(snapshot_ack),
    .request(snapshot_request),
    .busy(snapshot_busy),
    .done(snapshot_done)
  );

  wdec_cmd_request u_clear_request (
    .pclk(pclk),
    .rst_n(rst_n),
    .start(clear_start),
    .ack(clear_ack),
    .request(clear_request),
    .busy(clear_busy),
    .done()
  );

  // keep the snapshot copies
  logic [111:0] snapshot_copy;

  wdec_status_bank #(
    .WIDTH(112)
  ) u_snapshot_copy (
    .clk(pclk),
    .scan_en(scan_en),
    .load(snapshot_done),
    .clear(!rst_n),
    .d(snapshot),
    .q(snapshot_copy)
  );

  // decode the address
  logic [11:0] address;
  logic stage_selected;
  logic [3:0] stage_word;
  logic [15:0][31:0] stage_words;

  assign address = {paddr[11:2], 2'b00};
  assign stage_selected = address[11:6] == STAGE_PAGE;
  assign stage_word = address[5:2];
  assign stage_words = stage;

  logic irq_enable;
  logic mapped;
  logic read_only;
  logic [31:0] read_data;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_data = '0;
    case (address)
      ADDR_ID: begin
        read_only = 1'b1;
        read_data = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_data[0] = irq_enable;
      end
      ADDR_STATUS: begin
        read_only = 1'b1;
        read_data[3:0] = {clear_busy, snapshot_busy, load_busy, clk_reset};
      end
      ADDR_ERROR: begin
        read_only = 1'b1;
        read_data[ERROR_BITS-1:0] = error_sync;
      end
      ADDR_ERROR_CLEAR, ADDR_TABLE_LOAD, ADDR_SNAPSHOT: begin
        read_data = '0;
      end
      ADDR_TABLE_INDEX: begin
        read_data[3:0] = table_index;
      end
      ADDR_TABLE_VALID: begin
        read_only = 1'b1;
        read_data[15:0] = snapshot_copy[15:0];
      end
      ADDR_CHUNKS_DONE: begin
        read_only = 1'b1;
        read_data = snapshot_copy[47:16];
      end
      ADDR_CHUNKS_DROPPED: begin
        read_only = 1'b1;
        read_data = snapshot_copy[79:48];
      end
      ADDR_WORDS_OUT: begin
        read_only = 1'b1;
        read_data = snapshot_copy[111:80];
      end
      default: begin
        mapped = stage_selected;
        read_data = stage_words[stage_word];
      end
    endcase
  end

  // decide commands and refusals
  logic load_command;
  logic snapshot_command;
  logic clear_command;
  logic refused_write;
  logic refused;

  assign load_command = (address == ADDR_TABLE_LOAD) & pwdata[0];
  assign snapshot_command = (address == ADDR_SNAPSHOT) & pwdata[0];
  assign clear_command = (address == ADDR_ERROR_CLEAR) & (pwdata[ERROR_BITS-1:0] != '0);

  assign refused_write = read_only
    | (load_command & (load_busy | clk_reset))
    | (snapshot_command & (snapshot_busy | clk_reset))
    | (clear_command & (clear_busy | clk_reset))
    | ((stage_selected | (address == ADDR_TABLE_INDEX)) & load_busy);

  assign refused = !mapped | (pwrite & refused_write);

  // register read data and the decision in the setup phase
  // Sampling repeats while PREADY is low, so a transfer held over a reset sees the
  // state of the cycle before it completes.
  logic sample;
  logic write_allowed;
  logic write;

  assign sample = psel & (!penable | !pready);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
      write_allowed <= 1'b0;
    end else if (sample) begin
      prdata <= (pwrite | refused) ? '0 : read_data;
      pslverr <= refused;
      write_allowed <= pwrite & !refused;
    end
  end

  assign write = psel & penable & pready & write_allowed;

  // write CTRL
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
    end else if (write && address == ADDR_CTRL && pstrb[0]) begin
      irq_enable <= pwdata[0];
    end
  end

  // delay the reset of the request data
  // TABLE_INDEX, the staging area and the clear mask reset one pclk cycle after the load
  // and clear requests have fallen, so the clk side has stopped reading them before they
  // change. Waiting on the requests themselves keeps this true where the asynchronous
  // reset reaches this flop an edge before the request flops.
  logic data_rst_n;

  always_ff @(posedge pclk) begin
    data_rst_n <= rst_n | load_request | clear_request;
  end

  // write TABLE_INDEX
  always_ff @(posedge pclk) begin
    if (!data_rst_n) begin
      table_index <= '0;
    end else if (write && address == ADDR_TABLE_INDEX && pstrb[0]) begin
      table_index <= pwdata[3:0];
    end
  end

  // write the staging area
  wdec_apb_stage u_stage (
    .pclk(pclk),
    .rst_n(data_rst_n),
    .scan_en(scan_en),
    .write(write & stage_selected),
    .word(stage_word),
    .strobe(pstrb),
    .wdata(pwdata),
    .data(stage)
  );

  // start commands
  assign load_start = write & load_command;
  assign snapshot_start = write & snapshot_command;
  assign clear_start = write & clear_command;

  // hold the clear mask for the handshake
  always_ff @(posedge pclk) begin
    if (!data_rst_n) begin
      clear_mask <= '0;
    end else if (clear_start) begin
      clear_mask <= pwdata[ERROR_BITS-1:0];
    end
  end

  // raise the interrupt
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable & (error_sync != '0);
    end
  end

endmodule
