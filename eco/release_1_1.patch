diff -ru a/rtl/hn_slice_regs.sv b/rtl/hn_slice_regs.sv
--- a/rtl/hn_slice_regs.sv
+++ b/rtl/hn_slice_regs.sv
@@ -47,6 +47,8 @@
   logic [15:0] corrected_total;
   logic [15:0] uncorrectable_total;
   logic [31:0] request_total;
+  logic [5:0]  occupancy_peak;
+  logic [5:0]  occupancy_seen;
   logic [31:0] read_data;
   logic        access;
   logic        write_access;
@@ -61,7 +63,7 @@
       ECC_CORR_COUNT: read_data = {16'd0, corrected_total};
       ECC_UNCORR_COUNT: read_data = {16'd0, uncorrectable_total};
       ECC_INJECT: read_data = {24'd0, inject_control};
-      OCCUPANCY: read_data = {19'd0, evict_open, hazard_live_count, 2'd0, open_count};
+      OCCUPANCY: read_data = {10'd0, occupancy_seen, 3'd0, evict_open, hazard_live_count, 2'd0, open_count};
       REQ_COUNT: read_data = request_total;
       default: read_data = '0;
     endcase
@@ -110,6 +112,19 @@
 
   assign cfg_irq = ecc_status[0];
 
+  // peak of open pending entries
+  assign occupancy_seen = (open_count > occupancy_peak) ? open_count : occupancy_peak;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      occupancy_peak <= '0;
+    end else if (write_access & (cfg_in_addr[7:0] == OCCUPANCY)) begin
+      occupancy_peak <= open_count;
+    end else begin
+      occupancy_peak <= occupancy_seen;
+    end
+  end
+
   // counters
   logic [16:0] corrected_sum;
   logic [16:0] uncorrectable_sum;
