diff -ruN a/tb/dnr_bench_pkg.sv b/tb/dnr_bench_pkg.sv
--- a/tb/dnr_bench_pkg.sv	2026-12-23 16:24:19.593316821 +0000
+++ b/tb/dnr_bench_pkg.sv	2026-12-23 16:24:21.761796879 +0000
@@ -20,7 +20,7 @@
   localparam logic [11:0] REG_THRESHOLD0    = 12'h020;
   localparam logic [11:0] REG_ENERGY_TABLE0 = 12'h030;
 
-  localparam logic [31:0] ID_VALUE          = 32'h4E44_0102;
+  localparam logic [31:0] ID_VALUE          = 32'h4E44_0103;
 
   localparam int unsigned STATUS_PENDING      = 0;
   localparam int unsigned STATUS_LOADED       = 1;
@@ -28,7 +28,8 @@
   localparam int unsigned STATUS_LINE_ERROR   = 8;
   localparam int unsigned STATUS_STRIPE_DONE  = 9;
   localparam int unsigned STATUS_COMMIT_ERROR = 10;
-  localparam logic [31:0] STATUS_DEFINED      = 32'h0000_0707;
+  localparam int unsigned STATUS_COMMIT_DONE  = 11;
+  localparam logic [31:0] STATUS_DEFINED      = 32'h0000_0F07;
 
   // the ten words of a configuration set, in register order
   localparam int unsigned CONFIG_WORDS = 10;
diff -ruN a/tb/ndola_dnr_tb.sv b/tb/ndola_dnr_tb.sv
--- a/tb/ndola_dnr_tb.sv	2026-12-23 16:24:19.593983469 +0000
+++ b/tb/ndola_dnr_tb.sv	2026-12-23 16:24:51.728929323 +0000
@@ -415,6 +415,7 @@
 
   ahb_op_t     ahb_ops [$];
   logic [31:0] mirror [16];
+  bit          commit_done = 1'b0;
 
   initial begin
     ahb_hsel = 1'b0;
