diff --git a/rtl/wdec_control.sv b/rtl/wdec_control.sv
index f998e4d..57e7f3b 100644
--- a/rtl/wdec_control.sv
+++ b/rtl/wdec_control.sv
@@ -205,4 +205,18 @@ module wdec_control (
     .error(error)
   );
 
+  // check the command crossings
+  wdec_handshake_check u_handshake_check (
+    .clk(clk),
+    .pclk(pclk),
+    .snapshot_request(snapshot_request),
+    .snapshot_ack(snapshot_ack),
+    .snapshot(snapshot),
+    .load_request(load_request),
+    .table_index(table_index),
+    .stage(stage),
+    .clear_request(clear_request),
+    .clear_mask(clear_mask)
+  );
+
 endmodule
diff --git a/rtl/wdec_handshake_check.sv b/rtl/wdec_handshake_check.sv
new file mode 100644
index 0000000..a4824ac
--- /dev/null
+++ b/rtl/wdec_handshake_check.sv
@@ -0,0 +1,48 @@
+// Command crossing checks
+
+module wdec_handshake_check (
+  input logic clk,
+  input logic pclk,
+  input logic snapshot_request,
+  input logic snapshot_ack,
+  input logic [111:0] snapshot,
+  input logic load_request,
+  input logic [3:0] table_index,
+  input logic [511:0] stage,
+  input logic clear_request,
+  input logic [wdec_pkg::ERROR_BITS-1:0] clear_mask
+);
+
+  import wdec_pkg::*;
+
+  // The pclk side takes the acknowledge into its synchronizer at edge p, sees it after
+  // p + 1 and copies the snapshot bank at p + 2 while the request is still 1. The bank
+  // must hold from p to that copy edge.
+  a_snapshot_bank: assert property (@(posedge pclk)
+      snapshot_request && ($past(snapshot_request && snapshot_ack, 1) ||
+                           $past(snapshot_request, 1) && $past(snapshot_request && snapshot_ack, 2))
+      |-> $stable(snapshot))
+    else $error("snapshot bank changed while the pclk side could copy it");
+
+  // Let e be the last clk edge that samples the request high. A metastable first stage
+  // can still take it at e + 1, so the responder starts at e + 3 at the latest and takes
+  // TABLE_INDEX and the clear mask there. An injection asked for in the next cycle loads
+  // the staging area into the dispatcher's data register at e + 5. The data may change
+  // with the request's rise, but not at a later edge up to those.
+  a_table_index: assert property (@(posedge clk)
+      $past(load_request, 1) || $past(load_request, 2) || $past(load_request, 3)
+      |-> $stable(table_index))
+    else $error("TABLE_INDEX changed while the clk side could take it");
+
+  a_stage: assert property (@(posedge clk)
+      $past(load_request, 1) || $past(load_request, 2) || $past(load_request, 3) ||
+      $past(load_request, 4) || $past(load_request, 5)
+      |-> $stable(stage[TABLE_INDEX_LSB-1:0]))
+    else $error("staging area changed while the clk side could inject it");
+
+  a_clear_mask: assert property (@(posedge clk)
+      $past(clear_request, 1) || $past(clear_request, 2) || $past(clear_request, 3)
+      |-> $stable(clear_mask))
+    else $error("clear mask changed while the clk side could take it");
+
+endmodule
diff --git a/tb/wdec_tb_env.sv b/tb/wdec_tb_env.sv
index dbb6c54..a543877 100644
--- a/tb/wdec_tb_env.sv
+++ b/tb/wdec_tb_env.sv
@@ -3506,6 +3506,321 @@ package wdec_tb_env;
       end
     endtask
 
