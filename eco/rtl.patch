diff --git a/rtl/boyle_dir.sv b/rtl/boyle_dir.sv
index f137dd4..2deeb98 100644
--- a/rtl/boyle_dir.sv
+++ b/rtl/boyle_dir.sv
@@ -440,6 +440,7 @@ module boyle_dir
     .request_accepted (ports_accepted),
     .retry_sent       (retry_sent),
     .parity_seen      (parity_seen),
+    .recall_sent      (orc_valid && orc_ready),
     .enable           (enable),
     .lease            (lease),
     .lease_send       (lease_send),
diff --git a/rtl/top/register_file.sv b/rtl/top/register_file.sv
index 135420f..ad77c52 100644
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -19,6 +19,7 @@ module register_file
   input  logic [1:0]          request_accepted,
   input  logic [1:0]          retry_sent,
   input  logic                parity_seen,
+  input  logic                recall_sent,
 
   output logic                enable,
   output logic [OFFSET_W-1:0] lease,
@@ -35,6 +36,7 @@ module register_file
   localparam logic [3:0] INDEX_REQUEST_COUNT = 4'd9;
   localparam logic [3:0] INDEX_RETRY_COUNT = 4'd10;
   localparam logic [3:0] INDEX_PARITY_ERRORS = 4'd11;
+  localparam logic [3:0] INDEX_RECALL_COUNT = 4'd12;
 
   logic        request_sync;
   logic        armed;
@@ -44,9 +46,11 @@ module register_file
   logic [31:0] request_count;
   logic [31:0] retry_count;
   logic [31:0] parity_errors;
+  logic [31:0] recall_count;
   logic [1:0]  accepted_seen;
   logic [1:0]  retry_seen;
   logic        parity_error_seen;
+  logic        recall_seen;
 
   sync_2ff u_request (
     .clk (clk),
@@ -82,6 +86,7 @@ module register_file
       INDEX_REQUEST_COUNT: read_value = request_count;
       INDEX_RETRY_COUNT:   read_value = retry_count;
       INDEX_PARITY_ERRORS: read_value = parity_errors;
+      INDEX_RECALL_COUNT:  read_value = recall_count;
       default:             read_value = '0;
     endcase
   end
@@ -123,15 +128,19 @@ module register_file
       accepted_seen <= '0;
       retry_seen <= '0;
       parity_error_seen <= 1'b0;
+      recall_seen <= 1'b0;
       request_count <= '0;
       retry_count <= '0;
       parity_errors <= '0;
+      recall_count <= '0;
     end else begin
       accepted_seen <= request_accepted;
       retry_seen <= retry_sent;
       parity_error_seen <= parity_seen;
+      recall_seen <= recall_sent;
       request_count <= request_count + 32'(accepted_seen[0]) + 32'(accepted_seen[1]);
       retry_count <= retry_count + 32'(retry_seen[0]) + 32'(retry_seen[1]);
+      recall_count <= recall_count + 32'(recall_seen);
       if (write && (request_index == INDEX_PARITY_ERRORS)) begin
         parity_errors <= '0;
       end else begin
diff --git a/rtl/top/register_port.sv b/rtl/top/register_port.sv
index b0fea6a..f1912b4 100644
--- a/rtl/top/register_port.sv
+++ b/rtl/top/register_port.sv
@@ -36,7 +36,7 @@ module register_port #(
   localparam logic [9:0] WORD_ID = 10'd0;
   localparam logic [9:0] WORD_FABRIC_STATUS = 10'd1;
   localparam logic [9:0] WORD_CORE_FIRST = 10'd4;
-  localparam logic [9:0] WORD_CORE_LAST = 10'd11;
+  localparam logic [9:0] WORD_CORE_LAST = 10'd12;
 
   state_t      state;
   logic        started;
@@ -144,16 +144,17 @@ module register_port #(
           end
         end
 
+        // a core reset clears the answer, so it ends the access even once the acknowledge is seen
         WAIT: begin
-          if (acknowledge_sync) begin
+          if (core_in_reset) begin
+            request <= 1'b0;
+            hresp <= 1'b1;
+            state <= ERROR;
+          end else if (acknowledge_sync) begin
             request <= 1'b0;
             ahb_hrdata <= response_data;
             hreadyout <= 1'b1;
             state <= IDLE;
-          end else if (core_in_reset) begin
-            request <= 1'b0;
-            hresp <= 1'b1;
-            state <= ERROR;
           end
         end
 
diff --git a/rtl/top/slice_time.sv b/rtl/top/slice_time.sv
index 2fbc51c..5a8907f 100644
--- a/rtl/top/slice_time.sv
+++ b/rtl/top/slice_time.sv
@@ -33,6 +33,7 @@ module slice_time
   logic                  mtime_moves;
   logic [TIME_W-1:0]     floor;
   logic                  write_load;
+  logic                  write_loaded;
   logic [TIME_W-1:0]     mtime_held;
   logic                  ltime_dirty;
   logic [INTERVAL_W-1:0] interval;
@@ -96,7 +97,10 @@ module slice_time
 
   // the held value is candidate 0, so it changes only when another one is strictly later
   assign mtime_candidates = {reported_mts, write_time, floor, mtime_held};
-  assign mtime_wins = latest({reported_valid, write_valid && enable, 1'b1, 1'b1}, mtime_candidates);
+  // The floor is off in the cycle of a load and the next one, until LTIME has followed the loaded
+  // value, or a value more than 2^30 after LTIME would be lost.
+  assign mtime_wins = latest({reported_valid, write_valid && enable, !write_load && !write_loaded, 1'b1},
+                             mtime_candidates);
   assign mtime_moves = !mtime_wins[0] || write_load;
   assign ltime_candidates = {TIME_W'(0), best_pts, mtime, ltime};
   assign ltime_wins = latest({1'b0, best_valid, 1'b1, 1'b1}, ltime_candidates);
@@ -107,6 +111,7 @@ module slice_time
       ltime <= '0;
       mtime <= '0;
       mtime_send <= 1'b0;
+      write_loaded <= 1'b0;
       ltime_send <= 1'b0;
       ltime_dirty <= 1'b0;
       interval <= '0;
@@ -114,6 +119,7 @@ module slice_time
       ltime <= pick(ltime_wins, ltime_candidates);
       mtime <= pick(mtime_wins, mtime_candidates);
       mtime_send <= mtime_moves;
+      write_loaded <= write_load;
       interval <= interval + 1'b1;
       ltime_send <= (interval == '0) && (ltime_dirty || ltime_moves);
       if (interval == '0) begin
