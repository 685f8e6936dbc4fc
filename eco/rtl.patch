diff --git a/rtl/wdec_apb_slave.sv b/rtl/wdec_apb_slave.sv
index 1d040e3..7a820a2 100644
--- a/rtl/wdec_apb_slave.sv
+++ b/rtl/wdec_apb_slave.sv
@@ -254,9 +254,20 @@ module wdec_apb_slave (
     end
   end
 
+  // delay the reset of the request data
+  // TABLE_INDEX, the staging area and the clear mask reset one pclk cycle after the load
+  // and clear requests have fallen, so the clk side has stopped reading them before they
+  // change. Waiting on the requests themselves keeps this true where the asynchronous
+  // reset reaches this flop an edge before the request flops.
+  logic data_rst_n;
+
+  always_ff @(posedge pclk) begin
+    data_rst_n <= rst_n | load_request | clear_request;
+  end
+
   // write TABLE_INDEX
   always_ff @(posedge pclk) begin
-    if (!rst_n) begin
+    if (!data_rst_n) begin
       table_index <= '0;
     end else if (write && address == ADDR_TABLE_INDEX && pstrb[0]) begin
       table_index <= pwdata[3:0];
@@ -266,7 +277,7 @@ module wdec_apb_slave (
   // write the staging area
   wdec_apb_stage u_stage (
     .pclk(pclk),
-    .rst_n(rst_n),
+    .rst_n(data_rst_n),
     .scan_en(scan_en),
     .write(write & stage_selected),
     .word(stage_word),
@@ -282,7 +293,7 @@ module wdec_apb_slave (
 
   // hold the clear mask for the handshake
   always_ff @(posedge pclk) begin
-    if (!rst_n) begin
+    if (!data_rst_n) begin
       clear_mask <= '0;
     end else if (clear_start) begin
       clear_mask <= pwdata[ERROR_BITS-1:0];
diff --git a/rtl/wdec_cmd_respond.sv b/rtl/wdec_cmd_respond.sv
index 2dd476b..cba3537 100644
--- a/rtl/wdec_cmd_respond.sv
+++ b/rtl/wdec_cmd_respond.sv
@@ -4,6 +4,7 @@ module wdec_cmd_respond (
   input  logic clk,
   input  logic rst_n,
   input  logic request,
+  input  logic enable,
   input  logic finish,
   output logic start,
   output logic active,
@@ -20,7 +21,9 @@ module wdec_cmd_respond (
     .q(request_sync)
   );
 
-  assign start = request_sync & !ack & !active;
+  // Take no request while the clk domain is quiet after its reset. An acknowledge cut
+  // short by that reset may still be acted on in pclk, so the data must not change yet.
+  assign start = request_sync & !ack & !active & enable;
 
   // work, acknowledge, then wait for the request to fall
   // A request withdrawn by a pclk reset cancels unfinished work without an acknowledge.
diff --git a/rtl/wdec_control.sv b/rtl/wdec_control.sv
index 1f6f194..f998e4d 100644
--- a/rtl/wdec_control.sv
+++ b/rtl/wdec_control.sv
@@ -45,6 +45,22 @@ module wdec_control (
     .rst_n_sync(pclk_rst_n)
   );
 
+  // stay quiet after a clk reset
+  // For 64 clk cycles after the reset no command is taken, which is longer than the pclk
+  // side takes to act on an acknowledge that the reset cut short (three pclk cycles).
+  logic [6:0] quiet_count;
+  logic serve;
+
+  always_ff @(posedge clk) begin
+    if (!clk_rst_n) begin
+      quiet_count <= '0;
+    end else if (!serve) begin
+      quiet_count <= quiet_count + 7'd1;
+    end
+  end
+
+  assign serve = quiet_count[6];
+
   // serve the register file
   logic [ERROR_BITS-1:0] error;
   logic load_request;
@@ -93,6 +109,7 @@ module wdec_control (
   wdec_cmd_respond u_load (
     .clk(clk),
     .rst_n(clk_rst_n),
+    .enable(serve),
     .request(load_request),
     .finish(tbl_accept),
     .start(load_start),
@@ -144,6 +161,7 @@ module wdec_control (
   wdec_cmd_respond u_snapshot (
     .clk(clk),
     .rst_n(clk_rst_n),
+    .enable(serve),
     .request(snapshot_request),
     .finish(1'b1),
     .start(snapshot_start),
@@ -169,6 +187,7 @@ module wdec_control (
   wdec_cmd_respond u_clear (
     .clk(clk),
     .rst_n(clk_rst_n),
+    .enable(serve),
     .request(clear_request),
     .finish(1'b1),
     .start(clear_start),
