diff -ruN a/tb/channel_model.sv b/tb/channel_model.sv
--- a/tb/channel_model.sv
+++ b/tb/channel_model.sv
@@ -29,7 +29,7 @@
   longint best;
   int candidate;
   int count;
-  bit hold;                               // no candidate until a group of zeros ends
+  bit hold;                               // no candidate until a group of zeros ends, from the start on
 
   // PREAMBLE CROSS-CORRELATOR
   logic [TAPS-1:0] ref_i;
@@ -88,7 +88,7 @@
     best = 0;
     candidate = 0;
     count = 0;
-    hold = 0;
+    hold = 1;
     lfsr = '1;
     for (int k = 0; k < TAPS; k++) begin
       ref_i[k] = lfsr[0];
diff -ruN a/tb/ditchling_tb.sv b/tb/ditchling_tb.sv
--- a/tb/ditchling_tb.sv
+++ b/tb/ditchling_tb.sv
@@ -37,6 +37,7 @@
   real cfg_phase;
   bit clocks_on = 1'b0;
   bit sample_clocks_held = 1'b0;          // clocks stop low and keep their phase
+  bit sample_clock_late [4] = '{default: 1'b0};
   bit clocks_held = 1'b0;
   real released_at = 0.0;                 // last rise of rst_n
   real release_restart_most = 0.0;        // core cycles from a release to a pm_ack that followed it
@@ -51,7 +52,7 @@
       #(sample_phase[c]);
       forever begin
         #(sample_period[c] / 2.0);
-        if (clk_smp[c] || !(sample_clocks_held || clocks_held))
+        if (clk_smp[c] || !(sample_clocks_held || clocks_held || sample_clock_late[c]))
           clk_smp[c] = ~clk_smp[c];
       end
     end
@@ -209,7 +210,7 @@
   bit early_match_on_start [4];
   bit dim_on_start [4];                   // prefixes whose apex lies just below the threshold
   int valid_from [4];                     // stream sample from which valid may rise
-  bit arm_on_slope [4];
+  int arm_on_slope [4];                   // phase to arm at on the falling side of a peak, 0 for none
 
   // MODELS
   channel_model model [4];
@@ -449,8 +450,17 @@
     return (records[c][i].body < accepted[c]) ? accepted_time[c][records[c][i].body] : 1.0e30;
   endfunction
 
-  // A stop lets the symbol whose first pair reached the bond go out, and never
-  // begins a symbol after the request has crossed. Between the two either is right.
+  // A locked channel finishes every symbol whose start mark it saw before the stop,
+  // and the bond takes it. The margin covers the synchronizer.
+  function automatic bit must_finish(int c, int i);
+    if (!records[c][i].stopped || records[c][i].unlocked_at_stop || records[c][i].start >= accepted[c])
+      return 0;
+    return accepted_time[c][records[c][i].start] < records[c][i].stop_time - 8.0 * sample_period[c];
+  endfunction
+
+  // A stop lets every symbol that the locked channel began before the request
+  // crossed go out, even one whose first pair comes after the request, and never
+  // begins a symbol after that. Between the two either is right.
   // A symbol that follows a skipped one lands two boundaries on, so the channel
   // leaves the bond and that symbol is dropped.
   function automatic int fate(int c, int i);
@@ -466,19 +476,11 @@
     body_at = body_time(c, i);
     if (start_at > stop_at + 4.0 * sample_period[c] + 3.0 * CORE_PERIOD)
       return FORBIDDEN;
-    if (body_at < stop_at - 14.0 * CORE_PERIOD && !records[c][i].unlocked_at_stop)
+    if (must_finish(c, i) || body_at < stop_at - 14.0 * CORE_PERIOD && !records[c][i].unlocked_at_stop)
       return REQUIRED;
     return OPTIONAL;
   endfunction
 
-  // A locked channel finishes every symbol whose start mark it saw before the stop,
-  // even one that the bond will not take. The margin covers the synchronizer.
-  function automatic bit must_finish(int c, int i);
-    if (!records[c][i].stopped || records[c][i].unlocked_at_stop || records[c][i].start >= accepted[c])
-      return 0;
-    return accepted_time[c][records[c][i].start] < records[c][i].stop_time - 8.0 * sample_period[c];
-  endfunction
-
   function automatic int find_symbol(int c, int j);
     for (int i = 0; i < records[c].size(); i++) begin
       fill_symbol(c, i);
