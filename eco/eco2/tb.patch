diff --git a/tb/boyle_dir_tb.sv b/tb/boyle_dir_tb.sv
index 2310a85..ae00f48 100644
--- a/tb/boyle_dir_tb.sv
+++ b/tb/boyle_dir_tb.sv
@@ -20,7 +20,7 @@ module boyle_dir_tb;
   localparam int RECALL_DEPTH = 20;
 
   // hclk edges from the one at which the register port sees the synchronized acknowledge to its answer
-  localparam int ANSWER_DELAY = 0;
+  localparam int ANSWER_DELAY = 3;
   localparam logic [31:0] IDENTITY = {8'd0, 8'(RECALL_DEPTH), 8'd8, 4'd0, SLICE};
 
   real period_ns;
@@ -802,6 +802,35 @@ module boyle_dir_tb;
     end
     u_ahb.check_register(CONTROL, 32'h1);
     fabric_reset_write(32'h0000_0021);
+
+    // at half the hclk period the core side takes the request after the reset's first hclk edge
+    period_ns = hclk_period_ns / 2.0;
+    core_cycles(4);
+    fabric_reset_write(32'h0000_0022);
+    period_ns = 1.25;
+    core_cycles(4);
+    both_resets();
+  endtask
+
+  // both resets fall during a LEASE read and rise on one hclk edge, and the first access after each
+  task automatic both_resets();
+    @(negedge hclk);
+    start_background(0, LEASE, '0);
+    hclk_cycles(1);
+    hresetn = 0;
+    assert_core_reset();
+    wait (background_done);
+    hclk_cycles(1);
+    fabric_reset_active = 1;
+    hclk_cycles(4);
+    @(negedge hclk);
+    hresetn = 1;
+    fabric_reset_active = 0;
+    release_core_reset();
+    u_ahb.check_register(FABRIC_STATUS, 32'h1);
+    wait_core_domain();
+    u_ahb.check_register(LEASE, 32'h0000_000A);
+    u_ahb.check_register(CONTROL, 32'h0);
   endtask
 
   // a fabric reset just after the first edge of a LEASE write's data phase, which raised the request
@@ -1115,6 +1144,10 @@ module boyle_dir_tb;
       expect_true(!error && (write || data == expected), {name, ", reset after the answer"});
     else if (core_reset_time < crossed - period_ns)
       expect_true(error, {name, ", reset before the acknowledge crossed"});
+    else if (core_reset_time < answer - 3 * hclk_period_ns)
+      expect_true(error, {name, ", reset before edge A-3"});
+    else if (core_reset_time > answer - 2 * hclk_period_ns)
+      expect_true(!error && (write || data == expected), {name, ", reset after edge A-2"});
     else
       expect_true(error || write || data == expected, {name, $sformatf(", expected ERROR or OKAY with %h", expected)});
 
@@ -1164,6 +1197,62 @@ module boyle_dir_tb;
     end
   endtask
 
+  // core_rst_n changes 0.3 of an hclk period after a rising edge of hclk, so that edge 1 is the next one
+  task automatic core_reset_on_hclk(bit level);
+    @(posedge hclk);
+    #(hclk_period_ns * 0.3);
+    core_rst_n = level;
+    core_reset_time = $realtime;
+    flush = !level;
+    if (!level) begin
+      ports_closed = 1;
+      enable_written = 0;
+      control_enable = 0;
+      model.core_reset();
+      foreach (cores[i])
+        cores[i].reset();
+    end
+  endtask
+
+  // FABRIC_STATUS and LEASE read with the address phase taken at each hclk edge after core_rst_n falls
+  // and after it rises
+  task automatic reset_edges();
+    logic [31:0] value;
+    bit error;
+    string name;
+    for (int released = 0; released < 2; released++)
+      for (int number = 1; number <= 7; number++)
+        for (int core_side = 0; core_side < 2; core_side++) begin
+          if (released) begin
+            assert_core_reset();
+            hclk_cycles(3);
+          end else begin
+            wait_core_domain();
+          end
+          core_reset_on_hclk(released);
+          repeat (number - 1)
+            @(negedge hclk);
+          u_ahb.access(0, core_side ? LEASE : FABRIC_STATUS, 3'b010, '0, value, error);
+          name = $sformatf("%s read with its address phase at edge %0d after core_rst_n %s: %s, %h",
+                           core_side ? "LEASE" : "FABRIC_STATUS", number, released ? "rose" : "fell",
+                           error ? "ERROR" : "OKAY", value);
+          expect_true(u_ahb.address_rise > core_reset_time + (number - 1) * hclk_period_ns &&
+                      u_ahb.address_rise < core_reset_time + number * hclk_period_ns, {name, ", taken at another edge"});
+          if (!core_side)
+            expect_true(!error && (number == (released ? 5 : 3) || value[0] == (released ? number < 5 : number > 3)),
+                        name);
+          else if (!released)
+            expect_true(error, name);
+          else
+            expect_true(number == 5 ? error || value == 32'h0000_000A : error == (number < 5) &&
+                        (error || value == 32'h0000_000A), name);
+          if (!released) begin
+            hclk_cycles(2);
+            release_core_reset();
+          end
+        end
+  endtask
+
   task automatic run_reset_window();
     logic [11:0] reads[$];
     logic [11:0] writes[$];
@@ -1180,6 +1269,7 @@ module boyle_dir_tb;
       window_sweep(1, writes[i]);
     $display("reset_window: %0d accesses cut by a core reset, %0d with the reset inside the window, %0d ERROR",
              window_accesses, window_hits, window_errors);
+    reset_edges();
     expect_true(window_hits > 0, "no core reset fell between the acknowledge crossing and the answer");
   endtask
 
