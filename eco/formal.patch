diff -ruN a/tests/formal/damage_losses.tcl b/tests/formal/damage_losses.tcl
--- a/tests/formal/damage_losses.tcl
+++ b/tests/formal/damage_losses.tcl
@@ -0,0 +1,16 @@
+lassign $argv good damaged
+
+set file [open $good]
+set text [read $file]
+close $file
+
+# UNSATURATED COUNT
+# The loss count takes every loss, so that 0xFFFF wraps to 0.
+if {[regsub {loss_now && losses != 16'hFFFF} $text {loss_now} text] != 1} {
+  error "no saturating count of losses in $good"
+}
+
+file mkdir [file dirname $damaged]
+set file [open $damaged w]
+puts -nonewline $file $text
+close $file
diff -ruN a/tests/formal/loss_saturation.sby b/tests/formal/loss_saturation.sby
--- a/tests/formal/loss_saturation.sby
+++ b/tests/formal/loss_saturation.sby
@@ -0,0 +1,23 @@
+[options]
+mode prove
+timeout 300
+depth 2
+
+[engines]
+smtbmc yices
+
+[script]
+read_slang --ignore-assertions ditchling_pkg.sv sync_bit.sv chan_ring_node.sv --top chan_ring_node
+expose chan_ring_node/w:losses chan_ring_node/w:losses_clear
+read_verilog -formal -sv loss_saturation.sv
+prep -top loss_saturation
+flatten
+techmap
+opt -fast
+setundef -anyseq
+
+[files]
+../../rtl/ditchling_pkg.sv
+../../rtl/sync_bit.sv
+../../rtl/chan_ring_node.sv
+loss_saturation.sv
diff -ruN a/tests/formal/loss_saturation.sv b/tests/formal/loss_saturation.sv
--- a/tests/formal/loss_saturation.sv
+++ b/tests/formal/loss_saturation.sv
@@ -0,0 +1,62 @@
+module loss_saturation (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        ring_in_valid,
+  input  logic [15:0] ring_in_data,
+  input  logic        all_stopped,
+  input  logic        locked,
+  input  logic        settings_loaded,
+  input  logic        ack,
+  input  logic        loss_request
+);
+
+  logic [15:0] losses;
+  logic        losses_clear;
+
+  chan_ring_node u_node (
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .ring_in_valid    (ring_in_valid),
+    .ring_in_data     (ring_in_data),
+    .ring_out_valid   (),
+    .ring_out_data    (),
+    .all_stopped      (all_stopped),
+    .locked           (locked),
+    .settings_loaded  (settings_loaded),
+    .request          (),
+    .ack              (ack),
+    .offer_prefix_len (),
+    .offer_thr        (),
+    .offer_xthr       (),
+    .offer_kp         (),
+    .offer_ki         (),
+    .loss_request     (loss_request),
+    .loss_ack         (),
+    .losses           (losses),
+    .losses_clear     (losses_clear)
+  );
+
+  // ANY START
+  // No reset is assumed at the start, so the proof covers the count at every
+  // value, 0xFFFF included, which a run from reset reaches only after 65,535
+  // losses.
+  reg        running = 1'b0;
+  reg [15:0] losses_before;
+  reg        cleared;
+
+  always @(posedge clk) begin
+    running <= rst_n;
+    losses_before <= losses;
+    cleared <= losses_clear;
+  end
+
+  // SATURATION
+  // Between clears and resets the count only rises, and it stays at 0xFFFF.
+  always @(*) begin
+    if (running && rst_n && !cleared) begin
+      never_falls: assert (losses >= losses_before);
+      if (losses_before == 16'hFFFF) stays_full: assert (losses == 16'hFFFF);
+    end
+  end
+
+endmodule
diff -ruN a/tests/formal/settings_offer.sby b/tests/formal/settings_offer.sby
--- a/tests/formal/settings_offer.sby
+++ b/tests/formal/settings_offer.sby
@@ -7,7 +7,7 @@
 abc pdr
 
 [script]
-read_slang --ignore-assertions ditchling_pkg.sv sync_bit.sv reset_sync.sv memories.sv chan_input.sv cp_autocorr.sv plateau_detect.sv peak_detect.sv preamble_xcorr.sv timing_flywheel.sv cp_strip.sv pair_fifo.sv chan_control.sv chan_ring_node.sv chan_settings.sv sync_channel.sv --top sync_channel
+read_slang --ignore-assertions ditchling_pkg.sv sync_bit.sv reset_sync.sv memories.sv chan_input.sv cp_autocorr.sv plateau_detect.sv peak_detect.sv preamble_xcorr.sv timing_flywheel.sv cp_strip.sv pair_fifo.sv chan_control.sv loss_mark.sv chan_ring_node.sv chan_settings.sv sync_channel.sv --top sync_channel
 expose sync_channel/w:u_ring_node.request sync_channel/w:u_ring_node.ack_cfg sync_channel/w:u_ring_node.loaded_cfg sync_channel/w:u_ring_node.bundle_current sync_channel/w:smp_rst_n sync_channel/w:u_settings.request_seen sync_channel/w:ack
 read_verilog -formal -sv settings_offer.sv
 prep -top settings_offer
@@ -30,6 +30,7 @@
 ../../rtl/cp_strip.sv
 ../../rtl/pair_fifo.sv
 ../../rtl/chan_control.sv
+../../rtl/loss_mark.sv
 ../../rtl/chan_ring_node.sv
 ../../rtl/chan_settings.sv
 ../../rtl/sync_channel.sv
diff -ruN a/tests/formal/survivors.py b/tests/formal/survivors.py
--- a/tests/formal/survivors.py
+++ b/tests/formal/survivors.py
@@ -12,7 +12,7 @@
      "every start time read is of an entry written since reset"),
     ("input_loaded", "chan_input.sv:19 loaded never reset",
      "in_valid reads loaded only once it has been loaded since reset"),
-    ("settings_offer", "chan_ring_node.sv:196 offer_ki never reset",
+    ("settings_offer", "chan_ring_node.sv:235 offer_ki never reset",
      "the offer is compared or captured only once captured since ring reset"),
     ("gate_reset", "gate_control.sv:20 gate enable held at 1",
      "a request closed outside the gate's reset finds the sample domain in reset"),