@@ -553,6 +555,7 @@
   typedef struct {
     int channel;
     real request_at;
+    real counted_at;                      // the request, or the start of samples held back to aim the restart
     int first_index;
     int generation;
     bit measure;
@@ -666,6 +669,109 @@
       end
   endfunction
 
+  // BODY START
+  // Each body read out is placed in its channel's stream by its first pair alone, with no help from the model.
+  // Once its channel is locked at the reset settings on a steady transmitter, each body must start at most
+  // BODY_EARLY samples before and BODY_LATE samples after the transmitted one. That is tighter than the
+  // specification gives for symbols of random phase (Timing flywheel): this bench's symbols negate EDGE samples
+  // either side of each prefix match (sample_source), so that the metric falls steeply either side of its apex.
+  // A transmitter that steps after the channel's first symbol read out since its restart exempts the channel until
+  // the next restart, and so do settings off their reset values. A symbol sent as noise has no body to compare
+  // with, and the flywheel coasts through it. The pair can also sit in the prefix, which repeats the body's end,
+  // so the nearest place is taken.
+  localparam int BODY_EARLY = 8;
+  localparam int BODY_LATE = 3;
+  localparam int BODY_SEARCH = 6000;      // accepted samples searched back for the pair
+
+  int body_restart_at [4];                // stream sample at the last restart request
+  int body_first_read [4];                // stream sample of the first body read out since then
+  int body_scanned [4];                   // stream samples searched for a step, up to here
+  bit body_stepped [4];
+  int body_bounded [4];
+  int body_least [4];
+  int body_most [4];
+  int body_exempt;
+  int body_exempt_least;
+  int body_exempt_most;
+  int body_silent;
+  int body_silent_least;
+  int body_silent_most;
+
+  function automatic bit reset_settings(int c);
+    return setting_thr[c] == THR_RESET && setting_xthr[c] == 3 * PREAMBLE_TAPS / 4 && setting_kp[c] == 2 && setting_ki[c] == 14;
+  endfunction
+
+  function automatic void check_body_start(int k, int c, logic [63:0] pair);
+    int t;
+    int j;
+    int offset;
+    int distance;
+    int found;
+    found = -1;
+    t = -1;
+    offset = 0;
+    for (int a = accepted[c] - 2; a >= 0 && a > accepted[c] - BODY_SEARCH; a--)
+      if ({accepted_word[c][a + 1], accepted_word[c][a]} === pair) begin
+        j = nearest_symbol(c, accepted_stream[c][a], distance);
+        if (j >= 0 && (found < 0 || (distance < 0 ? -distance : distance) < (offset < 0 ? -offset : offset))) begin
+          found = j;
+          offset = distance;
+          t = accepted_stream[c][a];
+        end
+      end
+    if (found < 0) begin
+      error($sformatf("index %0d: channel %0d's first pair %h lies within 200 samples of no transmitted body", k, c, pair));
+      return;
+    end
+
+    if (t >= body_restart_at[c] && body_first_read[c] < body_restart_at[c]) begin
+      body_first_read[c] = t;
+      body_scanned[c] = t;
+      body_stepped[c] = 0;
+    end
+    for (; body_scanned[c] < t; body_scanned[c]++)
+      if (source[c].symbol_of[body_scanned[c] + 1] < 0)
+        body_stepped[c] = 1;
+
+    if (source[c].silent.exists(found)) begin
+      body_silent++;
+      if (offset < body_silent_least)
+        body_silent_least = offset;
+      if (offset > body_silent_most)
+        body_silent_most = offset;
+      return;
+    end
+    if (body_stepped[c] || !reset_settings(c)) begin
+      body_exempt++;
+      if (offset < body_exempt_least)
+        body_exempt_least = offset;
+      if (offset > body_exempt_most)
+        body_exempt_most = offset;
+      return;
+    end
+    body_bounded[c]++;
+    if (offset < body_least[c])
+      body_least[c] = offset;
+    if (offset > body_most[c])
+      body_most[c] = offset;
+    if (offset < -BODY_EARLY || offset > BODY_LATE)
+      error($sformatf("index %0d: channel %0d's body starts %0d samples %0s the body of transmitted symbol %0d, outside %0d early to %0d late",
+                      k, c, offset < 0 ? -offset : offset, offset < 0 ? "before" : "after", found, BODY_EARLY, BODY_LATE));
+  endfunction
+
+  function automatic string body_summary();
+    string text;
+    text = "";
+    for (int c = 0; c < 4; c++)
+      text = {text, body_bounded[c] > 0 ? $sformatf(" %0d to %0d (%0d)", body_least[c], body_most[c], body_bounded[c]) : " - (0)"};
+    return {$sformatf("BODY start against the transmitted body in samples, per channel (symbols):%s, bound %0d to %0d; ", text,
+                      -BODY_EARLY, BODY_LATE),
+            $sformatf("exempt: %0d after a step or off the reset settings", body_exempt),
+            body_exempt > 0 ? $sformatf(" (%0d to %0d)", body_exempt_least, body_exempt_most) : "",
+            $sformatf(", %0d sent as noise", body_silent),
+            body_silent > 0 ? $sformatf(" (%0d to %0d)", body_silent_least, body_silent_most) : ""};
+  endfunction
+
   function automatic void check_timing(int k);
     real earliest;
     real latest;
@@ -736,6 +842,8 @@
   int placements_inside;
   int starts_checked;
   real start_late_most;                   // ns after the earliest edge the statement allows
+  real free_before_early;                 // free-running boundary before the last placement, or 1e30
+  real free_before_late;
 
   function automatic real edge_at_or_after(real t);
     return core_edge + $ceil((t - core_edge) / CORE_PERIOD - 1.0e-4) * CORE_PERIOD;
@@ -796,6 +904,8 @@
                         k, k - 1, free_early - placed, free_late - placed));
     end
     inside_expected = 0;
+    free_before_early = (boundary_index >= 0 && boundary_index < k) ? free_early : 1.0e30;
+    free_before_late = (boundary_index >= 0 && boundary_index < k) ? free_late : -1.0e30;
     boundary_early = placed;
     boundary_late = placed + CORE_PERIOD;
     boundary_index = k;
@@ -804,7 +914,7 @@
 
   // Readout k starts at the first edge at or after boundary k, plus D, or at the edge
   // that takes the last beat of the readout before if that is later. Readouts with an
-  // empty mask are not seen here, and each takes one cycle.
+  // empty mask are not seen here, and each takes one cycle (see EMPTY READOUTS).
   function automatic void check_start(int k);
     real start_at;
     real held_to;
@@ -996,6 +1106,12 @@
     end
     if (bond_formed_at < 0)
       bond_formed_at = k;
+    for (int c = 0; c < 4; c++)
+      if (out_mask[c]) begin
+        if (stopped_in_test[c])
+          error($sformatf("index %0d: channel %0d is read out, yet it was stopped with pm_req in test mode", k, c));
+        check_body_start(k, c, out_data[64 * c +: 64]);
+      end
 
     if (have_index)
       for (int skipped = last_index + 1; skipped < k; skipped++)
