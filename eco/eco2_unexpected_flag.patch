diff --git a/rtl/saumur_xbar.sv b/rtl/saumur_xbar.sv
index d74ec49..1d6af85 100644
--- a/rtl/saumur_xbar.sv
+++ b/rtl/saumur_xbar.sv
@@ -191,6 +191,8 @@ module saumur_xbar (
   logic [NUM_PORTS-1:0][6:0] slot_limit;
   logic [NUM_PORTS-1:0][6:0] outstanding;
   logic [NUM_PORTS-1:0][15:0] dropped;
+  logic [NUM_PORTS-1:0] unexpected;
+  logic [NUM_PORTS-1:0] unexpected_clear;
   logic [NUM_PORTS-1:0][15:0] stray;
   logic [NUM_CHANNELS-1:0][7:0] occupancy;
   logic [NUM_CHANNELS-1:0][7:0] credits;
@@ -788,7 +790,9 @@ module saumur_xbar (
     .cu_rsp_data   (cu0_rsp_data),
     .cu_rsp_side   (cu0_rsp_side),
     .cu_rsp_ready  (cu0_rsp_ready),
-    .dropped_count (dropped[0])
+    .dropped_count (dropped[0]),
+    .unexpected    (unexpected[0]),
+    .flag_clear    (unexpected_clear[0])
   );
 
   xbar_rob #(
@@ -807,7 +811,9 @@ module saumur_xbar (
     .cu_rsp_data   (cu1_rsp_data),
     .cu_rsp_side   (cu1_rsp_side),
     .cu_rsp_ready  (cu1_rsp_ready),
-    .dropped_count (dropped[1])
+    .dropped_count (dropped[1]),
+    .unexpected    (unexpected[1]),
+    .flag_clear    (unexpected_clear[1])
   );
 
   xbar_rob #(
@@ -826,7 +832,9 @@ module saumur_xbar (
     .cu_rsp_data   (cu2_rsp_data),
     .cu_rsp_side   (cu2_rsp_side),
     .cu_rsp_ready  (cu2_rsp_ready),
-    .dropped_count (dropped[2])
+    .dropped_count (dropped[2]),
+    .unexpected    (unexpected[2]),
+    .flag_clear    (unexpected_clear[2])
   );
 
   xbar_rob #(
@@ -845,7 +853,9 @@ module saumur_xbar (
     .cu_rsp_data   (cu3_rsp_data),
     .cu_rsp_side   (cu3_rsp_side),
     .cu_rsp_ready  (cu3_rsp_ready),
-    .dropped_count (dropped[3])
+    .dropped_count (dropped[3]),
+    .unexpected    (unexpected[3]),
+    .flag_clear    (unexpected_clear[3])
   );
 
   xbar_rob #(
@@ -864,7 +874,9 @@ module saumur_xbar (
     .cu_rsp_data   (cu4_rsp_data),
     .cu_rsp_side   (cu4_rsp_side),
     .cu_rsp_ready  (cu4_rsp_ready),
-    .dropped_count (dropped[4])
+    .dropped_count (dropped[4]),
+    .unexpected    (unexpected[4]),
+    .flag_clear    (unexpected_clear[4])
   );
 
   xbar_rob #(
@@ -883,7 +895,9 @@ module saumur_xbar (
     .cu_rsp_data   (cu5_rsp_data),
     .cu_rsp_side   (cu5_rsp_side),
     .cu_rsp_ready  (cu5_rsp_ready),
-    .dropped_count (dropped[5])
+    .dropped_count (dropped[5]),
+    .unexpected    (unexpected[5]),
+    .flag_clear    (unexpected_clear[5])
   );
 
   xbar_rob #(
@@ -902,7 +916,9 @@ module saumur_xbar (
     .cu_rsp_data   (cu6_rsp_data),
     .cu_rsp_side   (cu6_rsp_side),
     .cu_rsp_ready  (cu6_rsp_ready),
-    .dropped_count (dropped[6])
+    .dropped_count (dropped[6]),
+    .unexpected    (unexpected[6]),
+    .flag_clear    (unexpected_clear[6])
   );
 
   xbar_rob #(
@@ -921,7 +937,9 @@ module saumur_xbar (
     .cu_rsp_data   (cu7_rsp_data),
     .cu_rsp_side   (cu7_rsp_side),
     .cu_rsp_ready  (cu7_rsp_ready),
-    .dropped_count (dropped[7])
+    .dropped_count (dropped[7]),
+    .unexpected    (unexpected[7]),
+    .flag_clear    (unexpected_clear[7])
   );
 
   // register port
@@ -942,6 +960,8 @@ module saumur_xbar (
     .slot_limit     (slot_limit),
     .outstanding    (outstanding),
     .dropped        (dropped),
+    .unexpected     (unexpected),
+    .flag_clear     (unexpected_clear),
     .stray          (stray),
     .occupancy      (occupancy),
     .credits        (credits)
diff --git a/rtl/xbar_pkg.sv b/rtl/xbar_pkg.sv
index 69d8b59..7e1fa2c 100644
--- a/rtl/xbar_pkg.sv
+++ b/rtl/xbar_pkg.sv
@@ -29,7 +29,7 @@ package xbar_pkg;
 
   // register addresses
   localparam logic [7:0] ADDR_PORT_ENABLE = 8'h00;
-  localparam logic [7:0] ADDR_RESERVED = 8'h01;
+  localparam logic [7:0] ADDR_UNEXPECTED = 8'h01;
   localparam logic [7:0] ADDR_SLOT_LIMIT = 8'h08;
   localparam logic [7:0] ADDR_OUTSTANDING = 8'h10;
   localparam logic [7:0] ADDR_DROPPED = 8'h18;
diff --git a/rtl/xbar_regs.sv b/rtl/xbar_regs.sv
index 718e072..fd87be4 100644
--- a/rtl/xbar_regs.sv
+++ b/rtl/xbar_regs.sv
@@ -15,6 +15,8 @@ module xbar_regs (
   output logic [7:0][6:0]  slot_limit,
   input  logic [7:0][6:0]  outstanding,
   input  logic [7:0][15:0] dropped,
+  input  logic [7:0]       unexpected,
+  output logic [7:0]       flag_clear,
   input  logic [7:0][15:0] stray,
   input  logic [3:0][7:0]  occupancy,
   input  logic [3:0][7:0]  credits
@@ -161,6 +163,9 @@ module xbar_regs (
     end
   end
 
+  // unexpected-response flags, cleared by writing ones
+  assign flag_clear = access_wdata[7:0] & {NUM_PORTS{write_strobe && access_addr == ADDR_UNEXPECTED}};
+
   // read mux, first stage by index
   logic [2:0]  index;
   logic [6:0]  pick_limit;
@@ -190,6 +195,8 @@ module xbar_regs (
       ADDR_PORT_ENABLE[7:3]: begin
         if (access_addr == ADDR_PORT_ENABLE) begin
           read_value[7:0] = port_enable;
+        end else if (access_addr == ADDR_UNEXPECTED) begin
+          read_value[7:0] = unexpected;
         end
       end
       ADDR_SLOT_LIMIT[7:3]: read_value[6:0] = pick_limit;
diff --git a/rtl/xbar_rob.sv b/rtl/xbar_rob.sv
index d00f4c4..9a6c15d 100644
--- a/rtl/xbar_rob.sv
+++ b/rtl/xbar_rob.sv
@@ -14,7 +14,9 @@ module xbar_rob #(
   output logic [255:0] cu_rsp_data,
   output logic [6:0]   cu_rsp_side,
   input  logic         cu_rsp_ready,
-  output logic [15:0]  dropped_count
+  output logic [15:0]  dropped_count,
+  output logic         unexpected,
+  input  logic         flag_clear
 );
 
   import xbar_pkg::*;
@@ -400,4 +402,15 @@ module xbar_rob #(
     end
   end
 
+  // unexpected-response flag, a drop in the cycle of a clear keeps it set
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      unexpected <= 1'b0;
+    end else if (arrival_drop) begin
+      unexpected <= 1'b1;
+    end else if (flag_clear) begin
+      unexpected <= 1'b0;
+    end
+  end
+
 endmodule
