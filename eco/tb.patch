diff --git a/design.json b/design.json
index 91cba12..afc2abe 100644
--- a/design.json
+++ b/design.json
@@ -73,7 +73,8 @@
       "+test=review_cases",
       "+test=times",
       "+test=mtime_write",
-      "+test=reset_window"
+      "+test=reset_window",
+      "+test=recall_count"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/dir_bank.json b/designs/dir_bank.json
index 4bc6d60..8e8127e 100644
--- a/designs/dir_bank.json
+++ b/designs/dir_bank.json
@@ -65,7 +65,8 @@
       "+test=backpressure",
       "+test=registers",
       "+test=review_cases",
-      "+test=times"
+      "+test=times",
+      "+test=recall_count"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/boyle_dir_tb.sv b/tb/boyle_dir_tb.sv
index cb778b7..8ef9597 100644
--- a/tb/boyle_dir_tb.sv
+++ b/tb/boyle_dir_tb.sv
@@ -16,6 +16,7 @@ module boyle_dir_tb;
   localparam logic [11:0] REQUEST_COUNT = 12'h024;
   localparam logic [11:0] RETRY_COUNT = 12'h028;
   localparam logic [11:0] PARITY_ERRORS = 12'h02C;
+  localparam logic [11:0] RECALL_COUNT = 12'h030;
   localparam int RECALL_DEPTH = 20;
 
   // hclk edges from the one at which the register port sees the synchronized acknowledge to its answer
@@ -411,6 +412,7 @@ module boyle_dir_tb;
     expect_true(not_before(value, model.mtime), $sformatf("MTIME %h below the value written %h", value, model.mtime));
     u_ahb.read_register(PARITY_ERRORS, value);
     expect_true(value == 0, $sformatf("PARITY_ERRORS %0d without a parity fault", value));
+    check_recall_count();
   endtask
 
   task automatic finish_run();