@@ -1188,6 +1304,9 @@
     end
   end
 
+  // TEST-MODE STOPS
+  bit stopped_in_test [4];                // stopped with pm_req in test mode, so nothing of it may be read out
+
   // OUT_READY
   int ready_mode;                         // 0 high, 1 random, 2 held low
   int ready_burst;
@@ -1400,13 +1519,13 @@
       @(posedge clk_core);
   endtask
 
-  // arm two to four samples after a peak, on its falling side
-  task automatic wait_arming_on_slope(input int c);
+  // arm within a sample of the given phase, on the falling side of the peak before it
+  task automatic wait_arming_on_slope(input int c, input int phase);
     int at;
     for (int guard = 0; guard < 4000; guard++) begin
       at = stream_count[c] + 1 + 1024 + active_prefix;
       void'(source[c].sample(at));
-      if (source[c].symbol_of[at] >= 0 && source[c].phase_of[at] >= 2 && source[c].phase_of[at] <= 4)
+      if (source[c].symbol_of[at] >= 0 && source[c].phase_of[at] >= phase - 1 && source[c].phase_of[at] <= phase + 1)
         return;
       @(posedge clk_core);
     end
@@ -1450,9 +1569,11 @@
     restart_t entry;
     stopping[c] = 0;
     generation[c]++;
+    body_restart_at[c] = stream_count[c];
     entry.channel = c;
     entry.generation = generation[c];
     entry.request_at = $realtime;
+    entry.counted_at = $realtime;
     entry.first_index = -1;
     entry.measure = measure;
     entry.rejoin = -1;
@@ -1461,6 +1582,15 @@
     restart_log.push_back(entry);
   endfunction
 
+  // A pinned restart gets no samples until the bench lets them run, so its rejoin counts from the request that
+  // would have given its first sample then, one reset release (14 samples) before it.
+  function automatic void note_samples_start(int c);
+    foreach (restart_log[r])
+      if (restart_log[r].channel == c && restart_log[r].generation == generation[c])
+        restart_log[r].counted_at = $realtime - 14 * sample_period[c] > restart_log[r].request_at
+                                    ? $realtime - 14 * sample_period[c] : restart_log[r].request_at;
+  endfunction
+
   function automatic void note_counted_from(int c);
     foreach (restart_log[r])
       if (restart_log[r].channel == c && restart_log[r].generation == generation[c])