@@ -428,6 +429,7 @@
   function automatic void mirror_reset();
     for (int i = 0; i < 16; i++)
       mirror[i] = shadow_reset(12'(4 * i));
+    commit_done = 1'b0;
   endfunction
 
   function automatic bit op_legal(ahb_op_t op);
@@ -536,12 +538,27 @@
   // Bus checker: every completed transfer against the register map and the shadow mirror
   function automatic void ahb_check(bit commit_error_allowed = 1'b0, string label = "");
     string where;
+    bit    done_settled;
     where = (label == "") ? "" : {label, ": "};
+    done_settled = commit_done;
     foreach (ahb_ops[i]) begin
       ahb_op_t op;
+      bit      done_seen;
       op = ahb_ops[i];
       if (!op.done)
         continue;
+
+      // A STATUS read is taken in the data phase of the transfer ahead of it, so it
+      // returns COMMIT_DONE from before that transfer's set or clear.
+      done_seen = done_settled;
+      done_settled = commit_done;
+      if (op_legal(op) && !op.error && op.write) begin
+        if (op.address == REG_CONTROL && op.wdata[0])
+          commit_done = 1'b1;
+        if (op.address == REG_STATUS && op.wdata[STATUS_COMMIT_DONE])
+          commit_done = 1'b0;
+      end
+
       if (!op_legal(op)) begin
         if (!op.error)
           fail({where, $sformatf("%s of size %0d at %h got OKAY, expected ERROR", op.write ? "write" : "read", op.size,
@@ -567,8 +584,8 @@
         else if (op.address == REG_CONTROL)
           expected = '0;
         else if (op.address == REG_STATUS) begin
-          expected = '0;
-          mask = ~STATUS_DEFINED;
+          expected = 32'(done_seen) << STATUS_COMMIT_DONE;
+          mask = ~STATUS_DEFINED | (32'h1 << STATUS_COMMIT_DONE);
         end else begin
           expected = '0;
           mask = 32'hFFFF_0000;
@@ -1263,7 +1280,7 @@
     ahb_run();
     ahb_check();
     foreach (ahb_ops[i]) begin
-      if (ahb_ops[i].address == REG_STATUS && (ahb_ops[i].rdata & 32'h0000_0701) != 0)
+      if (ahb_ops[i].address == REG_STATUS && (ahb_ops[i].rdata & 32'h0000_0F01) != 0)
         fail($sformatf("STATUS after rst_fab_n reads %h, PENDING and sticky bits should be 0", ahb_ops[i].rdata));
       if (ahb_ops[i].address == REG_STRIPE_COUNT && ahb_ops[i].rdata != 0)
         fail($sformatf("STRIPE_COUNT after rst_fab_n reads %h", ahb_ops[i].rdata));
@@ -1425,7 +1442,7 @@
     ahb_run();
     ahb_check();
     foreach (ahb_ops[i])
-      if (ahb_ops[i].address == REG_STATUS && ahb_ops[i].rdata[10:8] != 3'b000)
+      if (ahb_ops[i].address == REG_STATUS && ahb_ops[i].rdata[11:8] != 4'b0000)
         fail($sformatf("STATUS after reset reads %h", ahb_ops[i].rdata));
 
     // every register with patterns
@@ -1539,8 +1556,8 @@
     wait_done(s[2]);
     wait_core(40);
     read_status(status);
-    if ((status & STATUS_DEFINED) != 32'h0000_0202)
-      fail($sformatf("STATUS %h after three stripes and idle, expected 00000202", status));
+    if ((status & STATUS_DEFINED) != 32'h0000_0A02)
+      fail($sformatf("STATUS %h after three stripes and idle, expected 00000A02", status));
     expect_register(REG_STRIPE_COUNT, 3, 32'hFFFF, "stripes completed");
 
     // W1C with a read behind it
@@ -1550,11 +1567,13 @@
     ahb_push(1'b0, REG_STATUS, '0);
     ahb_run();
     ahb_check();
-    if (!ahb_ops[1].rdata[STATUS_STRIPE_DONE])
+    if (!ahb_ops[1].rdata[STATUS_STRIPE_DONE] || !ahb_ops[1].rdata[STATUS_COMMIT_DONE])
       fail($sformatf("read right behind the W1C write returned %h, expected the value before the clear",
                      ahb_ops[1].rdata));
-    if (ahb_ops[2].rdata[STATUS_STRIPE_DONE] || !ahb_ops[2].rdata[STATUS_LOADED])
-      fail($sformatf("STATUS %h after W1C, expected STRIPE_DONE 0 and LOADED 1", ahb_ops[2].rdata));
+    if (ahb_ops[2].rdata[STATUS_STRIPE_DONE] || ahb_ops[2].rdata[STATUS_COMMIT_DONE] ||
+        !ahb_ops[2].rdata[STATUS_LOADED])
+      fail($sformatf("STATUS %h after W1C, expected STRIPE_DONE 0, COMMIT_DONE 0 and LOADED 1",
+                     ahb_ops[2].rdata));
 
     // COMMIT while the copy runs: a FUSION_ENABLE write and a COMMIT in turn
     ahb_ops.delete();
@@ -1590,6 +1609,7 @@
       expect_status_bit(STATUS_COMMIT_ERROR, 1'b1, "COMMIT that got ERROR");
       reg_write(REG_STATUS, 32'h0000_0400);
       expect_status_bit(STATUS_COMMIT_ERROR, 1'b0, "COMMIT_ERROR after W1C");
+      expect_status_bit(STATUS_COMMIT_DONE, 1'b1, "COMMIT_DONE after a W1C of COMMIT_ERROR alone");
     end
     // transfers stay bounded while the output is held back
     wait_row(s[3], 12);
@@ -1608,9 +1628,77 @@
     wait_core(20);
     busy_transfers("rst_core_n held");
     expect_register(REG_STRIPE_COUNT, 4, 32'hFFFF, "stripes completed, core in reset");
+    expect_status_bit(STATUS_COMMIT_DONE, 1'b1, "COMMIT_DONE with rst_core_n held");
     #(period_ns * 0.2);
     rst_core_n = 1'b1;
     wait_quiet(200);
+    expect_status_bit(STATUS_COMMIT_DONE, 1'b1, "COMMIT_DONE after rst_core_n");
+
+    // COMMIT_DONE cleared, with reads behind the W1C
+    ahb_ops.delete();
+    ahb_push(1'b1, REG_STATUS, 32'h0000_0800);
+    ahb_push(1'b0, REG_STATUS, '0);
+    ahb_push(1'b0, REG_STATUS, '0);
+    ahb_run();
+    ahb_check();
+    if (!ahb_ops[1].rdata[STATUS_COMMIT_DONE] || ahb_ops[2].rdata[STATUS_COMMIT_DONE])
+      fail($sformatf("STATUS %h then %h behind the W1C of COMMIT_DONE, expected bit 11 at 1 then 0",
+                     ahb_ops[1].rdata, ahb_ops[2].rdata));
+
+    // neither a core reset nor CONTROL without COMMIT sets it
+    core_reset_pulse(4);
+    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
+    wait_fab(16);
+    expect_status_bit(STATUS_COMMIT_DONE, 1'b0, "COMMIT_DONE after rst_core_n and CONTROL without COMMIT");
+    expect_status_bit(STATUS_PENDING, 1'b0, "copy after rst_core_n");
+
+    // COMMIT_DONE set, with reads behind the COMMIT
+    ahb_ops.delete();
+    ahb_push(1'b1, REG_CONTROL, 32'h1);
+    ahb_push(1'b0, REG_STATUS, '0);
+    ahb_push(1'b0, REG_STATUS, '0);
+    ahb_run();
+    ahb_check();
+    if (ahb_ops[1].rdata[STATUS_COMMIT_DONE] || !ahb_ops[2].rdata[STATUS_COMMIT_DONE])
+      fail($sformatf("STATUS %h then %h behind an accepted COMMIT, expected bit 11 at 0 then 1",
+                     ahb_ops[1].rdata, ahb_ops[2].rdata));
+
+    // held across other transfers, W1C of the other bits and a core reset
+    busy_transfers("COMMIT_DONE set");
+    reg_write(REG_STATUS, 32'hFFFF_F7FF);
+    expect_status_bit(STATUS_COMMIT_DONE, 1'b1, "COMMIT_DONE after other transfers and a W1C of the other bits");
+    core_reset_pulse(4);
+    wait_fab(16);
+    expect_status_bit(STATUS_COMMIT_DONE, 1'b1, "COMMIT_DONE after a rst_core_n pulse");
+    expect_status_bit(STATUS_PENDING, 1'b0, "copy after the rst_core_n pulse");
+
+    // A COMMIT and a W1C of COMMIT_DONE in turn until a COMMIT is refused. The W1C
+    // ahead of the refused COMMIT leaves the bit clear, so a set by the refusal shows.
+    // Set and clear never meet at one edge, because a COMMIT and a STATUS write
+    // cannot share a data phase.
+    ahb_ops.delete();
+    for (int i = 0; i < 20; i++) begin
+      ahb_push(1'b1, REG_CONTROL, 32'h1);
+      ahb_push(1'b1, REG_STATUS, 32'h0000_0800);
+    end
+    ahb_run(1'b1);
+    ahb_check(1'b1);
+    error_at = -1;
+    foreach (ahb_ops[i])
+      if (ahb_ops[i].done && ahb_ops[i].error) begin
+        error_at = i;
+        break;
+      end
+    if (error_at < 2) begin
+      fail($sformatf("COMMIT and W1C in turn: first ERROR at transfer %0d, expected a refused COMMIT after an accepted one",
+                     error_at));
+    end else begin
+      wait_fab(2);
+      read_status(status);
+      if (!status[STATUS_COMMIT_ERROR] || status[STATUS_COMMIT_DONE])
+        fail($sformatf("STATUS %h after a refused COMMIT, expected COMMIT_ERROR 1 and COMMIT_DONE 0", status));
+      reg_write(REG_STATUS, 32'h0000_0400);
+    end
   endtask
 
   // --------------------------------------------------------------------------