@@ -881,9 +883,10 @@ module boyle_dir_tb;
     u_ahb.check_register(REQUEST_COUNT, 32'h0);
     u_ahb.check_register(RETRY_COUNT, 32'h0);
     u_ahb.check_register(PARITY_ERRORS, 32'h0);
+    u_ahb.check_register(RECALL_COUNT, 32'h0);
 
     // error responses
-    unmapped = '{12'h008, 12'h00C, 12'h030, 12'h034, 12'h100, 12'hFFC};
+    unmapped = '{12'h008, 12'h00C, 12'h034, 12'h03C, 12'h100, 12'hFFC};
     foreach (unmapped[i]) begin
       u_ahb.read_register(unmapped[i], value, 1);
       u_ahb.write_register(unmapped[i], 32'h1, 1);
@@ -908,11 +911,13 @@ module boyle_dir_tb;
     u_ahb.write_register(STATUS, 32'hFFFF_FFFF);
     u_ahb.write_register(REQUEST_COUNT, 32'h99);
     u_ahb.write_register(RETRY_COUNT, 32'h99);
+    u_ahb.write_register(RECALL_COUNT, 32'h99);
     u_ahb.check_register(ID, IDENTITY);
     u_ahb.check_register(FABRIC_STATUS, 32'h0);
     u_ahb.check_register(LTIME, 32'h0);
     u_ahb.check_register(REQUEST_COUNT, 32'h0);
     u_ahb.check_register(RETRY_COUNT, 32'h0);
+    u_ahb.check_register(RECALL_COUNT, 32'h0);
 
     // writable registers
     u_ahb.write_register(LEASE, 32'hABCD_0014);
@@ -1014,6 +1019,9 @@ module boyle_dir_tb;
   task automatic window_traffic();
     act(0, ACT_LOAD, pick_line(1, 5, 'hE00), 1);
     act(17, ACT_LOAD, pick_line(2, 6, 'hE01), 1);
+    act(1, ACT_STORE, pick_line(3, 7, 'hE02), 1);
+    wait_idle();
+    act(18, ACT_LOAD, pick_line(3, 7, 'hE02), 1);
     wait_idle();
   endtask
 
@@ -1059,7 +1067,7 @@ module boyle_dir_tb;
       default: begin
         open_ports(latest_lease() + 32'h100);
         window_traffic();
-        expected = 32'(model.taken);
+        expected = address == RECALL_COUNT ? model.recall_handshakes : 32'(model.taken);
       end
     endcase
   endtask
@@ -1160,8 +1168,8 @@ module boyle_dir_tb;
     logic [11:0] reads[$];
     logic [11:0] writes[$];
     quiet_only = 1;
-    reads = '{CONTROL, LEASE, LTIME, MTIME, STATUS, REQUEST_COUNT};
-    writes = '{CONTROL, LEASE, LTIME, MTIME, STATUS, REQUEST_COUNT, PARITY_ERRORS};
+    reads = '{CONTROL, LEASE, LTIME, MTIME, STATUS, REQUEST_COUNT, RECALL_COUNT};
+    writes = '{CONTROL, LEASE, LTIME, MTIME, STATUS, REQUEST_COUNT, PARITY_ERRORS, RECALL_COUNT};
     power_on_closed();
     watchdog_cycles *= 2;
     wait_core_domain();
@@ -1945,6 +1953,150 @@ module boyle_dir_tb;
     check_counters();
   endtask
 
+  // RECALL_COUNT at rest, against the model's count of recall handshakes
+  task automatic check_recall_count();
+    logic [31:0] value;
+    u_ahb.read_register(RECALL_COUNT, value);
+    expect_true(value == model.recall_handshakes,
+                $sformatf("RECALL_COUNT %0d, recalls sent %0d", value, model.recall_handshakes));
+  endtask
+
+  // the model counts a handshake half a cycle before its edge and the design two edges after it, and the
+  // core side takes the value at least one hclk cycle after the address phase, so a read under traffic
+  // lies between the model's count before the access and its count at the end
+  task automatic bound_recall_count(string label, output logic [31:0] value);
+    logic [31:0] low;
+    low = model.recall_handshakes;
+    u_ahb.read_register(RECALL_COUNT, value);
+    expect_true(value - low <= model.recall_handshakes - low,
+                $sformatf("%s: RECALL_COUNT %0d outside %0d to %0d", label, value, low, model.recall_handshakes));
+  endtask
+
+  task automatic recall_traffic(int cycles);
+    spread_pool(0, CORES - 1, 8, 8, 'hA40);
+    random_traffic(0, CORES - 1, 60, 5, 2, 2);
+    core_cycles(cycles);
+  endtask
+
+  task automatic run_recall_count();
+    line_t owned[9];
+    logic [31:0] value;
+    bit error;
+    int recalls;
+    int flushes;
+    quiet_only = 0;
+    power_on(32'h0000_A000);
+    traffic(1);
+    u_ahb.check_register(RECALL_COUNT, 32'h0);
+    recall_stall = 30;
+
+    // a FLUSH and a RECALL in every bank, with orc_ready held off at random
+    for (int bank = 0; bank < 8; bank++) begin
+      for (int way = 0; way < 9; way++)
+        owned[way] = pick_line(bank, 40, 'hA00 + way);
+      for (int way = 0; way < 8; way++)
+        act(way, ACT_STORE, owned[way]);
+      wait_idle();
+      flushes = model.flushes;
+      act(8, ACT_LOAD, owned[8]);
+      wait_idle();
+      expect_true(model.flushes == flushes + 1, $sformatf("bank %0d: no FLUSH for a miss into a set of owned lines",
+                                                          bank));
+      recalls = model.recalls;
+      act(9, ACT_LOAD, owned[1]);
+      wait_idle();
+      expect_true(model.recalls == recalls + 1, $sformatf("bank %0d: no RECALL for a read of an owned line", bank));
+    end
+    check_recall_count();
+
+    // traffic with recalls
+    recalls = model.recalls;
+    flushes = model.flushes;
+    recall_traffic(600);
+    bound_recall_count("under traffic", value);
+    core_cycles(600);
+    stop_random();
+    wait_idle();
+    $display("recall_count: %0d RECALL and %0d FLUSH under traffic", model.recalls - recalls,
+             model.flushes - flushes);
+    expect_true(model.recalls > recalls, "traffic sent no RECALL");
+    check_recall_count();
+
+    // a core reset alone under traffic clears the count
+    recall_traffic(400);
+    bound_recall_count("before the core reset", value);
+    @(negedge hclk);
+    start_background(0, RECALL_COUNT, '0);
+    hclk_cycles(2);
+    expect_true(!ahb_hreadyout, "the RECALL_COUNT read ended before the core reset");
+    assert_core_reset();
+    wait (background_done);
+    expect_true(background_error, "RECALL_COUNT read in flight at the core reset ended with OKAY");
+    hclk_cycles(4);
+    u_ahb.read_register(RECALL_COUNT, value, 1);
+    core_cycles(10);
+    release_core_reset();
+
+    // the port sees the release through a synchronizer, so the first read may still get ERROR, and no recall
+    // can be sent before the ports reopen, so an OKAY must give 0
+    u_ahb.access(0, RECALL_COUNT, 3'b010, '0, value, error);
+    $display("recall_count: read in the first cycle after the core reset: %s, %0d", error ? "ERROR" : "OKAY", value);
+    expect_true(error || value == 0, $sformatf("RECALL_COUNT %0d with OKAY just after the core reset", value));
+    do
+      u_ahb.read_register(FABRIC_STATUS, value);
+    while (value[0]);
+    u_ahb.check_register(RECALL_COUNT, 32'h0);
+    open_ports(latest_lease() + 32'h0002_0000);
+    recall_traffic(600);
+    stop_random();
+    wait_idle();
+    expect_true(model.recall_handshakes > 0, "no recall after the core reset");
+    check_recall_count();
+
+    // a fabric reset alone under traffic leaves the count running
+    recall_traffic(400);
+    bound_recall_count("before the fabric reset", value);
+    @(negedge hclk);
+    start_background(0, RECALL_COUNT, '0);
+    hclk_cycles(2);
+    #(hclk_period_ns * 0.3);
+    hresetn = 0;
+    wait (background_done);
+    hclk_cycles(1);
+    fabric_reset_active = 1;
+    recalls = model.recall_handshakes;
+    hclk_cycles(16);
+    expect_true(model.recall_handshakes != recalls, "no recall sent during the fabric reset");
+
+    // a read in the first cycle after the release is served normally
+    @(negedge hclk);
+    hresetn = 1;
+    fabric_reset_active = 0;
+    bound_recall_count("just after the fabric reset", value);
+    core_cycles(200);
+    stop_random();
+    wait_idle();
+    check_recall_count();
+
+`ifdef RECALL_COUNT_PRESET
+    // wrap, from a count preset inside the design
+    core_cycles(4);
+    dut.u_register_file.recall_count = 32'hFFFF_FFF0;
+    model.recall_handshakes = 32'hFFFF_FFF0;
+    check_recall_count();
+    recall_traffic(300);
+    bound_recall_count("across the wrap", value);
+    stop_random();
+    wait_idle();
+    expect_true(model.recall_handshakes < 32'h0001_0000, "the count did not pass 2^32");
+    check_recall_count();
+    $display("recall_count: wrapped to %0d", model.recall_handshakes);
+`else
+    $display("recall_count: wrap case not compiled in, it needs RECALL_COUNT_PRESET");
+`endif
+    check_counters();
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1965,6 +2117,7 @@ module boyle_dir_tb;
       "resets": run_resets();
       "mtime_write": run_mtime_write();
       "reset_window": run_reset_window();
+      "recall_count": run_recall_count();
       "backpressure": run_backpressure();
       "registers": run_registers();
       "review_cases": run_review_cases();
diff --git a/tb/directory_model.sv b/tb/directory_model.sv
index 30ff93e..335e011 100644
--- a/tb/directory_model.sv
+++ b/tb/directory_model.sv
@@ -105,6 +105,7 @@ package directory_model_pkg;
     int fills;
     int recalls;
     int flushes;
+    bit [31:0] recall_handshakes;
     int exact_checks;
 
     function new();
@@ -579,6 +580,7 @@ package directory_model_pkg;
       string name;
       record = get(line);
       name = $sformatf("recall op %0d to core %0d for %s", op, owner, line_name(line));
+      recall_handshakes++;
       expect_true(op == RECALL || op == FLUSH, {name, ": bad opcode"});
       expect_true(zero == 0 && line[3:0] == SLICE, {name, ": slice or zero field"});
       expect_true(record.owners_seen[owner] || record.in_flight > 0,
@@ -741,6 +743,7 @@ package directory_model_pkg;
       times_valid = 0;
       taken = 0;
       retries = 0;
+      recall_handshakes = 0;
     endfunction
   endclass
 
