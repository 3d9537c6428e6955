diff --git a/rtl/files.f b/rtl/files.f
index ee459b3..ac34eac 100644
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -5,6 +5,7 @@ rtl/xbar_clock_gate.sv
 rtl/xbar_sram.sv
 rtl/xbar_cu_ingress.sv
 rtl/xbar_req_arbiter.sv
+rtl/xbar_loss_count.sv
 rtl/xbar_req_mux.sv
 rtl/xbar_req_queue.sv
 rtl/xbar_rsp_ingress.sv
diff --git a/rtl/saumur_xbar.sv b/rtl/saumur_xbar.sv
index 7090452..d74ec49 100644
--- a/rtl/saumur_xbar.sv
+++ b/rtl/saumur_xbar.sv
@@ -163,6 +163,7 @@ module saumur_xbar (
   logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] channel_offer;
   logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] channel_offer_write;
   logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] channel_grant;
+  logic [NUM_PORTS-1:0] loss_full;
   logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] select;
   logic [NUM_CHANNELS-1:0] mux_valid;
   logic [NUM_CHANNELS-1:0][BEAT_BITS-1:0] mux_data;
@@ -405,6 +406,7 @@ module saumur_xbar (
     .reset       (core_reset),
     .offer       (channel_offer[0]),
     .offer_write (channel_offer_write[0]),
+    .loss_full   (loss_full),
     .grant       (channel_grant[0]),
     .select      (select[0]),
     .beat_sent   (beat_sent[0]),
@@ -418,6 +420,7 @@ module saumur_xbar (
     .reset       (core_reset),
     .offer       (channel_offer[1]),
     .offer_write (channel_offer_write[1]),
+    .loss_full   (loss_full),
     .grant       (channel_grant[1]),
     .select      (select[1]),
     .beat_sent   (beat_sent[1]),
@@ -431,6 +434,7 @@ module saumur_xbar (
     .reset       (core_reset),
     .offer       (channel_offer[2]),
     .offer_write (channel_offer_write[2]),
+    .loss_full   (loss_full),
     .grant       (channel_grant[2]),
     .select      (select[2]),
     .beat_sent   (beat_sent[2]),
@@ -444,12 +448,23 @@ module saumur_xbar (
     .reset       (core_reset),
     .offer       (channel_offer[3]),
     .offer_write (channel_offer_write[3]),
+    .loss_full   (loss_full),
     .grant       (channel_grant[3]),
     .select      (select[3]),
     .beat_sent   (beat_sent[3]),
     .occupancy   (occupancy[3])
   );
 
+  // write loss counts
+  xbar_loss_count u_loss_count (
+    .clk         (clk),
+    .reset       (core_reset),
+    .offer       (port_offer),
+    .offer_write (port_offer_write),
+    .grant       (port_grant),
+    .loss_full   (loss_full)
+  );
+
   // request muxes
   xbar_req_mux u_req_mux_0 (
     .clk          (clk),
diff --git a/rtl/xbar_loss_count.sv b/rtl/xbar_loss_count.sv
new file mode 100644
index 0000000..9d9165d
--- /dev/null
+++ b/rtl/xbar_loss_count.sv
@@ -0,0 +1,47 @@
+module xbar_loss_count (
+  input  logic            clk,
+  input  logic            reset,
+  input  logic [7:0][3:0] offer,
+  input  logic [7:0]      offer_write,
+  input  logic [7:0][3:0] grant,
+  output logic [7:0]      loss_full
+);
+
+  import xbar_pkg::*;
+
+  // channels that granted in this cycle
+  logic [NUM_CHANNELS-1:0] channel_granted;
+
+  always_comb begin
+    channel_granted = '0;
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      channel_granted = channel_granted | grant[p];
+    end
+  end
+
+  // one count per port
+  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_port
+    logic       write_offered;
+    logic       granted;
+    logic       lost;
+    logic [2:0] count;
+
+    assign write_offered = offer_write[port] & |offer[port];
+    assign granted = |grant[port];
+    assign lost = offer_write[port] & |(offer[port] & channel_granted) & !granted;
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        count <= '0;
+      end else if (granted && write_offered) begin
+        count <= '0;
+      end else if (lost && !count[2]) begin
+        count <= count + 3'd1;
+      end
+    end
+
+    // the count stops at four, so its top bit is the flag
+    assign loss_full[port] = count[2];
+  end
+
+endmodule
diff --git a/rtl/xbar_req_arbiter.sv b/rtl/xbar_req_arbiter.sv
index b9c7c5a..125b3c5 100644
--- a/rtl/xbar_req_arbiter.sv
+++ b/rtl/xbar_req_arbiter.sv
@@ -5,6 +5,7 @@ module xbar_req_arbiter #(
   input  logic       reset,
   input  logic [7:0] offer,
   input  logic [7:0] offer_write,
+  input  logic [7:0] loss_full,
   output logic [7:0] grant,
   output logic [7:0] select,
   input  logic       beat_sent,
@@ -25,6 +26,15 @@ module xbar_req_arbiter #(
   logic [7:0] first_after;
   logic [7:0] first_any;
   logic       seen_after;
+  logic [7:0] read_offer;
+  logic [7:0] read_after;
+  logic [7:0] first_read_after;
+  logic [7:0] first_read_any;
+  logic       seen_read_after;
+  logic       write_due;
+  logic       read_first;
+  logic [7:0] read_pick;
+  logic [7:0] any_pick;
   logic       grant_any;
   logic       grant_write;
   logic [1:0] lock_count;
@@ -46,15 +56,29 @@ module xbar_req_arbiter #(
   assign offer_after = offer & after_last;
   assign seen_after = |offer_after;
 
+  // reads go first unless an offered write has lost four times in a row
+  assign read_offer = offer & ~offer_write;
+  assign read_after = read_offer & after_last;
+  assign seen_read_after = |read_after;
+  assign write_due = |(offer & offer_write & loss_full);
+  assign read_first = |read_offer & !write_due;
+
   always_comb begin
     for (int p = 0; p < NUM_PORTS; p++) begin
       first_after[p] = offer_after[p] & !(|(offer_after & BELOW[p]));
       first_any[p] = offer[p] & !(|(offer & BELOW[p]));
+      first_read_after[p] = read_after[p] & !(|(read_after & BELOW[p]));
+      first_read_any[p] = read_offer[p] & !(|(read_offer & BELOW[p]));
     end
   end
 
+  // the read and the plain round robins run side by side and read_first picks
+  // between them late, which keeps the loop to the pointer and select short
+  assign read_pick = seen_read_after ? first_read_after : first_read_any;
+  assign any_pick = seen_after ? first_after : first_any;
+
   // the space and lock gate comes last, off the priority chain
-  assign grant = (seen_after ? first_after : first_any) & {NUM_PORTS{grant_open}};
+  assign grant = (read_first ? read_pick : any_pick) & {NUM_PORTS{grant_open}};
   assign grant_any = |grant;
   assign grant_write = |(grant & offer_write);
 
@@ -106,6 +130,7 @@ module xbar_req_arbiter #(
     if (!reset) begin
       assert ((grant & (grant - 8'd1)) == '0);
       assert ((grant & ~offer) == '0);
+      assert (!read_first || (grant & offer_write) == '0);
       assert (space_count <= SPACE_LIMIT);
     end
   end
