diff -ruN a/rtl/aligner.sv b/rtl/aligner.sv
--- a/rtl/aligner.sv
+++ b/rtl/aligner.sv
@@ -52,8 +52,9 @@
   logic       next_pair;
   logic       last_pair;
 
-  // No new symbol is taken once a stop is requested.
-  assign first_arrival = corridor_valid && corridor_first && !stop_req;
+  // The partition writes only symbols that it began before it saw the stop, so
+  // every first pair is taken, a stop pending or not.
+  assign first_arrival = corridor_valid && corridor_first;
   assign target_slot = symbol_index[0];
   assign begin_symbol = first_arrival && assign_symbol && !slot_pending[target_slot];
   assign drop = first_arrival && assign_symbol && slot_pending[target_slot];
diff -ruN a/rtl/chan_control.sv b/rtl/chan_control.sv
--- a/rtl/chan_control.sv
+++ b/rtl/chan_control.sv
@@ -14,6 +14,7 @@
 );
 
   logic writes_ended;
+  logic lock_at_stop;
 
   // STOP REQUEST
   sync_bit u_stop_sync (
@@ -23,7 +24,17 @@
     .q     (stopping)
   );
 
-  assign cut = stopping && !locked;
+  // The lock is judged at the edge where the stop is seen, so a lock lost later
+  // in the symbol does not cut it.
+  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
+    if (!rst_smp_n) begin
+      lock_at_stop <= 1'b0;
+    end else if (!stopping) begin
+      lock_at_stop <= locked;
+    end
+  end
+
+  assign cut = stopping && !lock_at_stop;
 
   always_ff @(posedge clk_smp or negedge rst_smp_n) begin
     if (!rst_smp_n) begin
diff -ruN a/rtl/chan_ring_node.sv b/rtl/chan_ring_node.sv
--- a/rtl/chan_ring_node.sv
+++ b/rtl/chan_ring_node.sv
@@ -6,7 +6,7 @@
   input  logic [15:0] ring_in_data,
   output logic        ring_out_valid,
   output logic [15:0] ring_out_data,
-  input  logic        all_stopped,     // clk_core
+  input  logic        all_stopped,     // clk_cfg, from the top's synchronizer
   input  logic        locked,          // clk_smp
   input  logic        settings_loaded, // clk_smp
   output logic        request,
@@ -70,6 +70,8 @@
   logic [15:0] losses;
 
   // CROSSINGS INTO CLK_CFG