@@ -1484,8 +1614,8 @@
         ring_read(c + 1, 8'h06, status);
       if (status[1] !== 1'b1)
         error($sformatf("channel %0d: status never showed its settings loaded", c));
-      if (arm_on_slope[c])
-        wait_arming_on_slope(c);
+      if (arm_on_slope[c] > 0)
+        wait_arming_on_slope(c, arm_on_slope[c]);
       arm_on_slope[c] = 0;
       if (early_match_on_start[c]) begin
         first = source[c].symbol_after(stream_count[c] + 2);
@@ -1516,6 +1646,7 @@
         split_on_start[c] = 0;
       end
       hold_valid[c] = 0;
+      note_samples_start(c);
       pin_start[c] = 1;
     end else begin
       window_first[c] = hold_valid[c] ? accepted[c] : accepted[c] - 4;
@@ -2032,15 +2163,15 @@
       if (!restart_log[r].measure || restart_log[r].rejoin >= 0)
         continue;
       c = restart_log[r].channel;
-      previous = boundary_before(restart_log[r].request_at);
+      previous = boundary_before(restart_log[r].counted_at);
       if (restart_log[r].first_index < 0 || previous < 0) begin
         error($sformatf("channel %0d restarted at %0.1f ns never rejoined the bond", c, restart_log[r].request_at));
         restart_log[r].rejoin = 0;
         continue;
       end
       restart_log[r].rejoin = restart_log[r].first_index - previous;
-      $display("channel %0d restart at %0.1f ns: rejoined at index %0d, %0d bonded symbols after the request, armed from phase %0d%s", c,
-               restart_log[r].request_at, restart_log[r].first_index, restart_log[r].rejoin,
+      $display("channel %0d restart at %0.1f ns (counted from %0.1f ns): rejoined at index %0d, %0d bonded symbols after the request, armed from phase %0d%s", c,
+               restart_log[r].request_at, restart_log[r].counted_at, restart_log[r].first_index, restart_log[r].rejoin,
                armed_phase(c, restart_log[r].counted_from), restart_log[r].aim == "" ? "" : {" (", restart_log[r].aim, ")"});
       if (restart_log[r].aim != "" && restart_log[r].rejoin != 4)
         error($sformatf("channel %0d: the restart aimed at the worst case (%s) rejoined in %0d bonded symbols, not 4", c,
@@ -2063,6 +2194,7 @@
     if (dated_index >= 0)
       judge_placement(dated_valid_at - (delay_cycles(active_prefix) + BEAT_LEAD - PLACED_WRITE) * CORE_PERIOD, 0);
     $display("%s", latency_summary());
+    $display("%s", body_summary());
     $display("RUN %s: %0d readouts, symbols checked %0d %0d %0d %0d, %0d restarts, drops %0d %0d %0d %0d, %s, %0d core cycles, %0d errors%s",
              test_name, readouts_done, symbols_checked[0], symbols_checked[1], symbols_checked[2], symbols_checked[3], restarts_done,
              drops_seen[0], drops_seen[1], drops_seen[2], drops_seen[3],
@@ -2291,7 +2423,7 @@
     wait_bond(4'hF, 6);
     wait_symbols(1.5);
     stop_symbol_end(2, 1);
-    arm_on_slope[2] = 1;
+    arm_on_slope[2] = 3;
     start_channel(2, 1);
     wait_bond(4'hF, 6);
     wait_symbols(1);
@@ -2387,7 +2519,7 @@
   endtask
 
   // The request lands 16 to 24 samples after the transmitted start, so the locked
-  // channel has begun the symbol and must finish it before pm_ack falls.
+  // channel has begun the symbol and must finish it before pm_ack falls and read it out.
   task automatic stop_in_prefix(input int c);
     int t;
     int held;
@@ -2404,6 +2536,65 @@
       error($sformatf("channel %0d: the stop inside a prefix found no begun symbol", c));
   endtask
 
+  // Symbol j of channel c, which its stop finished, must be read out at its own index with the channel in out_mask,
+  // and the channel must be masked at the next index.
+  task automatic expect_finished_symbol(input int c, input int j, input string what);
+    int k;
+    int waited;
+    k = j + bond_offset;
+    waited = 0;
+    while (!(have_index && last_index > k) && waited < 4 * $rtoi(period_cycles(active_prefix))) begin
+      wait_cycles(16);
+      waited += 16;
+    end
+    if (!(have_index && last_index > k))
+      error($sformatf("no readout came after index %0d, which should carry channel %0d symbol %0d", k, c, j));
+    if (!readout_channels.exists(k) || !readout_channels[k][c])
+      error($sformatf("index %0d: channel %0d symbol %0d (%s) is not in out_mask", k, c, j, what));
+    if (readout_channels.exists(k + 1) && readout_channels[k + 1][c])
+      error($sformatf("index %0d: channel %0d is still in out_mask after its stop ended with symbol %0d", k + 1, c, j));
+  endtask
+
+  // The last symbol of channel c that its start mark began before the stop request, or -1.
+  function automatic int begun_before_stop(int c);
+    int found;
+    found = -1;
+    for (int i = 0; i < records[c].size(); i++)
+      if (!records[c][i].consumed && records[c][i].generation == generation[c] && must_finish(c, i))
+        found = i;
+    return found;
+  endfunction
+
+  // The request falls about 32 samples after the channel's start mark, taken from its model, so the symbol has
+  // begun while its first pair is still far from the top. The channel is restarted at once, and its first symbol
+  // after that comes too late to meet the checks of the stopped one.
+  task automatic stop_after_start_mark(input int c);
+    int i;
+    int j;
+    for (int guard = 0; guard < 3 * 1400 && !(model_locked(c) && model[c].in_prefix && model[c].prefix_position == 31); guard++)
+      @(posedge clk_smp[c]);
+    if (!(model_locked(c) && model[c].in_prefix && model[c].prefix_position == 31)) begin
+      error($sformatf("channel %0d: no start mark of a locked model came", c));
+      return;
+    end
+    stop_symbol_end(c, 1);
+    i = begun_before_stop(c);
+    if (i < 0) begin
+      error($sformatf("channel %0d: the model began no symbol before the stop request", c));
+      return;
+    end
+    if (body_time(c, i) < stop_time[c] + 16.0 * sample_period[c])
+      error($sformatf("channel %0d: the body began only %0.1f ns after the stop request", c, body_time(c, i) - stop_time[c]));
+    fill_symbol(c, i);
+    j = records[c][i].symbol;
+    $display("channel %0d: stop requested %0.1f ns after the start mark of symbol %0d, %0.1f ns before its body", c,
+             stop_time[c] - accepted_time[c][records[c][i].start], j, body_time(c, i) - stop_time[c]);
+    fork
+      expect_finished_symbol(c, j, "begun before its stop");
+      start_channel(c, 1);
+    join
+  endtask
+
   task automatic wait_unlocked(input int c, input real limit_symbols);
     int waited;
     int limit;
@@ -2625,10 +2816,72 @@
     wait_symbols(6);
     if (shifted_symbols[0] == shifted)
       error("channel 0 wrote no symbol off its transmitted start after its step under the written gains");
+
+    // LOCK LOST IN A SYMBOL THAT A STOP FINISHES
+    loss_in_finished_symbol(3);
+    wait_bond(4'hF, 8);
+    wait_symbols(1);
     finish_run($sformatf(", sample clocks %0.3f %0.3f %0.3f %0.3f ns, %0d and %0d symbols written off the step",
                          sample_period[0], sample_period[1], sample_period[2], sample_period[3], shifted_symbols[0], shifted_symbols[2]));
   endtask
 
+  // Prefixes EARLY_STEP samples short bring every symbol early, and the flywheel's drift grows until its periods
+  // are a few samples short. A late step beyond the loop's reach then gives four misses in a row. The stop is
+  // requested while the channel is locked, in the symbol that ends with the fourth miss, so the lock drops a few
+  // samples before that body ends. The symbol must still be finished and read out at its index.
+  localparam int EARLY_STEP = 5;
+  localparam int LATE_STEP = 32;
+  localparam int DRIFT_WANTED = 180;     // 2^-16 sample a sample, a period about 3 samples short
+
+  task automatic loss_in_finished_symbol(input int c);
+    channel_model watched;
+    int base;
+    int i;
+    int j;
+    int body;
+    int early;
+    longint drift;
+    await_lock(c, 4);
+    source[c].prefix = active_prefix - EARLY_STEP;
+    for (int guard = 0; guard < 40 && model_locked(c) && model[c].drift < DRIFT_WANTED; guard++)
+      wait_symbols(0.25);
+    source[c].prefix = active_prefix;
+    if (!model_locked(c) || model[c].drift < DRIFT_WANTED) begin
+      error($sformatf("channel %0d: the flywheel's drift did not reach %0d under early steps", c, DRIFT_WANTED));
+      return;
+    end
+    source[c].gap = LATE_STEP;
+
+    // a third of the way into the body that ends with the fourth miss
+    for (int guard = 0; guard < 6 * 1400 && !(in_last_miss(c) && model[c].in_body && model[c].position == 300); guard++)
+      @(posedge clk_smp[c]);
+    if (!(in_last_miss(c) && model[c].in_body && model[c].position == 300)) begin
+      error($sformatf("channel %0d: no symbol ending with a fourth miss came", c));
+      return;
+    end
+    watched = model[c];
+    base = model_base[c];
+    i = records[c].size() - 1;
+    fill_symbol(c, i);
+    j = records[c][i].symbol;
+    body = records[c][i].body;
+    drift = model[c].drift;
+    stop_symbol_end(c, 1);
+
+    early = body + 1023 - base - watched.unlock_at;
+    if (watched.unlock_at < body - base)
+      error($sformatf("channel %0d: the model did not lose its lock in the body of symbol %0d", c, j));
+    else if (early < 1)
+      error($sformatf("channel %0d: the lock was lost %0d samples after the body of symbol %0d ended, not before", c, -early, j));
+    else
+      $display("channel %0d: stop requested while locked, lock lost %0d samples before the end of symbol %0d (drift %0d)", c,
+               early, j, drift);
+    fork
+      expect_finished_symbol(c, j, "whose lock was lost after its stop");
+      start_channel(c, 1);
+    join
+  endtask
+
   // Gains act only at events, so they are written in mid-symbol, far from the next
   // peak, and the model takes them at once.
   task automatic write_gains_running(input int c, input int value);
@@ -2722,7 +2975,31 @@
     source[0].noise_only = 0;
     wait_bond(4'hF, 8);
     wait_symbols(1);
-    finish_run("");
+    restart_deep_on_slope(3);
+    finish_run($sformatf(", rejoin %0d symbols", most_rejoin));
+  endtask
+
+  // RESTART ARMED DEEP ON A FALLING SLOPE
+  // At L = 256 and thr 12 the metric stays above the threshold for about 64 samples past an apex. The channel
+  // restarts at its reset settings with its detectors armed 36 samples past an apex, so its first armed groups
+  // lie on that slope. It must wait for a group of zeros, lock on the next apex and still rejoin within four
+  // bonded symbols, with every body near the transmitted one.
+  task automatic restart_deep_on_slope(input int c);
+    int phase;
+    stop_symbol_end(c, 1);
+    ring_write(c + 1, 8'h04, 3 * PREAMBLE_TAPS / 4);
+    setting_xthr[c] = 3 * PREAMBLE_TAPS / 4;
+    wait_symbols(0.3 + 0.5 * random_fraction());
+    rejoin_measure = 1;
+    arm_on_slope[c] = 37;
+    start_channel(c, 1);
+    rejoin_measure = 0;
+    wait_bond(4'hF, 8);
+    wait_symbols(4);
+    phase = armed_phase(c, restart_log[last_restart(c)].counted_from);
+    if (phase < 30 || phase > 40)
+      error($sformatf("channel %0d armed at phase %0d, not 30 to 40 samples past an apex", c, phase));
+    check_rejoin_limit();
   endtask
 
   task automatic test_ring();
@@ -2843,6 +3120,7 @@
       release_restart_most = ($realtime - released_at) / CORE_PERIOD;
     stopping[c] = 0;
     generation[c]++;
+    body_restart_at[c] = stream_count[c];
     window_first[c] = accepted[c] - 4;
     window_last[c] = window_first[c] + (CANDIDATES - 1) * CANDIDATE_STEP;
     restarts_done++;
@@ -2974,6 +3252,119 @@
     wait_cycles(10);
   endtask
 
+  // STOPS IN TEST MODE
+  // A tester holds scan_en low and runs the chip in test mode from its reset, so every partition runs from the
+  // release whatever pm_req asks. One channel's raw sample clock starts late. The streams carry noise, and that
+  // channel one prefixed symbol, placed so that it locks on it just after its stop has completed. A channel
+  // stopped with pm_req must then write nothing into the bond.
+  localparam int TEST_STOP_LEAD = 40;     // samples from the stop request to the lock
+
+  function automatic void forget_channels();
+    for (int c = 0; c < 4; c++) begin
+      note_stopped(c, 1);
+      for (int i = 0; i < records[c].size(); i++)
+        records[c][i].consumed = 1;
+      drops_seen[c] = 0;
+      setting_thr[c] = THR_RESET;
+      setting_xthr[c] = 3 * PREAMBLE_TAPS / 4;
+      setting_kp[c] = 2;
+      setting_ki[c] = 14;
+    end
+    active_prefix = PREFIX_RESET;
+  endfunction
+
+  task automatic test_mode_stops(input int late);
+    int first;
+    int apex;
+    int taken;
+    real acked_at;
+    real locked_at;
+    for (int c = 0; c < 4; c++)
+      source[c].noise_only = 1;
+    @(negedge clk_core);
+    rst_n = 1'b0;
+    test_mode = 1'b1;
+    sample_clock_late[late] = 1'b1;
+    forget_channels();
+    wait_cycles(8);
+    @(negedge clk_cfg);
+    #(random_fraction() * CFG_PERIOD / 4.0);
+    rst_n = 1'b1;
+
+    // STARTS
+    fork
+      if (late != 0) start_channel(0, 1);
+      if (late != 1) start_channel(1, 1);
+      if (late != 2) start_channel(2, 1);
+      if (late != 3) start_channel(3, 1);
+    join
+    wait_cycles(100 + random_below(200));
+    sample_clock_late[late] = 1'b0;
+    wait_cycles(20);
+    start_channel(late, 1);
+
+    // The prefixed symbol ends well after the detectors arm.
+    first = source[late].symbol_after(stream_count[late] + 2);
+    source[late].rewind(first);
+    source[late].add_noise(stream_count[late] + 1200 - source[late].length);
+    source[late].noise_only = 0;
+    source[late].add_symbol();
+    source[late].noise_only = 1;
+    apex = source[late].symbol_start[source[late].next_symbol - 1] + 1024 + active_prefix - 1;
+    wait_symbols(0.5);
+
+    // STOPS
+    fork
+      if (late != 0) stop_channel(0, UNLOCKED_STOP, 1, taken);
+      if (late != 1) stop_channel(1, UNLOCKED_STOP, 1, taken);
+      if (late != 2) stop_channel(2, UNLOCKED_STOP, 1, taken);
+      if (late != 3) stop_channel(3, UNLOCKED_STOP, 1, taken);
+    join
+    for (int c = 0; c < 4; c++)
+      stopped_in_test[c] = (c != late);
+    // The stop resets nothing in test mode, so the channel's model runs on.
+    while (stream_count[late] < apex + EVENT_DELAY - TEST_STOP_LEAD)
+      @(posedge clk_core);
+    @(negedge clk_core);
+    pm_req[late] = 1'b0;
+    note_stop(late);
+    taken = 0;
+    while (pm_ack[late] !== 1'b0 && taken < UNLOCKED_STOP) begin
+      @(posedge clk_core);
+      taken++;
+    end
+    acked_at = $realtime;
+    if (pm_ack[late] !== 1'b0)
+      error($sformatf("channel %0d: pm_ack did not fall within %0d cycles of a stop request in test mode", late, UNLOCKED_STOP));
+    if (model_locked(late))
+      error($sformatf("channel %0d locked before its stop in test mode had completed", late));
+    stopped_in_test[late] = 1;
+    await_lock(late, 1);
+    if (model[late] != null && model[late].lock_at >= 0) begin
+      locked_at = accepted_time[late][model_base[late] + model[late].lock_at];
+      $display("test mode: channel %0d stopped in %0d cycles and locked %0.1f ns after pm_ack fell", late, taken, locked_at - acked_at);
+      if (locked_at < acked_at || locked_at > acked_at + 100.0 * sample_period[late])
+        error($sformatf("channel %0d locked %0.1f ns from the end of its stop, not just after it", late, locked_at - acked_at));
+    end
+    wait_cycles(80);
+    check_channel_status(late, "stopped in test mode after locking");
+
+    // A symbol begins at the wrap after the lock and would fill the pair FIFO within its prefix and eight pairs.
+    wait_symbols(2);
+
+    // BACK TO FUNCTIONAL MODE
+    @(negedge clk_core);
+    rst_n = 1'b0;
+    test_mode = 1'b0;
+    for (int c = 0; c < 4; c++) begin
+      stopped_in_test[c] = 0;
+      source[c].noise_only = 0;
+    end
+    forget_channels();
+    wait_cycles(10);
+    chip_reset_release();
+  endtask
+
   // CHIP RESET IN RUNNING TRAFFIC
   // Every clock runs on through the reset. Channels whose pm_req is high restart after the release and form a
   // bond, and the others stay stopped with their sample domains in reset.
@@ -3137,6 +3528,7 @@
     reset_in_traffic($sformatf("with channel %0d stopped", stopped_channel));
     rejoin_after_reset(stopped_channel);
     ring_reset_clears_losses(1);
+    test_mode_stops(3);
     finish_run($sformatf(", pm_ack at most %0.1f cycles after a release, rejoin %0d symbols", release_restart_most, most_rejoin));
   endtask
 
@@ -3214,9 +3606,133 @@
       wait_bond(4'hF, 6);
     end
     wait_symbols(1);
+    double_placement();
+    wait_symbols(1);
     finish_run("");
   endtask
 
+  // TWO PLACEMENTS IN ONE DELAY
+  // Channel first writes its first symbol FIRST_LAG samples or more after a free-running boundary b of the empty
+  // bond, so it places b + 1, and it is stopped inside that symbol, so the bond is empty again at free-running
+  // boundary b + 2. Channel second trails it by SECOND_LAG samples or more and writes its first symbol a period
+  // later, which places b + 3 before readout b is due: four boundaries are then pending at once.
+  localparam int FIRST_LAG = 20;
+  localparam int SECOND_LAG = 60;
+
+  // Port time of stream sample t of channel c, from the last sample that the port took, with no valid gap since.
+  function automatic real stream_time(int c, int t);
+    int a;
+    a = accepted[c] - 1;
+    return accepted_time[c][a] + (t - accepted_stream[c][a]) * sample_period[c];
+  endfunction
+
+  // Channel c's symbols from symbol first on are built again, gap noise samples later, the first silent of them
+  // as noise only.
+  function automatic void restage(int c, int first, int gap, int silent);
+    source[c].rewind(first);
+    source[c].gap = 0;
+    source[c].add_noise(gap);
+    source[c].noise_only = 1;
+    repeat (silent) source[c].add_symbol();
+    source[c].noise_only = 0;
+  endfunction
+
+  task automatic double_placement();
+    int first;
+    int second;
+    int next [4];
+    real next_at [4];                     // port time of symbol next[c] as built before
+    int gap [4];
+    int nsym;
+    int first_lag;
+    int second_lag;
+    real offset;
+    real free_early;
+    real free_late;
+    int first_index;
+    int i;
+
+    first = random_below(4);
+    second = (first + 1 + random_below(3)) % 4;
+    stop_all();
+    new_bond();
+    nsym = 1024 + active_prefix;
+    for (int c = 0; c < 4; c++) begin
+      next[c] = source[c].symbol_after(stream_count[c] + 2);
+      next_at[c] = stream_time(c, source[c].symbol_start[next[c]]);
+    end
+
+    // The first channel gets two symbols of noise, so the first symbol that it writes is next + 4.
+    first_lag = FIRST_LAG + random_below(20);
+    second_lag = SECOND_LAG + random_below(40);
+    offset = ((boundary_early + boundary_late) / 2.0 - next_at[first]) / sample_period[first] + first_lag - 4 * nsym - active_prefix;
+    gap[first] = $rtoi(offset - nsym * $floor(offset / nsym) + 0.5) % nsym;
+    offset = (next_at[first] - next_at[second]) / sample_period[first] + gap[first] + (next[second] - next[first]) * nsym + second_lag;
+    gap[second] = $rtoi(offset + 0.5);
+    for (int c = 0; c < 4; c++)
+      if (c != first && c != second)
+        gap[c] = $rtoi((next_at[second] - next_at[c]) / sample_period[c] + gap[second] + (next[c] - next[second]) * nsym
+                       + PLACING_LEAD + random_below(4) + 0.5);
+    for (int c = 0; c < 4; c++) begin
+      if (gap[c] < 0)
+        error($sformatf("channel %0d: a gap of %0d samples cannot move its transmitter", c, gap[c]));
+      restage(c, next[c], gap[c] < 0 ? 0 : gap[c], c == first ? 2 : c == second ? next[first] + 3 - next[c] : 0);
+    end
+    $display("two placements: channel %0d writes first, %0d samples after a free-running boundary, and channel %0d trails it by %0d samples",
+             first, first_lag, second, second_lag);
+
+    fork
+      start_channel(first, 1);
+      start_channel(second, 1);
+    join
+    for (int guard = 0; guard < 6 * 1400 && !(model[first] != null && model[first].in_body && model[first].position == 300); guard++)
+      @(posedge clk_smp[first]);
+    if (!(model[first] != null && model[first].in_body && model[first].position == 300)) begin
+      error($sformatf("channel %0d: its model wrote no symbol", first));
+      return;
+    end
+    i = records[first].size() - 1;
+    fill_symbol(first, i);
+    if (records[first][i].symbol != next[first] + 4)
+      error($sformatf("channel %0d writes symbol %0d first, not %0d", first, records[first][i].symbol, next[first] + 4));
+    stop_symbol_end(first, 1);
+
+    // FIRST PLACEMENT
+    @(readout_began);
+    first_index = readout_index;
+    if (readout_mask !== 4'(1 << first))
+      error($sformatf("index %0d: the first placement reads out channels %b, not channel %0d alone", first_index, readout_mask, first));
+    free_early = free_before_early;
+    free_late = free_before_late;
+    bond_known = 0;
+    bond_formed_at = -1;
+
+    // SECOND PLACEMENT
+    @(readout_began);
+    if (readout_index != first_index + 2)
+      error($sformatf("channel %0d was read out at index %0d, not %0d, so the bond did not empty between the two placements",
+                      second, readout_index, first_index + 2));
+    if (readout_mask !== 4'(1 << second))
+      error($sformatf("index %0d: the second placement reads out channels %b, not channel %0d alone", readout_index, readout_mask, second));
+    // A placement is marked BACKDATE_CYCLES + 1 cycles after its boundary, and two more cover the edges.
+    if (boundary_late + (BACKDATE_CYCLES + 3) * CORE_PERIOD > free_early + delay_cycles(active_prefix) * CORE_PERIOD)
+      error($sformatf("index %0d was placed too late to find readout %0d pending: four boundaries were never pending at once",
+                      readout_index, first_index - 1));
+    else
+      $display("index %0d placed %0.1f ns after free-running boundary %0d and marked %0.1f ns before readout %0d fell due",
+               readout_index, boundary_early - free_late, first_index - 1,
+               free_early + delay_cycles(active_prefix) * CORE_PERIOD - boundary_late - (BACKDATE_CYCLES + 1) * CORE_PERIOD,
+               first_index - 1);
+
+    fork
+      if (second != 0) start_channel(0, 1);
+      if (second != 1) start_channel(1, 1);
+      if (second != 2) start_channel(2, 1);
+      if (second != 3) start_channel(3, 1);
+    join
+    wait_bond(4'hF, 6);
+  endtask
+
   task automatic test_pending_prefix();
     bring_up(1);
     wait_bond(4'hF, 8);
@@ -3252,9 +3768,93 @@
     join
     wait_bond(4'hF, 6);
     wait_symbols(1);
+
+    // STOP AFTER A START MARK
+    stop_after_start_mark(1);
+    wait_bond(4'hF, 6);
+    wait_symbols(1);
+    rejoin_measure = 0;
+    last_stop_withdrawn(3);
     finish_run($sformatf(", rejoin %0d symbols", most_rejoin));
   endtask
 
+  // WITHDRAWN STOP OF THE LAST RUNNING CHANNEL
+  // The channel runs alone with a longer prefix written and waiting. Its stop is withdrawn at once, so every
+  // channel is stopped for a single core cycle when the stop completes. The nodes may take the new L or keep
+  // the old one, but all of them the same, and the bond must form again afterwards.
+  task automatic last_stop_withdrawn(input int c);
+    int waited;
+    int limit;
+    logic [15:0] active;
+    fork
+      if (c != 0) stop_symbol_end(0, 1);
+      if (c != 1) stop_symbol_end(1, 1);
+      if (c != 2) stop_symbol_end(2, 1);
+      if (c != 3) stop_symbol_end(3, 1);
+    join
+    ring_write(7, 8'h01, 128);
+    ring_expect(0, 8'h01, 128, "top prefix_len written while one channel runs");
+    ring_expect(0, 8'h02, 64, $sformatf("top prefix_active while channel %0d runs alone", c));
+
+    limit = $rtoi((1024 + active_prefix) * sample_period[c] / CORE_PERIOD) + 40;
+    @(negedge clk_core);
+    pm_req[c] = 1'b0;
+    note_stop(c);
+    @(negedge clk_core);
+    pm_req[c] = 1'b1;
+    waited = 0;
+    while (pm_ack[c] !== 1'b0 && waited < limit) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (pm_ack[c] !== 1'b0)
+      error($sformatf("channel %0d: pm_ack did not fall for the withdrawn stop of the last running channel", c));
+    note_stopped(c, 1);
+    note_restart(c, 0);
+
+    // The finished symbol's readout was timed at its boundary, under the old L, so the new one is only
+    // taken once it has ended. The bond is empty from then on.
+    wait_cycles(delay_cycles(active_prefix) + BEATS + 100);
+    bond_known = 0;
+    bond_formed_at = -1;
+    if (pm_ack[c] !== 1'b1)
+      error($sformatf("channel %0d did not restart after its withdrawn stop", c));
+    ring_read(0, 8'h02, active);
+    if (active !== 16'd64 && active !== 16'd128)
+      error($sformatf("ring: top prefix_active reads %h after the withdrawn stop, neither the old L nor the written one", active));
+    for (int other = 0; other < 4; other++)
+      ring_expect(other + 1, 8'h02, active, $sformatf("channel %0d prefix_active against the top's after a withdrawn stop of the last running channel", other));
+    $display("withdrawn stop of the last running channel %0d: every node reads prefix_active %0d", c, active);
+    // The counter takes a new L at a boundary that the ports do not show, so no free-running boundary is
+    // predicted across the change.
+    if (active === 16'd128) begin
+      active_prefix = 128;
+      boundary_index = -1;
+    end
+    await_restart(c, 1);
+    if (active_prefix == 64) begin
+      wait_bond(4'(1 << c), 8);
+      wait_symbols(1);
+    end else
+      wait_symbols(2);
+
+    // EVERY CHANNEL AT THE NEW L
+    stop_symbol_end(c, 1);
+    for (int other = 0; other < 4; other++)
+      source[other].prefix = 128;
+    repeat (8) @(posedge clk_cfg);
+    ring_expect(0, 8'h02, 128, "top prefix_active once every channel is stopped");
+    for (int other = 0; other < 4; other++)
+      ring_expect(other + 1, 8'h02, 128, $sformatf("channel %0d prefix_active once every channel is stopped", other));
+    new_bond();
+    if (active_prefix != 128)
+      boundary_index = -1;
+    active_prefix = 128;
+    start_all(1);
+    wait_bond(4'hF, 8);
+    wait_symbols(1);
+  endtask
+
   function automatic void configure_test();
     for (int c = 0; c < 4; c++) begin
       lead[c] = random_below(40);
@@ -3349,6 +3949,8 @@
     placements_inside = 0;
     starts_checked = 0;
     start_late_most = 0.0;
+    free_before_early = 1.0e30;
+    free_before_late = -1.0e30;
     beat = 0;
     readouts_done = 0;
     readouts_started = 0;
@@ -3367,6 +3969,12 @@
     shared_most = 0.0;
     bounded_placements = 0;
     restarts_done = 0;
+    body_exempt = 0;
+    body_silent = 0;
+    body_silent_least = 1 << 30;
+    body_silent_most = -(1 << 30);
+    body_exempt_least = 1 << 30;
+    body_exempt_most = -(1 << 30);
     active_prefix = PREFIX_RESET;
     rst_n = 1'b0;
     test_mode = 1'b0;
@@ -3404,6 +4012,14 @@
       exit_mismatches[c] = 0;
       exit_readouts[c] = 0;
       exit_cycles_most[c] = 0;
+      body_restart_at[c] = 0;
+      stopped_in_test[c] = 0;
+      body_first_read[c] = -1;
+      body_scanned[c] = 0;
+      body_stepped[c] = 0;
+      body_bounded[c] = 0;
+      body_least[c] = 1 << 30;
+      body_most[c] = -(1 << 30);
       setting_thr[c] = THR_RESET;
       setting_xthr[c] = 3 * PREAMBLE_TAPS / 4;
       setting_kp[c] = 2;
diff -ruN a/tb/sample_source.sv b/tb/sample_source.sv
--- a/tb/sample_source.sv
+++ b/tb/sample_source.sv
@@ -21,6 +21,7 @@
   int phase_of[];                         // phase within that symbol
   int symbol_start[int];                  // first prefix sample of each symbol
   int symbol_prefix[int];
+  bit silent[int];                        // symbols sent as noise alone
   int length;
 
   // SETTINGS FOR THE NEXT CHUNK
@@ -156,6 +157,7 @@
     symbol_prefix[next_symbol] = prefix;
 
     if (noise_only) begin
+      silent[next_symbol] = 1;
       for (int p = 0; p < prefix + 1024; p++)
         push(random_point(), next_symbol, p);
       next_symbol++;
@@ -254,6 +256,7 @@
     for (int k = j; k < next_symbol; k++) begin
       symbol_start.delete(k);
       symbol_prefix.delete(k);
+      silent.delete(k);
     end
     next_symbol = j;
   endfunction
