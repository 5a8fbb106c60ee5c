--- a/rtl/dnr_ahb_slave.sv
+++ b/rtl/dnr_ahb_slave.sv
@@ -5,6 +5,7 @@
 module dnr_ahb_slave (
   input  logic             clock,
   input  logic             reset_n,
+  input  logic             scan_enable,
 
   // AHB-Lite
   input  logic             ahb_hsel,
@@ -49,7 +50,7 @@
   localparam logic [3:0]  INDEX_ENERGY_TABLE  = 4'd12;
 
   localparam logic [15:0] ID_DESIGN           = 16'h4E44;
-  localparam logic [15:0] ID_REVISION         = 16'h0102;
+  localparam logic [15:0] ID_REVISION         = 16'h0103;
   localparam logic [2:0]  SIZE_WORD           = 3'd2;
 
   // ==========================================================================
@@ -86,7 +87,7 @@
   logic       write_fusion_enable;
   logic [3:0] write_threshold;
   logic [3:0] write_energy_table;
-  logic [2:0] status_clear;
+  logic [3:0] status_clear;
 
   always_ff @(posedge clock) begin
     if (!reset_n) begin
@@ -123,7 +124,7 @@
   end
 
   assign commit = write_valid & (write_index == INDEX_CONTROL) & ahb_hwdata[0];
-  assign status_clear = (write_valid & (write_index == INDEX_STATUS)) ? ahb_hwdata[10:8] : 3'b000;
+  assign status_clear = (write_valid & (write_index == INDEX_STATUS)) ? ahb_hwdata[11:8] : 4'b0000;
 
   // ==========================================================================
   // Shadow set
@@ -183,6 +184,28 @@
     end
   end
 
+  // Commit done, behind its own clock gate
+  logic commit_done;
+  logic commit_done_enable;
+  logic commit_done_clock;
+
+  assign commit_done_enable = commit | status_clear[3] | ~reset_n;
+
+  dnr_clock_gate u_commit_done_gate (
+    .clock       (clock),
+    .enable      (commit_done_enable),
+    .test_enable (scan_enable),
+    .gated_clock (commit_done_clock)
+  );
+
+  always_ff @(posedge commit_done_clock) begin
+    if (!reset_n) begin
+      commit_done <= 1'b0;
+    end else begin
+      commit_done <= commit | (commit_done & ~status_clear[3]);
+    end
+  end
+
   // ==========================================================================
   // Read data
   // ==========================================================================
@@ -204,7 +227,7 @@
     if (mapped) begin
       case (index)
         INDEX_ID:            read_value = {ID_DESIGN, revision};
-        INDEX_STATUS:        read_value = {21'd0, commit_error, stripe_done, line_error, 5'd0,
+        INDEX_STATUS:        read_value = {20'd0, commit_done, commit_error, stripe_done, line_error, 5'd0,
                                            status_active, status_loaded, config_pending};
         INDEX_STRIPE_COUNT:  read_value = {16'd0, stripe_count};
         INDEX_GEOMETRY:      read_value = {20'd0, height_next, 4'd0};
--- a/rtl/ndola_dnr.sv
+++ b/rtl/ndola_dnr.sv
@@ -89,6 +89,7 @@
   dnr_ahb_slave u_ahb_slave (
     .clock                (clk_fab),
     .reset_n              (rst_fab_n),
+    .scan_enable          (scan_en),
     .ahb_hsel             (ahb_hsel),
     .ahb_haddr            (ahb_haddr),
     .ahb_htrans           (ahb_htrans),
