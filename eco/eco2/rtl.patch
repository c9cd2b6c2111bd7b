diff --git a/rtl/top/register_port.sv b/rtl/top/register_port.sv
index f1912b4..cd276b9 100644
--- a/rtl/top/register_port.sv
+++ b/rtl/top/register_port.sv
@@ -43,6 +43,8 @@ module register_port #(
   logic        hreadyout;
   logic        hresp;
   logic        acknowledge_sync;
+  logic        core_reset_sync;
+  logic [1:0]  settle;
   logic        accept;
   logic        held;
   logic        held_accept;
@@ -64,6 +66,13 @@ module register_port #(
     .q   (acknowledge_sync)
   );
 
+  // the core reset's view asserts without a clock edge, so the state machine reads it only through this
+  sync_2ff u_core_reset (
+    .clk (hclk),
+    .d   (core_in_reset),
+    .q   (core_reset_sync)
+  );
+
   // outputs follow hresetn at once, and wait states cover the end of the port's own reset
   assign ahb_hreadyout = !hresetn || (rst_n && hreadyout);
   assign ahb_hresp = rst_n && hresp;
@@ -94,11 +103,13 @@ module register_port #(
     if (!write && (word == WORD_ID)) begin
       fabric_data = {8'd0, 8'(RECALL_DEPTH), 8'd8, 4'd0, slice_id};
     end else if (!write && (word == WORD_FABRIC_STATUS)) begin
-      fabric_data = {31'd0, core_in_reset};
+      fabric_data = {31'd0, core_reset_sync};
     end
   end
 
-  // the request level stays up, with index and data steady, until the acknowledge arrives
+  // The request level stays up, with index and data steady, until the acknowledge arrives. A fabric
+  // reset drops only the level: index and data keep their values, so that an access which the core side
+  // takes after the reset is still the one that was asked for.
   always_ff @(posedge hclk) begin
     if (!rst_n) begin
       state <= IDLE;
@@ -107,9 +118,7 @@ module register_port #(
       hresp <= 1'b0;
       ahb_hrdata <= '0;
       request <= 1'b0;
-      request_index <= '0;
-      request_write <= 1'b0;
-      request_wdata <= '0;
+      settle <= '0;
     end else begin
       started <= 1'b1;
       case (state)
@@ -117,7 +126,7 @@ module register_port #(
           hreadyout <= 1'b1;
           hresp <= 1'b0;
           if (accept) begin
-            if (!word_access || !(fabric_register || (core_register && !core_in_reset))) begin
+            if (!word_access || !(fabric_register || (core_register && !core_reset_sync))) begin
               hreadyout <= 1'b0;
               hresp <= 1'b1;
               state <= ERROR;
@@ -134,7 +143,7 @@ module register_port #(
 
         // write data is valid in the first data-phase cycle
         START: begin
-          if (core_in_reset) begin
+          if (core_reset_sync) begin
             hresp <= 1'b1;
             state <= ERROR;
           end else if (!acknowledge_sync) begin
@@ -144,17 +153,25 @@ module register_port #(
           end
         end
 
-        // a core reset clears the answer, so it ends the access even once the acknowledge is seen
+        // A core reset clears the answer, so it ends the access even once the acknowledge is seen. The
+        // data is taken with the acknowledge and answered three edges later, by when a core reset that
+        // could have cleared it has come through the synchronizer.
         WAIT: begin
-          if (core_in_reset) begin
+          if (core_reset_sync) begin
             request <= 1'b0;
             hresp <= 1'b1;
+            settle <= '0;
             state <= ERROR;
+          end else if (settle != '0) begin
+            settle <= settle + 1'b1;
+            if (settle == 2'd3) begin
+              hreadyout <= 1'b1;
+              state <= IDLE;
+            end
           end else if (acknowledge_sync) begin
             request <= 1'b0;
             ahb_hrdata <= response_data;
-            hreadyout <= 1'b1;
-            state <= IDLE;
+            settle <= 2'd1;
           end
         end
 