+    // command handshakes cut by a reset of one domain
+
+    // Hold rst_n low for the integration document's minimum of 16 clk cycles, send a chunk as the reset
+    // ends, and check the command's busy bit after the 12th pclk edge that follows.
+    task automatic short_clk_reset(int status_bit, chunk first, string what, int watch_edges = 0);
+      logic [31:0] status;
+      logic error;
+      clk_reset_assert();
+      clk_cycles(15);
+      clk_reset_release();
+      if (first != null) begin
+        send(first.tid, first);
+      end
+      fork
+        if (watch_edges > 0) begin
+          watch_stream_hold(watch_edges, what);
+        end
+        begin
+          // read STATUS with its setup phase in the cycle after edge 12
+          #(0.1 * period_ns);
+          pclk_cycles(12);
+          #1.0;
+          apb_free_at = $realtime;
+          apb_access(1'b0, REG_STATUS, '0, '0, status, error);
+          if (error !== 1'b0 || status[status_bit] !== 1'b0 || status[STATUS_CLK_RESET] !== 1'b0) begin
+            fail($sformatf("%s: STATUS reads %h after the 12th pclk edge since rst_n rose, PSLVERR %b",
+                           what, status, error));
+          end
+        end
+      join
+    endtask
+
+    // Build a packet whose bad header is dropped at once and whose other beats are discarded up to TLAST
+    function automatic chunk discarded_packet(int beats);
+      chunk c;
+      c = bad_header(0);
+      c.last[0] = 1'b0;
+      for (int i = 1; i < beats; i++) begin
+        c.beat.push_back(random_beat());
+        c.last.push_back(i == beats - 1);
+      end
+      c.label = "bad tag, discarded";
+      return c;
+    endfunction
+
+    // Record the clk edges since rst_n rose after which s_axis_tready is 0 while a beat is offered.
+    // A command requested across the reset is taken at edge 67 at the earliest, and tready is
+    // registered, so a TABLE_LOAD can lower it after edge 68 at the earliest.
+    int hold_edges [$];
+
+    task automatic watch_stream_hold(int last_edge, string what);
+      hold_edges.delete();
+      for (int edge_count = 1; edge_count <= last_edge; edge_count++) begin
+        @(posedge bus.clk);
+        #(0.7 * period_ns);
+        if (edge_count < 8) begin
+          continue;
+        end
+        if (bus.s_axis_tvalid !== 1'b1) begin
+          fail($sformatf("%s: no beat offered after clk edge %0d since rst_n rose, so a stream hold cannot be seen",
+                         what, edge_count));
+          return;
+        end
+        if (bus.s_axis_tready !== 1'b1) begin
+          hold_edges.push_back(edge_count);
+          if (edge_count <= 67 && hold_edges.size() == 1) begin
+            fail($sformatf("%s: s_axis_tready is %b after clk edge %0d since rst_n rose, so the load was taken before the 67th edge",
+                           what, bus.s_axis_tready, edge_count));
+          end
+        end
+      end
+    endtask
+
+    // Assert presetn now for the minimum of 4 pclk cycles. A read of STATUS begun in the first cycle after
+    // it rises waits for apb_pready, and must find every busy bit at 0.
+    task automatic short_pclk_reset(string what);
+      logic [31:0] status;
+      logic error;
+      bus.presetn = 1'b0;
+      pclk_cycles(4);
+      #3.0;
+      fork
+        bus.presetn = 1'b1;
+        begin
+          #0.5;
+          @(posedge bus.pclk);
+          #1.0;
+          apb_free_at = $realtime;
+          apb_access(1'b0, REG_STATUS, '0, '0, status, error);
+          if (error !== 1'b0 || status[3:0] !== 4'h0) begin
+            fail($sformatf("%s: STATUS reads %h when apb_pready rises after presetn, PSLVERR %b",
+                           what, status, error));
+          end
+        end
+      join
+    endtask
+
+    // Place presetn so that its first pclk edge comes delay edges after the one that raised the request.
+    // The command write returns 1 ns after that edge, and the inputs reach the block 3.5 ns after an edge.
+    task automatic pclk_reset_after_write(int delay, string what);
+      if (delay > 0) begin
+        pclk_cycles(delay - 1);
+        @(posedge bus.pclk);
+        #1.0;
+      end
+      short_pclk_reset(what);
+    endtask
+
+    task automatic read_copies(output logic [3:0][31:0] copies);
+      reg_read(REG_TABLE_VALID, copies[0]);
+      reg_read(REG_CHUNKS_DONE, copies[1]);
+      reg_read(REG_CHUNKS_DROPPED, copies[2]);
+      reg_read(REG_WORDS_OUT, copies[3]);
+    endtask
+
+    function automatic string copies_text(logic [3:0][31:0] copies);
+      return $sformatf("TABLE_VALID %h, CHUNKS_DONE %0d, CHUNKS_DROPPED %0d, WORDS_OUT %0d",
+                       copies[0], copies[1], copies[2], copies[3]);
+    endfunction
+
+    task automatic run_handshake();
+      localparam int SWEEP = 16;
+      localparam int INDEX = 9;
+      exponent_mix mix;
+      code_table table_image;
+      logic [3:0][31:0] previous;
+      logic [3:0][31:0] copies;
+      logic [31:0] data;
+      logic [31:0] errors_before;
+      logic [31:0] clear_mask;
+      int snapshot_kept;
+      int snapshot_retaken;
+      int load_done;
+      int load_retaken;
+      int hold_window;
+      int base;
+      string what;
+      mix = normal_mix(121, 16);
+      table_image = new();
+      table_image.from_mix(mix, 31, 1'b1);
+      stage_table(table_image.image);
+      reg_write(REG_TABLE_INDEX, INDEX);
+      table_loaded[INDEX] = table_image;
+      base = 16'h4000;
+      snapshot_kept = 0;
+      snapshot_retaken = 0;
+      load_done = 0;
+      load_retaken = 0;
+
+      // cut a SNAPSHOT with rst_n at each clk step across the acknowledge
+      for (int delay = 0; delay < SWEEP; delay++) begin
+        what = $sformatf("rst_n %0d clk cycles after a SNAPSHOT write", delay);
+        note(what);
+
+        // give every count a value that the reset clears
+        reg_write(REG_TABLE_LOAD, 32'h1);
+        wait_status_clear(STATUS_LOAD_BUSY, what);
+        table_valid_model[INDEX] = 1'b1;
+        send(0, make_raw(mix, INDEX, base));
+        send(1, bad_header(0));
+        base += WORDS;
+        wait_drained(3000, what);
+        previous = {32'(words_out), 32'(chunks_dropped), 32'(chunks_done), 32'(table_valid_model)};
+
+        // expect one snapshot, from before the reset or from after it with nothing counted yet
+        reg_write(REG_SNAPSHOT, 32'h1);
+        clk_cycles(delay);
+        short_clk_reset(STATUS_SNAPSHOT_BUSY, null, what);
+        read_copies(copies);
+        if (copies == previous) begin
+          snapshot_kept++;
+          note($sformatf("%s: the snapshot holds the counts from before the reset", what));
+        end else if (copies == '0) begin
+          snapshot_retaken++;
+          note($sformatf("%s: the snapshot was taken after the reset", what));
+        end else begin
+          fail($sformatf("%s: %s is neither the snapshot before the reset (%s) nor one after it",
+                         what, copies_text(copies), copies_text(previous)));
+        end
+      end
+
+      // cut a TABLE_LOAD with rst_n while a discarded packet keeps a beat offered
+      // The injection must come before LOAD_BUSY falls, within 71 clk and five pclk cycles of rst_n
+      // rising, and one edge more shows it at the registered tready.
+      hold_window = 72 + int'($ceil(5 * 10.0 / period_ns));
+      for (int delay = 0; delay < SWEEP; delay++) begin
+        what = $sformatf("rst_n %0d clk cycles after a TABLE_LOAD write", delay);
+        note(what);
+        reg_write(REG_TABLE_LOAD, 32'h1);
+        clk_cycles(delay);
+        short_clk_reset(STATUS_LOAD_BUSY, discarded_packet(hold_window + 16), what, hold_window);
+
+        // find whether the reset cleared the load or it was carried out after
+        reg_write(REG_SNAPSHOT, 32'h1);
+        wait_status_clear(STATUS_SNAPSHOT_BUSY, what);
+        reg_read(REG_TABLE_VALID, data);
+        if (data == 32'h0) begin
+          load_done++;
+          if (hold_edges.size() != 0) begin
+            fail($sformatf("%s: the load was done before the reset, but s_axis_tready was 0 after clk edge %0d since rst_n rose",
+                           what, hold_edges[0]));
+          end
+        end else if (data == 32'h1 << INDEX) begin
+          load_retaken++;
+          table_valid_model[INDEX] = 1'b1;
+
+          // expect the injection to hold the stream for exactly two cycles
+          if (hold_edges.size() != 2 || hold_edges[1] != hold_edges[0] + 1) begin
+            fail($sformatf("%s: the load was carried out after the reset, but s_axis_tready was 0 after %0d clk edges up to edge %0d (first %0d), not two in a row",
+                           what, hold_edges.size(), hold_window, hold_edges.size() > 0 ? hold_edges[0] : -1));
+          end else begin
+            note($sformatf("%s: the load held the stream after clk edges %0d and %0d since rst_n rose",
+                           what, hold_edges[0], hold_edges[1]));
+          end
+        end else begin
+          fail($sformatf("%s: TABLE_VALID reads %h, expected 0 or %h", what, data, 32'h1 << INDEX));
+        end
+      end
+
+      // cut an ERROR_CLEAR with rst_n and raise an error outside its mask as the reset ends
+      clear_mask = ERROR_MASK & ~(32'h1 << ERR_BAD_MODE);
+      for (int delay = 0; delay < SWEEP; delay++) begin
+        chunk late;
+        what = $sformatf("rst_n %0d clk cycles after an ERROR_CLEAR write", delay);
+        note(what);
+        send(0, bad_header(0));
+        wait_drained(2000, what);
+        expect_error_register(expected_errors, what);
+        reg_write(REG_ERROR_CLEAR, clear_mask);
+        clk_cycles(delay);
+        late = bad_header(1);
+        late.tid = 1;
+        short_clk_reset(STATUS_CLEAR_BUSY, late, what);
+        wait_drained(2000, what);
+        expect_error_register(32'h1 << ERR_BAD_MODE, what);
+      end
+
+      note($sformatf("handshake: of %0d snapshots cut by rst_n, %0d kept the counts from before it and %0d were taken after it",
+                     SWEEP, snapshot_kept, snapshot_retaken));
+      note($sformatf("handshake: of %0d table loads cut by rst_n, %0d were done before it and %0d after it",
+                     SWEEP, load_done, load_retaken));
+      if (snapshot_kept == 0 || snapshot_retaken == 0 || load_done == 0 || load_retaken == 0) begin
+        fail("the rst_n sweep did not reach both sides of the acknowledge for SNAPSHOT and TABLE_LOAD");
+      end
+
+      // cut a TABLE_LOAD with presetn at each pclk edge of the handshake
+      for (int delay = 0; delay < 3; delay++) begin
+        int index;
+        index = 10 + delay;
+        what = $sformatf("presetn %0d pclk cycles after a TABLE_LOAD write", delay);
+        note(what);
+        stage_table(table_image.image);
+        reg_write(REG_TABLE_INDEX, index);
+        reg_write(REG_TABLE_LOAD, 32'h1);
+        pclk_reset_after_write(delay, what);
+        reg_expect(REG_TABLE_INDEX, 32'h0, 32'hF, {what, ": TABLE_INDEX"});
+
+        // check that the load wrote nothing or the whole table, by decoding a chunk with it
+        reg_write(REG_SNAPSHOT, 32'h1);
+        wait_status_clear(STATUS_SNAPSHOT_BUSY, what);
+        reg_read(REG_TABLE_VALID, data);
+        if ((data & ~(32'h1 << index)) != 32'(table_valid_model)) begin
+          fail($sformatf("%s: TABLE_VALID reads %h, other bits expected %h", what, data, 32'(table_valid_model)));
+        end
+        if (data[index]) begin
+          table_loaded[index] = table_image;
+          table_valid_model[index] = 1'b1;
+          send(2, make_chunk(mix, index, base));
+          base += WORDS;
+          wait_drained(3000, what);
+        end else begin
+          note($sformatf("%s: the load was cancelled", what));
+        end
+      end
+
+      // cut a SNAPSHOT with presetn, after which the copies read 0 until the next one
+      for (int delay = 0; delay < 3; delay++) begin
+        what = $sformatf("presetn %0d pclk cycles after a SNAPSHOT write", delay);
+        note(what);
+        reg_write(REG_SNAPSHOT, 32'h1);
+        pclk_reset_after_write(delay, what);
+        read_copies(copies);
+        if (copies != '0) begin
+          fail($sformatf("%s: %s, expected all 0", what, copies_text(copies)));
+        end
+        check_snapshot(what);
+      end
+
+      // cut an ERROR_CLEAR with presetn, which may act but never on bits outside its mask
+      for (int delay = 0; delay < 3; delay++) begin
+        what = $sformatf("presetn %0d pclk cycles after an ERROR_CLEAR write", delay);
+        note(what);
+        send(0, bad_header(0));
+        send(1, bad_header(1));
+        wait_drained(2000, what);
+        errors_before = expected_errors;
+        expect_error_register(errors_before, what);
+        reg_write(REG_ERROR_CLEAR, 32'h1 << ERR_BAD_TAG);
+        pclk_reset_after_write(delay, what);
+
+        // read ERROR, which shows the clk domain's state once apb_pready has risen
+        reg_read(REG_ERROR, data);
+        data &= ERROR_MASK;
+        if (data == (errors_before & ~(32'h1 << ERR_BAD_TAG))) begin
+          note($sformatf("%s: the clear acted", what));
+        end else if (data == errors_before) begin
+          note($sformatf("%s: the clear did not act", what));
+        end else begin
+          fail($sformatf("%s: ERROR reads %h, expected %h or %h", what, data,
+                         errors_before & ~(32'h1 << ERR_BAD_TAG), errors_before));
+        end
+        expected_errors = data;
+      end
+    endtask
+
     // main sequence
 
     task automatic main();
@@ -3535,6 +3850,7 @@ package wdec_tb_env;
         "resets": watchdog_cycles = 40000;
         "backpressure": watchdog_cycles = 40000;
         "model": watchdog_cycles = 100000;
+        "handshake": watchdog_cycles = 60000;
         default: begin
           fail($sformatf("no run named %s", test_name));
           $fatal(1, "unknown run");
@@ -3557,6 +3873,7 @@ package wdec_tb_env;
         "resets": run_resets();
         "backpressure": run_backpressure();
         "model": run_model();
+        "handshake": run_handshake();
         default: ;
       endcase
 