+  // all_stopped comes from the top's synchronizer, so these two stages only keep
+  // every node in step with the top's.
   sync_bit u_all_stopped_sync (
     .clk   (clk),
     .rst_n (rst_n),
diff -ruN a/rtl/channel_power.sv b/rtl/channel_power.sv
--- a/rtl/channel_power.sv
+++ b/rtl/channel_power.sv
@@ -43,7 +43,8 @@
 
   // SEQUENCE
   // Requests are looked at only in STOPPED and RUNNING, so a transition that has
-  // begun always ends before a changed request is served.
+  // begun always ends before a changed request is served. In test mode a stop
+  // resets nothing, so stop_req stays high while the channel is stopped.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= STOPPED;
@@ -62,6 +63,9 @@
             state <= OPENING;
             run_request <= 1'b1;
           end
+          if (test_mode) begin
+            stop_req <= !pm_req;
+          end
         end
         OPENING: begin
           if (gate_opened) begin
@@ -102,7 +106,7 @@
         CLOSING: begin
           if (!gate_opened) begin
             state <= STOPPED;
-            stop_req <= 1'b0;
+            stop_req <= test_mode;
             pm_ack <= 1'b0;
           end
         end
diff -ruN a/rtl/ditchling_sync.sv b/rtl/ditchling_sync.sv
--- a/rtl/ditchling_sync.sv
+++ b/rtl/ditchling_sync.sv
@@ -100,6 +100,7 @@
   logic [3:0]        pair_first;
   logic [3:0]        locked;
   logic              all_stopped;
+  logic              all_stopped_cfg;
   logic [4:0]        ring_valid;
   logic [4:0][15:0]  ring_data;
 
@@ -143,6 +144,15 @@
     end
   end
 
+  // One synchronizer decides for every ring node and the symbol counter, so that
+  // a stop completing for a single core cycle changes L everywhere or nowhere.
+  sync_bit u_all_stopped_sync (
+    .clk   (clk_cfg),
+    .rst_n (rst_cfg_n),
+    .d     (all_stopped),
+    .q     (all_stopped_cfg)
+  );
+
   // CHANNEL 0
   channel_power u_power0 (
     .clk             (clk_core),
@@ -193,7 +203,7 @@
     .stop_req       (stop_req[0]),
     .stop_done      (stop_done[0]),
     .locked         (locked[0]),
-    .all_stopped    (all_stopped),
+    .all_stopped    (all_stopped_cfg),
     .clk_cfg        (clk_cfg),
     .rst_cfg_n      (rst_cfg_n),
     .ring_in_valid  (ring_valid[0]),
@@ -316,7 +326,7 @@
     .stop_req       (stop_req[1]),
     .stop_done      (stop_done[1]),
     .locked         (locked[1]),
-    .all_stopped    (all_stopped),
+    .all_stopped    (all_stopped_cfg),
     .clk_cfg        (clk_cfg),
     .rst_cfg_n      (rst_cfg_n),
     .ring_in_valid  (ring_valid[1]),
@@ -439,7 +449,7 @@
     .stop_req       (stop_req[2]),
     .stop_done      (stop_done[2]),
     .locked         (locked[2]),
-    .all_stopped    (all_stopped),
+    .all_stopped    (all_stopped_cfg),
     .clk_cfg        (clk_cfg),
     .rst_cfg_n      (rst_cfg_n),
     .ring_in_valid  (ring_valid[2]),
@@ -562,7 +572,7 @@
     .stop_req       (stop_req[3]),
     .stop_done      (stop_done[3]),
     .locked         (locked[3]),
-    .all_stopped    (all_stopped),
+    .all_stopped    (all_stopped_cfg),
     .clk_cfg        (clk_cfg),
     .rst_cfg_n      (rst_cfg_n),
     .ring_in_valid  (ring_valid[3]),
@@ -689,7 +699,7 @@
     .channels_in_data   (ring_data[0]),
     .channels_out_valid (ring_valid[4]),
     .channels_out_data  (ring_data[4]),
-    .all_stopped        (all_stopped),
+    .all_stopped        (all_stopped_cfg),
     .in_bond            (in_bond),
     .pm_ack             (pm_ack),
     .locked             (locked),
diff -ruN a/rtl/peak_detect.sv b/rtl/peak_detect.sv
--- a/rtl/peak_detect.sv
+++ b/rtl/peak_detect.sv
@@ -50,14 +50,14 @@
   logic [27:0] best_sum;
   logic [11:0] candidate_index;
   logic [2:0]  groups_since_best;
-  logic        wait_for_zero;          // after a peak, until a group sums to zero
+  logic        wait_for_zero;          // after arming or a peak, until a group sums to zero
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       best_sum <= '0;
       candidate_index <= '0;
       groups_since_best <= '0;
-      wait_for_zero <= 1'b0;
+      wait_for_zero <= 1'b1;
       peak_valid <= 1'b0;
       peak_index <= '0;
     end else begin
diff -ruN a/rtl/readout.sv b/rtl/readout.sv
--- a/rtl/readout.sv
+++ b/rtl/readout.sv
@@ -40,7 +40,12 @@
   logic [TIME_W-1:0] head_wait;
   logic [TIME_W-1:0] tail_lead;
   logic              tail_late;
+  logic              front_valid;        // oldest entry, moved out of a full queue
+  logic [TIME_W-1:0] front_time;
+  logic [TIME_W-1:0] head_time;
   logic              head_due;
+  logic              full;
+  logic              shift;
   logic              pop;
   logic [7:0]        due_count;
   logic [7:0]        read_index;
@@ -86,8 +91,9 @@
   end
 
   assign new_time = boundary_placed ? now + delay - PLACED_LEAD : now + delay;
-  assign head_wait = now - start_time[0];
-  assign head_due = (queue_count != 2'd0) && !head_wait[TIME_W-1];
+  assign head_time = front_valid ? front_time : start_time[0];
+  assign head_wait = now - head_time;
+  assign head_due = (front_valid || (queue_count != 2'd0)) && !head_wait[TIME_W-1];
 
   // A free-running boundary that fell inside a placement's back-dating is queued
   // ahead of the placed one but due after it. Its readout is always empty, so it is
@@ -95,17 +101,20 @@
   assign tail_lead = start_time[2'(queue_count - 2'd1)] - new_time;
   assign tail_late = boundary && boundary_placed && (queue_count != 2'd0) && !tail_lead[TIME_W-1];
 
-  // A boundary that finds the queue full makes the oldest entry due at once.
-  // Three entries hold a wrap and a placement within one delay; only steered
-  // periods far below nominal could fill them.
-  assign pop = head_due || (boundary && (queue_count == 2'(QUEUE_DEPTH)));
-  assign queue_kept = queue_count - 2'(pop);
+  // Boundaries come at most four to one delay, two free-running and two placed,
+  // because a placing channel stays in the bond for nearly a period. A boundary
+  // that finds the queue full moves its oldest entry to the front register, where
+  // it keeps its time. Only a fifth would make the front's readout due at once.
+  assign full = boundary && (queue_count == 2'(QUEUE_DEPTH));
+  assign pop = head_due || (boundary && front_valid);
+  assign shift = (head_due && !front_valid) || full;
+  assign queue_kept = queue_count - 2'(shift);
 
   always_comb begin
     for (int i = 0; i < QUEUE_DEPTH; i++) begin
       start_time_next[i] = start_time[i];
     end
-    if (pop) begin
+    if (shift) begin
       for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
         start_time_next[i] = start_time[i + 1];
       end
@@ -133,6 +142,18 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      front_valid <= 1'b0;
+      front_time <= '0;
+    end else if (full && (front_valid || !head_due)) begin
+      front_valid <= 1'b1;
+      front_time <= start_time[0];
+    end else if (head_due) begin
+      front_valid <= 1'b0;
+    end
+  end
+
   // Readouts run in index order, so only the number of due ones is kept.
   assign start = !busy && (pop || (due_count != 8'd0));
 
@@ -299,6 +320,9 @@
   a_only_when_due: assert property (@(posedge clk) disable iff (!rst_n)
     start |-> head_due || (due_count != 8'd0));
 
+  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
+    !(full && front_valid));
+
   a_skid_room: assert property (@(posedge clk) disable iff (!rst_n)
     capture_valid |-> (skid_count < 3'(SKID_DEPTH)));
 
diff -ruN a/rtl/sync_channel.sv b/rtl/sync_channel.sv
--- a/rtl/sync_channel.sv
+++ b/rtl/sync_channel.sv
@@ -263,4 +263,9 @@
   // Scan chains are stitched in the layout flow.
   assign scan_out = '0;
 
+  // CHECKS
+  // all_stopped comes from the top's clk_cfg synchronizer, so once high it stays high for a whole clk_cfg period.
+  a_stopped_level: assert property (@(posedge clk_core) disable iff (!rst_cfg_n)
+    !all_stopped && $past(all_stopped) |-> $past(all_stopped, 2) && $past(all_stopped, 3));
+
 endmodule
