diff -ruN a/tb/ditchling_tb.sv b/tb/ditchling_tb.sv
--- a/tb/ditchling_tb.sv
+++ b/tb/ditchling_tb.sv
@@ -1665,6 +1665,331 @@
       ring_expect(0, 8'h08 + c, drops_seen[c], $sformatf("drops of channel %0d", c));
   endtask
 
+  // LOSS COUNTS
+  // The count at channel address 0x07 is predicted from each channel's model. A loss that the model makes after the
+  // channel's stop request, or shortly before it, may be cut off by the sample-domain reset while it crosses, so it
+  // is held apart as doubtful: the register may count it once or not at all.
+  localparam logic [15:0] EXPECTED_CHANNEL_ID = 16'h5C02;
+  localparam real LOSS_SETTLE = 400.0;    // ns from a model's loss to its count, with margin
+  localparam int LOSS_EDGES = 3;          // sample edges from the port edge of the unlocking sample to the request
+  localparam int LOSS_SYNC = 3;           // clk_cfg edges from the request to the counter
+
+  int loss_count [4];
+  int loss_doubtful [4];
+  real loss_at [4];
+  bit loss_certain [4];                   // the last loss is in loss_count
+  bit loss_locked [4];
+  bit loss_stopping [4];
+  channel_model loss_model [4];
+  real cfg_edge;
+
+  always @(posedge clk_cfg)
+    cfg_edge = $realtime;
+
+  function automatic void forget_losses(int c);
+    loss_count[c] = 0;
+    loss_doubtful[c] = 0;
+    loss_at[c] = -1.0e30;
+    loss_certain[c] = 0;
+    loss_locked[c] = 0;
+    loss_stopping[c] = 0;
+    loss_model[c] = null;
+  endfunction
+
+  function automatic void note_loss(int c);
+    loss_at[c] = $realtime;
+    loss_certain[c] = !stopping[c];
+    if (stopping[c])
+      loss_doubtful[c]++;
+    else
+      loss_count[c]++;
+  endfunction
+
+  // A loss shortly before a stop request may be cut off as well. A model chosen from several start candidates may
+  // have lost its lock before it was chosen.
+  function automatic void watch_losses(int c);
+    if (rst_n !== 1'b1)
+      return;
+    if (stopping[c] && !loss_stopping[c] && loss_certain[c] && stop_time[c] - loss_at[c] < LOSS_SETTLE) begin
+      loss_count[c]--;
+      loss_doubtful[c]++;
+      loss_certain[c] = 0;
+    end
+    loss_stopping[c] = stopping[c];
+    if (model[c] == null) begin
+      loss_model[c] = null;
+      loss_locked[c] = 0;
+      return;
+    end
+    if (model[c] != loss_model[c]) begin
+      loss_model[c] = model[c];
+      if (model[c].unlock_at >= 0)
+        note_loss(c);
+    end else if (loss_locked[c] && !model[c].locked)
+      note_loss(c);
+    loss_locked[c] = model[c].locked;
+  endfunction
+
+  initial
+    for (int c = 0; c < 4; c++)
+      forget_losses(c);
+
+  always @(negedge rst_n)
+    for (int c = 0; c < 4; c++)
+      forget_losses(c);
+
+  for (genvar c = 0; c < 4; c++) begin : g_loss_watch
+    always @(posedge clk_smp[c])
+      watch_losses(c);
+  end
+
+  // A read long enough after the last loss settles every doubtful one.
+  task automatic read_losses(input int c, input string what);
+    logic [15:0] value;
+    int least;
+    real asked_at;
+    least = loss_count[c];
+    asked_at = $realtime;
+    ring_read(c + 1, 8'h07, value);
+    if ($isunknown(value) || value < least || value > loss_count[c] + loss_doubtful[c])
+      error($sformatf("ring: channel %0d losses read %h %s, expected %0d%s", c, value, what, least,
+                      loss_doubtful[c] > 0 ? $sformatf(" to %0d", loss_count[c] + loss_doubtful[c]) : ""));
+    else if (loss_at[c] < asked_at - LOSS_SETTLE) begin
+      loss_count[c] = int'(value);
+      loss_doubtful[c] = 0;
+    end
+  endtask
+
+  task automatic check_losses(input int c, input string what);
+    for (int guard = 0; guard < 20 && $realtime < loss_at[c] + LOSS_SETTLE; guard++)
+      @(posedge clk_cfg);
+    read_losses(c, what);
+  endtask
+
+  task automatic check_loss_counters();
+    for (int c = 0; c < 4; c++)
+      check_losses(c, "at the end of the run");
+  endtask
+
+  // Any data word clears the count.
+  task automatic clear_losses(input int node);
+    ring_write(node, 8'h07, int'(random_word()));
+    for (int c = 0; c < 4; c++)
+      if (node == c + 1 || node == 7) begin
+        loss_count[c] = 0;
+        loss_doubtful[c] = 0;
+      end
+  endtask
+
+  task automatic check_settings_kept(input string what);
+    for (int c = 0; c < 4; c++) begin
+      ring_expect(c + 1, 8'h00, EXPECTED_CHANNEL_ID, $sformatf("channel %0d id %s", c, what));
+      ring_expect(c + 1, 8'h01, active_prefix, $sformatf("channel %0d prefix_len %s", c, what));
+      ring_expect(c + 1, 8'h02, active_prefix, $sformatf("channel %0d prefix_active %s", c, what));
+      ring_expect(c + 1, 8'h03, setting_thr[c], $sformatf("channel %0d thr %s", c, what));
+      ring_expect(c + 1, 8'h04, setting_xthr[c], $sformatf("channel %0d xthr %s", c, what));
+      ring_expect(c + 1, 8'h05, 16 * setting_ki[c] + setting_kp[c], $sformatf("channel %0d gains %s", c, what));
+    end
+  endtask
+
+  // Both reads come in the first clk_cfg cycle after the sample domain's reset asserts or is released.
+  task automatic stop_reading_losses(input int c, input int limit);
+    int taken;
+    stop_channel(c, limit, 1, taken);
+    read_losses(c, "in the first clk_cfg cycle after its stop");
+  endtask
+
+  task automatic restart_reading_losses(input int c);
+    int waited;
+    @(negedge clk_core);
+    pm_req[c] = 1'b1;
+    note_restart(c, rejoin_measure);
+    waited = 0;
+    while (pm_ack[c] !== 1'b1 && waited < 300) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    read_losses(c, "in the first clk_cfg cycle after its restart");
+    await_restart(c, 1);
+  endtask
+
+  // TIMED LOSSES
+  // The model's next sample from the channel ends its fourth missed symbol.
+  function automatic bit unlocks_next(int c);
+    if (model[c] == null)
+      return 0;
+    if (!model[c].locked || model[c].misses != 3 || model[c].seen)
+      return 0;
+    foreach (model[c].event_at[e])
+      if (model[c].event_at[e] == model[c].n)
+        return 0;
+    return ((model[c].phase + 65536 + model[c].drift) >>> 16) >= model[c].nsym;
+  endfunction
+
+  function automatic bit model_locked(int c);
+    if (model[c] == null)
+      return 0;
+    return model[c].locked;
+  endfunction
+
+  function automatic bit in_last_miss(int c);
+    if (model[c] == null)
+      return 0;
+    return model[c].locked && model[c].misses == 3;
+  endfunction
+
+  task automatic await_lock(input int c, input real limit_symbols);
+    int waited;
+    int limit;
+    limit = $rtoi(limit_symbols * period_cycles(active_prefix));
+    waited = 0;
+    while (!model_locked(c) && waited < limit) begin
+      wait_cycles(16);
+      waited += 16;
+    end
+    if (!model_locked(c))
+      error($sformatf("channel %0d: the model did not lock within %0.1f symbols", c, limit_symbols));
+  endtask
+
+  task automatic await_last_miss(input int c);
+    for (int guard = 0; guard < 8 * 1400 && !unlocks_next(c); guard++)
+      @(posedge clk_smp[c]);
+    if (!unlocks_next(c))
+      error($sformatf("channel %0d: no fourth missed symbol came", c));
+  endtask
+
+  // Called at a sample edge, this holds back the channel's next sample so that, if it unlocks the channel, the
+  // loss request rises within half a sample period of the given time.
+  function automatic void hold_next_sample(int c, real request_at);
+    int held;
+    held = $rtoi((request_at - $realtime) / sample_period[c] + 0.5) - 1 - LOSS_EDGES;
+    if (held > 0)
+      source[c].pause_at[stream_count[c]] = held;
+  endfunction
+
+  function automatic real cfg_edge_after(real at);
+    return cfg_edge + $ceil((at - cfg_edge) / CFG_PERIOD) * CFG_PERIOD;
+  endfunction
+
+  // The clear's data word reaches the channel's node late cycles after the clk_cfg edge at which a loss counts. The
+  // loss request is aimed midway between the edges LOSS_SYNC and LOSS_SYNC - 1 cycles before that edge, and the
+  // word passes the top's node and c channel nodes first. A clear in the same cycle as the loss (0) or before it
+  // (-1) leaves a count of 1, and one after it (1) leaves 0.
+  task automatic clear_meets_loss(input int c, input int late);
+    real counts_at;
+    logic [15:0] back;
+    await_lock(c, 4);
+    check_losses(c, "before a clear that meets a loss");
+    source[c].noise_only = 1;
+    await_last_miss(c);
+    counts_at = cfg_edge_after($realtime + (c + 4) * CFG_PERIOD);
+    hold_next_sample(c, counts_at - (LOSS_SYNC - 0.5) * CFG_PERIOD);
+    while ($realtime < counts_at + (late - c - 3.5) * CFG_PERIOD - 1.0)
+      @(negedge clk_cfg);
+    ring_access(1'b1, c + 1, 8'h07, 16'(random_word()), 0, back);
+    loss_count[c] = late > 0 ? 0 : 1;
+    loss_doubtful[c] = 0;
+    check_losses(c, $sformatf("after a clear %0d clk_cfg cycles after a loss", late));
+    source[c].noise_only = 0;
+  endtask
+
+  // The channel carries noise and its stop is asked for in the fourth missed symbol, so it finishes that symbol and
+  // its sample domain is reset just after the loss, with the loss request still high. The request is made to rise
+  // just after a clk_cfg edge, which leaves the most time before its acknowledge. The count may take the loss once
+  // or not at all, and the restart adds nothing.
+  task automatic loss_at_stop(input int c);
+    int counted;
+    check_losses(c, "before a loss at its stop");
+    counted = loss_count[c];
+    source[c].noise_only = 1;
+    for (int guard = 0; guard < 1000 && !in_last_miss(c); guard++)
+      wait_cycles(16);
+    wait_cycles(100);
+    fork
+      stop_symbol_end(c, 1);
+      begin
+        await_last_miss(c);
+        hold_next_sample(c, cfg_edge_after($realtime + 2 * CFG_PERIOD) + sample_period[c] / 2.0 + 1.0);
+      end
+    join
+    read_losses(c, "in the first clk_cfg cycle after a stop that met a loss");
+    wait_symbols(0.5);
+    check_losses(c, "while stopped after a loss at its stop");
+    $display("channel %0d: the loss at its stop was %0s", c,
+             loss_doubtful[c] == 0 && loss_count[c] > counted ? "counted" : "not counted");
+    source[c].noise_only = 0;
+    restart_reading_losses(c);
+    wait_bond(4'hF, 8);
+    check_losses(c, "after a restart that followed a loss at its stop");
+  endtask
+
+  // Channel 1 lost its signal once and channel 0 its timing. Channel 1 loses its signal again and is stopped and
+  // restarted long after that loss. Channel 3 is stopped and restarted while locked. Then the counts are cleared by
+  // channel 1's own write and by a broadcast.
+  task automatic unlocked_losses();
+    for (int c = 0; c < 4; c++)
+      check_losses(c, "after the signal and the timing were lost");
+    if (loss_count[0] == 0 || loss_count[1] == 0)
+      error("channels 0 and 1 were expected to have lost their lock");
+
+    // SECOND LOSS, THEN STOP AND RESTART
+    source[1].noise_only = 1;
+    wait_unlocked(1, 7);
+    check_losses(1, "after a second loss");
+    wait_symbols(0.5);
+    stop_reading_losses(1, UNLOCKED_STOP);
+    wait_symbols(1);
+    check_losses(1, "while stopped");
+    source[1].noise_only = 0;
+    restart_reading_losses(1);
+    wait_bond(4'b1011, 8);
+    check_losses(1, "after its restart");
+
+    // STOP AND RESTART WHILE LOCKED
+    stop_symbol_end(3, 1);
+    read_losses(3, "in the first clk_cfg cycle after a stop while locked");
+    restart_reading_losses(3);
+    wait_bond(4'b1011, 6);
+
+    // CLEARS
+    clear_losses(2);
+    check_losses(1, "after a write to its own address 0x07");
+    check_losses(0, "after a write to channel 1's address 0x07");
+    if (loss_count[0] == 0)
+      error("channel 0 kept no loss to show that another node's clear leaves it");
+    clear_losses(7);
+    for (int c = 0; c < 4; c++)
+      check_losses(c, "after a broadcast write to address 0x07");
+    check_settings_kept("after the clears");
+  endtask
+
+  // The ring reset clears the counts, and a read in the first clk_cfg cycle after it shows 0. The channel is first
+  // restarted pinned, so that its model knows the group phase that places its last peak before the noise.
+  task automatic ring_reset_clears_losses(input int c);
+    stop_symbol_end(c, 1);
+    start_channel(c, 1);
+    wait_bond(4'hF, 6);
+    source[c].noise_only = 1;
+    wait_unlocked(c, 7);
+    check_losses(c, "before a chip reset");
+    if (loss_count[c] == 0)
+      error($sformatf("channel %0d kept no loss for the chip reset to clear", c));
+    stop_all();
+    source[c].noise_only = 0;
+    wait_cycles(delay_cycles(active_prefix) + BEATS + 100);
+    @(negedge clk_core);
+    rst_n = 1'b0;
+    wait_cycles(10);
+    @(negedge clk_cfg);
+    #(random_fraction() * CFG_PERIOD / 4.0);
+    rst_n = 1'b1;
+    @(negedge clk_cfg);
+    read_losses(c, "in the first clk_cfg cycle after the ring reset");
+    for (int other = 0; other < 4; other++)
+      if (other != c)
+        read_losses(other, "after the ring reset");
+  endtask
+
   int most_rejoin;
 
   // A boundary lies the readout's delay and BEAT_LEAD cycles before the first beat of its index.
@@ -1732,6 +2057,7 @@
       if (candidates[c].size() > 0 || window_last[c] >= 0)
         error($sformatf("channel %0d: the start-sample candidates were still open at the end", c));
     check_drop_counters();
+    check_loss_counters();
     $display("readout starts: %0d checked, at most %0.1f ns after the earliest edge allowed, %0d placements on a free-running boundary",
              starts_checked, start_late_most, placements_inside);
     if (dated_index >= 0)
@@ -1929,6 +2255,10 @@
     source[3].noise_only = 0;
     wait_bond(4'hF, 8);
     wait_symbols(1);
+    clear_meets_loss(1, 0);
+    clear_meets_loss(1, 1);
+    clear_meets_loss(1, -1);
+    wait_bond(4'hF, 8);
     finish_run("");
   endtask
 
@@ -2132,6 +2462,7 @@
     source[0].pause_rate = 0;
     wait_bond(4'b1011, 8);
     wait_symbols(1);
+    unlocked_losses();
 
     // PREFIXES JUST BELOW THE THRESHOLD
     dim_prefixes(2);
@@ -2253,6 +2584,7 @@
     ring_write(0, 8'h08, 0);
     ring_expect(0, 8'h08, 0, "drops of channel 0 after a write");
     drops_seen[0] = 0;
+    loss_at_stop(0);
     finish_run("");
   endtask
 
@@ -2410,14 +2742,14 @@
     ring_expect(0, 8'h0C, 0, "top unmapped 0C");
     ring_expect(0, 8'hFF, 0, "top unmapped FF");
     for (int c = 0; c < 4; c++) begin
-      ring_expect(c + 1, 8'h00, CHANNEL_ID, "channel id");
+      ring_expect(c + 1, 8'h00, EXPECTED_CHANNEL_ID, "channel id");
       ring_expect(c + 1, 8'h01, 64, "channel prefix_len");
       ring_expect(c + 1, 8'h02, 64, "channel prefix_active");
       ring_expect(c + 1, 8'h03, THR_RESET, "channel thr");
       ring_expect(c + 1, 8'h04, 3 * PREAMBLE_TAPS / 4, "channel xthr");
       ring_expect(c + 1, 8'h05, 16'hE2, "channel gains");
       ring_expect(c + 1, 8'h06, 0, "channel status");
-      ring_expect(c + 1, 8'h07, 0, "channel unmapped 07");
+      ring_expect(c + 1, 8'h07, 0, "channel losses");
       ring_expect(c + 1, 8'h08, 0, "channel unmapped 08");
       ring_expect(c + 1, 8'hFF, 0, "channel unmapped FF");
     end
@@ -2448,9 +2780,9 @@
     ring_expect(0, 8'h02, 64, "top prefix_active after a write");
     ring_expect(0, 8'h03, 0, "top status after a write");
     ring_expect(0, 8'h05, 0, "top unmapped 05 after a write");
-    ring_expect(2, 8'h00, CHANNEL_ID, "channel 1 id after a write");
+    ring_expect(2, 8'h00, EXPECTED_CHANNEL_ID, "channel 1 id after a write");
     ring_expect(2, 8'h06, 0, "channel 1 status after a write");
-    ring_expect(2, 8'h07, 0, "channel 1 unmapped 07 after a write");
+    ring_expect(2, 8'h07, 0, "channel 1 losses after a write");
 
     // PREFIX LENGTH
     ring_write(7, 8'h01, 100);
@@ -2804,6 +3136,7 @@
     $display("chip reset at %0.1f ns: channel %0d stopped, pm_ack %b", $realtime, stopped_channel, pm_ack[stopped_channel]);
     reset_in_traffic($sformatf("with channel %0d stopped", stopped_channel));
     rejoin_after_reset(stopped_channel);
+    ring_reset_clears_losses(1);
     finish_run($sformatf(", pm_ack at most %0.1f cycles after a release, rejoin %0d symbols", release_restart_most, most_rejoin));
   endtask
 
