diff -ruN a/rtl/chan_ring_node.sv b/rtl/chan_ring_node.sv
--- a/rtl/chan_ring_node.sv
+++ b/rtl/chan_ring_node.sv
@@ -15,7 +15,9 @@
   output logic [3:0]  offer_thr,
   output logic [7:0]  offer_xthr,
   output logic [3:0]  offer_kp,
-  output logic [3:0]  offer_ki
+  output logic [3:0]  offer_ki,
+  input  logic        loss_request,    // clk_smp
+  output logic        loss_ack
 );
 
   import ditchling_pkg::*;
@@ -27,6 +29,7 @@
   localparam logic [7:0] ADDR_XTHR = 8'h04;
   localparam logic [7:0] ADDR_GAINS = 8'h05;
   localparam logic [7:0] ADDR_STATUS = 8'h06;
+  localparam logic [7:0] ADDR_LOSSES = 8'h07;
 
   localparam logic [2:0] NODE_SELF = 3'd1;
   localparam logic [2:0] NODE_ALL = 3'd7;
@@ -40,6 +43,7 @@
   logic        locked_cfg;
   logic        loaded_cfg;
   logic        ack_cfg;
+  logic        loss_request_cfg;
 
   logic        data_next;              // next valid word is a data word
   logic        selected;
@@ -60,6 +64,11 @@
   logic        read_now;
   logic        bundle_current;
 
+  logic        loss_seen;
+  logic        loss_now;
+  logic        losses_clear;
+  logic [15:0] losses;
+
   // CROSSINGS INTO CLK_CFG
   sync_bit u_all_stopped_sync (
     .clk   (clk),
@@ -89,6 +98,15 @@
     .q     (ack_cfg)
   );
 
+  sync_bit u_loss_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (loss_request),
+    .q     (loss_request_cfg)
+  );
+
+  assign loss_ack = loss_request_cfg;
+
   // HEADER DECODE
   assign node = ring_in_data[14:12];
 
@@ -125,6 +143,7 @@
       ADDR_XTHR:          read_value = 16'(xthr);
       ADDR_GAINS:         read_value = {8'd0, ki, kp};
       ADDR_STATUS:        read_value = {14'd0, loaded_cfg, locked_cfg};
+      ADDR_LOSSES:        read_value = losses;
       default:            read_value = 16'd0;
     endcase
   end
@@ -175,6 +194,26 @@
     end
   end
 
+  // LOSS COUNT
+  // Only the rising edge of the synchronized request counts, and a sample-domain reset can only lower the request,
+  // so a reset is never counted. A loss that meets a clear is counted after it.
+  assign loss_now = loss_request_cfg && !loss_seen;
+  assign losses_clear = write_now && (address == ADDR_LOSSES);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      loss_seen <= 1'b0;
+      losses <= '0;
+    end else begin
+      loss_seen <= loss_request_cfg;
+      if (losses_clear) begin
+        losses <= 16'(loss_now);
+      end else if (loss_now && losses != 16'hFFFF) begin
+        losses <= losses + 16'd1;
+      end
+    end
+  end
+
   // L changes in the channel only while every channel is stopped.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/ditchling_pkg.sv b/rtl/ditchling_pkg.sv
--- a/rtl/ditchling_pkg.sv
+++ b/rtl/ditchling_pkg.sv
@@ -18,6 +18,6 @@
 
   // RING
   localparam logic [15:0] TOP_ID = 16'hD5C4;
-  localparam logic [15:0] CHANNEL_ID = 16'h5C01;
+  localparam logic [15:0] CHANNEL_ID = 16'h5C02;
 
 endpackage
diff -ruN a/rtl/loss_mark.sv b/rtl/loss_mark.sv
--- a/rtl/loss_mark.sv
+++ b/rtl/loss_mark.sv
@@ -0,0 +1,42 @@
+// Lock-loss mark of a channel, with its four-phase request to the ring node.
+module loss_mark (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic locked,
+  input  logic ack,       // clk_cfg
+  output logic request
+);
+
+  logic locked_last;
+  logic loss_marked;
+  logic ack_smp;
+
+  sync_bit u_ack_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (ack),
+    .q     (ack_smp)
+  );
+
+  // LOSS REQUEST
+  // A fall of locked is a loss. The mark is registered before it sets the request: a reset whose assertion reaches
+  // locked before locked_last can mark at one clock edge, and by the next edge it has reset the mark as well.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      locked_last <= 1'b0;
+      loss_marked <= 1'b0;
+      request <= 1'b0;
+    end else begin
+      locked_last <= locked;
+      loss_marked <= locked_last && !locked;
+      if (request) begin
+        if (ack_smp) begin
+          request <= 1'b0;
+        end
+      end else if (loss_marked && !ack_smp) begin
+        request <= 1'b1;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/sync_channel.sv b/rtl/sync_channel.sv
--- a/rtl/sync_channel.sv
+++ b/rtl/sync_channel.sv
@@ -63,6 +63,8 @@
   logic [11:0] pre_index;
   logic        sym_start;
   logic        locked_smp;
+  logic        loss_request;
+  logic        loss_ack;
 
   logic        stopping;
   logic        cut;
@@ -96,7 +98,9 @@
     .offer_thr        (offer_thr),
     .offer_xthr       (offer_xthr),
     .offer_kp         (offer_kp),
-    .offer_ki         (offer_ki)
+    .offer_ki         (offer_ki),
+    .loss_request     (loss_request),
+    .loss_ack         (loss_ack)
   );
 
   chan_settings u_settings (
@@ -201,6 +205,14 @@
     .locked     (locked_smp)
   );
 
+  loss_mark u_loss_mark (
+    .clk     (clk_smp),
+    .rst_n   (smp_rst_n),
+    .locked  (locked_smp),
+    .ack     (loss_ack),
+    .request (loss_request)
+  );
+
   // DATA PATH
   cp_strip u_strip (
     .clk         (clk_smp),
