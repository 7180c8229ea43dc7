module ditchling_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ditchling_pkg::*;

  localparam real CORE_PERIOD = 10.0;
  localparam real CFG_PERIOD = 40.0;
  localparam real SAMPLE_PERIOD = 9.765625;
  localparam int CAPACITY = 120000;
  localparam int BEATS = PAIRS_PER_SYMBOL;
  localparam int REQUIRED = 0;
  localparam int OPTIONAL = 1;
  localparam int FORBIDDEN = 2;
  localparam int CANDIDATES = 19;
  localparam int CANDIDATE_STEP = 7;       // covers every group phase of six
  localparam int RING_LATENCY = 6;
  localparam int WORKLOAD_CYCLES = 50000;
  localparam int UNLOCKED_STOP = 60;       // cycles from pm_req low to pm_ack low without a symbol to finish
  localparam int RELEASE_RESTART = 20;     // cycles from a chip reset release to pm_ack high with pm_req high
  localparam real CHAIN_CYCLES = 8.0;      // a readout held up by the one before starts within this
  localparam int WRITE_SAMPLES = 2;        // port edge of a pair's later sample to its FIFO write
  localparam int CORRIDOR_CYCLES = 3;      // pointer capture to the aligner's corridor register
  localparam int VALID_CYCLES = 6;         // readout start to the first edge that samples out_valid high
  localparam int THR_RESET = 12;
  localparam int PLACING_LEAD = 16;       // samples by which one channel's transmitter leads to place a bond

  // CLOCKS AND RESET
  logic clk_smp [4];
  logic clk_core;
  logic clk_cfg;
  logic rst_n;
  real sample_period [4];
  real sample_phase [4];
  real core_phase;
  real cfg_phase;
  bit clocks_on = 1'b0;
  bit sample_clocks_held = 1'b0;          // clocks stop low and keep their phase
  bit clocks_held = 1'b0;
  real released_at = 0.0;                 // last rise of rst_n
  real release_restart_most = 0.0;        // core cycles from a release to a pm_ack that followed it

  always @(posedge rst_n)
    released_at = $realtime;

  for (genvar c = 0; c < 4; c++) begin : g_sample_clock
    initial begin
      clk_smp[c] = 1'b0;
      wait (clocks_on);
      #(sample_phase[c]);
      forever begin
        #(sample_period[c] / 2.0);
        if (clk_smp[c] || !(sample_clocks_held || clocks_held))
          clk_smp[c] = ~clk_smp[c];
      end
    end
  end

  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    #(core_phase);
    forever begin
      #(CORE_PERIOD / 2.0);
      if (clk_core || !clocks_held)
        clk_core = ~clk_core;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    wait (clocks_on);
    #(cfg_phase);
    forever begin
      #(CFG_PERIOD / 2.0);
      if (clk_cfg || !clocks_held)
        clk_cfg = ~clk_cfg;
    end
  end

  // DESIGN
  logic [15:0] smp_i [4];
  logic [15:0] smp_q [4];
  logic smp_valid [4];
  logic [255:0] out_data;
  logic out_valid;
  logic out_ready;
  logic [3:0] out_mask;
  logic [7:0] out_symbol;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [3:0] pm_req;
  logic [3:0] pm_ack;
  logic test_mode;
  logic [43:0] scan_out;

  ditchling_sync dut (
    .clk_smp0       (clk_smp[0]),
    .clk_smp1       (clk_smp[1]),
    .clk_smp2       (clk_smp[2]),
    .clk_smp3       (clk_smp[3]),
    .smp0_i         (smp_i[0]),
    .smp0_q         (smp_q[0]),
    .smp0_valid     (smp_valid[0]),
    .smp1_i         (smp_i[1]),
    .smp1_q         (smp_q[1]),
    .smp1_valid     (smp_valid[1]),
    .smp2_i         (smp_i[2]),
    .smp2_q         (smp_q[2]),
    .smp2_valid     (smp_valid[2]),
    .smp3_i         (smp_i[3]),
    .smp3_q         (smp_q[3]),
    .smp3_valid     (smp_valid[3]),
    .clk_core       (clk_core),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_mask       (out_mask),
    .out_symbol     (out_symbol),
    .clk_cfg        (clk_cfg),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pm_req         (pm_req),
    .pm_ack         (pm_ack),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (44'h0),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string test_name;
  int seed;
  bit verbose;
  int trace_channel;
  int traced_peaks;
  int errors;
  int error_lines;
  real watchdog_ns;
  longint unsigned random_state;

  function automatic void error(string text);
    errors++;
    if (error_lines < 25) begin
      error_lines++;
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return int'((random_state * 64'd2685821657736338717) >> 32);
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic real random_fraction();
    return real'(random_word()) / 4294967296.0;
  endfunction

  // BOND SETTINGS
  int active_prefix;                      // prefix in use by every node and the symbol counter
  int setting_thr [4];
  int setting_xthr [4];
  int setting_kp [4];
  int setting_ki [4];

  function automatic real period_cycles(int prefix);
    return real'(1024 + prefix) * 125.0 / 128.0;
  endfunction

  function automatic int window_cycles(int prefix);
    return prefix + WINDOW_BASE;
  endfunction

  function automatic int delay_cycles(int prefix);
    return window_cycles(prefix) + READOUT_BASE;
  endfunction

  // SAMPLE STREAMS
  sample_source source [4];
  bit sources_ready = 1'b0;
  bit hold_valid [4];
  int stream_count [4];
  int accepted [4];
  int unsigned accepted_word [4][CAPACITY];
  real accepted_time [4][CAPACITY];       // clk_smp edge at which the port takes the sample
  int accepted_stream [4][CAPACITY];
  int lead [4];                           // noise samples ahead of each transmitter's first symbol
  bit preamble_on_start [4];
  bit marginal_on_start [4];              // that preamble scores exactly the threshold
  bit near_miss_on_start [4];             // or the even score just below it
  bit split_on_start [4];                 // or the threshold, tied on the next sample
  int preamble_symbol [4];                // symbol that carries the start preamble
  bit early_match_on_start [4];
  bit dim_on_start [4];                   // prefixes whose apex lies just below the threshold
  int valid_from [4];                     // stream sample from which valid may rise
  bit arm_on_slope [4];

  // MODELS
  channel_model model [4];
  int model_base [4];
  int harvested [4];
  bit pin_start [4];
  channel_model candidates [4][$];
  int candidate_base [4][$];
  int window_first [4];
  int window_last [4];

  typedef struct {
    int start;                            // accepted index of the first prefix sample
    int body;                             // accepted index of the first body sample
    int prefix;
    int symbol;                           // transmitted symbol, -1 misaligned, -2 not known yet
    bit consumed;
    bit stopped;
    real stop_time;
    bit unlocked_at_stop;
    int generation;                       // restarts of the channel before this symbol
    bit after_gap;                        // the channel skipped the symbol before it
  } record_t;

  record_t records [4][$];
  bit stopping [4];
  real stop_time [4];
  int generation [4];
  int symbols_checked [4];
  int shifted_symbols [4];                // written a few samples off the transmitted start
  int filled_symbol [4];
  int filled_generation [4];
  int drops_seen [4];
  int held_stops [4];                     // stops that had to wait for a begun symbol
  int restarts_done;

  function automatic channel_model new_model(int c);
    channel_model made;
    made = new(active_prefix, setting_thr[c], setting_xthr[c], setting_kp[c], setting_ki[c]);
    return made;
  endfunction

  function automatic void harvest(int c);
    record_t entry;
    while (harvested[c] < model[c].written.size()) begin
      entry.start = model_base[c] + model[c].written[harvested[c]];
      entry.prefix = model[c].prefix;
      entry.body = entry.start + entry.prefix;
      entry.symbol = -2;
      entry.consumed = 0;
      entry.stopped = stopping[c];
      entry.stop_time = stop_time[c];
      entry.unlocked_at_stop = 0;
      entry.generation = generation[c];
      entry.after_gap = 0;
      records[c].push_back(entry);
      harvested[c]++;
    end
  endfunction

  function automatic void open_candidates(int c, int last);
    channel_model made;
    for (int i = 0; i < CANDIDATES; i++) begin
      made = new_model(c);
      for (int a = window_first[c] + i * CANDIDATE_STEP; a <= last; a++)
        made.step(accepted_word[c][a]);
      candidates[c].push_back(made);
      candidate_base[c].push_back(window_first[c] + i * CANDIDATE_STEP);
    end
    window_last[c] = -1;
  endfunction

  // The channel's first counted sample is not visible at the ports, so several
  // start samples are modelled and must agree before one model is kept.
  function automatic void resolve_candidates(int c);
    channel_model first;
    bit settled;
    bit agree;
    first = candidates[c][0];
    settled = (first.written.size() > 0 && first.n >= first.written[0] + 400) || first.n >= 4 * first.nsym;
    if (!settled)
      return;
    agree = 1;
    for (int i = 1; i < candidates[c].size(); i++) begin
      if (candidates[c][i].written.size() != first.written.size() || candidates[c][i].locked != first.locked)
        agree = 0;
      else
        for (int w = 0; w < first.written.size(); w++)
          if (candidates[c][i].written[w] + candidate_base[c][i] != first.written[w] + candidate_base[c][0])
            agree = 0;
    end
    if (!agree)
      error($sformatf("channel %0d: the model's symbols depend on which sample the channel counts first", c));
    model[c] = first;
    model_base[c] = candidate_base[c][0];
    note_counted_from(c);
    harvested[c] = 0;
    traced_peaks = 0;
    candidates[c].delete();
    candidate_base[c].delete();
    harvest(c);
  endfunction

  function automatic string stream_place(int c, int a);
    return $sformatf("stream %0d (symbol %0d phase %0d)", accepted_stream[c][a], source[c].symbol_of[accepted_stream[c][a]],
                     source[c].phase_of[accepted_stream[c][a]]);
  endfunction

  function automatic void trace(int c, int a);
    if (model[c].applied)
      $display("trace %0d: event applied at %s, error %0d, drift now %0d", c, stream_place(c, a), model[c].applied_error, model[c].drift);
    if (model[c].peaks.size() > traced_peaks) begin
      traced_peaks = model[c].peaks.size();
      $display("trace %0d: peak declared at %s", c, stream_place(c, model_base[c] + model[c].peaks[$]));
    end
    if (model[c].start_next)
      $display("trace %0d: start marked for the sample after %s, locked %0d, in body %0d", c, stream_place(c, a), model[c].locked, model[c].in_body);
  endfunction

  function automatic void feed_models(int c, int a, int unsigned word);
    if (pin_start[c]) begin
      model[c] = new_model(c);
      model_base[c] = a;
      note_counted_from(c);
      harvested[c] = 0;
      pin_start[c] = 0;
      traced_peaks = 0;
    end
    if (model[c] != null) begin
      model[c].step(word);
      if (c == trace_channel)
        trace(c, a);
      harvest(c);
    end
    if (window_last[c] >= 0) begin
      if (a >= window_last[c])
        open_candidates(c, a);
    end else if (candidates[c].size() > 0) begin
      for (int i = 0; i < candidates[c].size(); i++)
        candidates[c][i].step(word);
      resolve_candidates(c);
    end
  endfunction

  function automatic void take_sample(int c, int unsigned word);
    int a;
    a = accepted[c];
    if (a >= CAPACITY)
      $fatal(1, "BENCH FAIL: sample log of channel %0d is full", c);
    accepted_word[c][a] = word;
    accepted_time[c][a] = $realtime + sample_period[c] / 2.0;
    accepted_stream[c][a] = stream_count[c];
    accepted[c] = a + 1;
    feed_models(c, a, word);
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_samples
    int unsigned word;
    bit valid;

    initial begin
      smp_i[c] = 16'h0;
      smp_q[c] = 16'h0;
      smp_valid[c] = 1'b0;
    end

    // Inputs change at the falling edge and outputs are taken at the rising edge, so
    // no result depends on the order of events behind a gated clock.
    // A gap holds the stream for a cycle and drives junk beside the low valid.
    always @(negedge clk_smp[c]) begin
      if (sources_ready) begin
        valid = !hold_valid[c] && stream_count[c] >= valid_from[c];
        if (valid && source[c].pause(stream_count[c])) begin
          word = int'(source[c].draw() >> 32);
          valid = 0;
        end else begin
          word = source[c].sample(stream_count[c]);
          if (valid)
            take_sample(c, word);
          stream_count[c]++;
        end
        smp_i[c] = word[15:0];
        smp_q[c] = word[31:16];
        smp_valid[c] = valid;
      end
    end
  end

  // RECORD STATE
  // The transmitted symbol whose body start lies nearest to a written symbol's first
  // body sample, within a few hundred samples, or -1.
  function automatic int nearest_symbol(int c, int t, output int offset);
    int j;
    int best;
    int distance;
    best = -1;
    offset = 0;
    j = source[c].symbol_of[t];
    for (int back = t; j < 0 && back > 0 && back > t - 4096; back--)
      j = source[c].symbol_of[back];
    for (int candidate = j - 1; candidate <= j + 1; candidate++)
      if (candidate >= 0 && source[c].body_start(candidate) >= 0) begin
        distance = t - source[c].body_start(candidate);
        if (distance >= -200 && distance <= 200 && (best < 0 || (distance < 0 ? -distance : distance) < (offset < 0 ? -offset : offset))) begin
          best = candidate;
          offset = distance;
        end
      end
    return best;
  endfunction

  function automatic void fill_symbol(int c, int i);
    int t;
    int j;
    int offset;
    if (records[c][i].symbol != -2 || records[c][i].consumed || records[c][i].body >= accepted[c])
      return;
    t = accepted_stream[c][records[c][i].body];
    j = nearest_symbol(c, t, offset);
    if (j >= 0) begin
      records[c][i].symbol = j;
      if (offset != 0)
        shifted_symbols[c]++;
      if (filled_generation[c] == records[c][i].generation && filled_symbol[c] >= 0 && j != filled_symbol[c] + 1) begin
        records[c][i].after_gap = 1;
        note($sformatf("channel %0d writes symbol %0d after symbol %0d, so it must leave the bond", c, j, filled_symbol[c]));
      end
      filled_generation[c] = records[c][i].generation;
      filled_symbol[c] = j;
    end else begin
      records[c][i].symbol = -1;
      error($sformatf("channel %0d: the model writes a symbol from stream sample %0d, far from any transmitted symbol (false lock)", c, t));
    end
  endfunction

  function automatic real body_time(int c, int i);
    return (records[c][i].body < accepted[c]) ? accepted_time[c][records[c][i].body] : 1.0e30;
  endfunction

  // A stop lets the symbol whose first pair reached the bond go out, and never
  // begins a symbol after the request has crossed. Between the two either is right.
  // A symbol that follows a skipped one lands two boundaries on, so the channel
  // leaves the bond and that symbol is dropped.
  function automatic int fate(int c, int i);
    real start_at;
    real body_at;
    real stop_at;
    if (records[c][i].after_gap)
      return FORBIDDEN;
    if (!records[c][i].stopped)
      return REQUIRED;
    stop_at = records[c][i].stop_time;
    start_at = (records[c][i].start < accepted[c]) ? accepted_time[c][records[c][i].start] : 1.0e30;
    body_at = body_time(c, i);
    if (start_at > stop_at + 4.0 * sample_period[c] + 3.0 * CORE_PERIOD)
      return FORBIDDEN;
    if (body_at < stop_at - 14.0 * CORE_PERIOD && !records[c][i].unlocked_at_stop)
      return REQUIRED;
    return OPTIONAL;
  endfunction

  // A locked channel finishes every symbol whose start mark it saw before the stop,
  // even one that the bond will not take. The margin covers the synchronizer.
  function automatic bit must_finish(int c, int i);
    if (!records[c][i].stopped || records[c][i].unlocked_at_stop || records[c][i].start >= accepted[c])
      return 0;
    return accepted_time[c][records[c][i].start] < records[c][i].stop_time - 8.0 * sample_period[c];
  endfunction

  function automatic int find_symbol(int c, int j);
    for (int i = 0; i < records[c].size(); i++) begin
      fill_symbol(c, i);
      if (records[c][i].symbol == j)
        return i;
    end
    return -1;
  endfunction

  function automatic bit first_pair_matches(int c, int i, logic [63:0] pair);
    int a;
    a = records[c][i].body;
    if (a + 1 >= accepted[c])
      return 0;
    return pair === {accepted_word[c][a + 1], accepted_word[c][a]};
  endfunction

  function automatic int find_by_data(int c, logic [63:0] pair);
    for (int i = 0; i < records[c].size(); i++)
      if (!records[c][i].consumed && first_pair_matches(c, i, pair))
        return i;
    return -1;
  endfunction

  // where in the channel's samples a pair was taken from, for the report
  function automatic string locate(int c, logic [63:0] pair);
    for (int a = accepted[c] - 2; a >= 0 && a > accepted[c] - 20000; a--)
      if ({accepted_word[c][a + 1], accepted_word[c][a]} === pair)
        return $sformatf(", found at stream sample %0d, symbol %0d phase %0d", accepted_stream[c][a],
                         source[c].symbol_of[accepted_stream[c][a]], source[c].phase_of[accepted_stream[c][a]]);
    return ", found nowhere in the channel's samples";
  endfunction

  function automatic void prune_records(int c);
    while (records[c].size() > 0 && records[c][0].consumed)
      void'(records[c].pop_front());
  endfunction

  // OUTPUT MONITOR
  bit monitor_on = 1'b0;
  bit bond_known;
  int bond_formed_at;                     // index of the first readout since the bond was empty
  real bond_boundary;                     // boundary of that index
  bit steady_offsets;                     // no steering expected, so boundaries are periodic
  real most_deviation;
  int bond_offset;                        // bond index minus transmitted symbol number
  bit have_index;
  int last_index;
  int beat;
  int readout_index;
  logic [3:0] readout_mask;
  logic [7:0] readout_symbol;
  int readout_record [4];
  int beats_wrong [4];
  bit readout_started;
  real readout_valid_at;
  int readout_cycles;
  bit readout_ready_low;
  int readouts_done;
  int readouts_started;
  event readout_began;
  int readout_cycles_most;
  real readout_begin [int];
  real readout_end [int];
  int readout_channels [int];
  bit readout_was_delayed [int];
  bit held;
  logic [255:0] held_data;
  logic [3:0] held_mask;
  logic [7:0] held_symbol;

  typedef struct {
    int channel;
    real request_at;
    int first_index;
    int generation;
    bit measure;
    int rejoin;                           // bonded symbols from the request to the rejoin, -1 until measured
    int counted_from;                     // accepted index of the channel's sample 0, -1 until known
    string aim;                           // the worst-case phase that a directed restart aims at
  } restart_t;

  restart_t restart_log [$];
  string restart_aim;

  // STOP AND RESTART UNDER TRAFFIC
  // While a channel is down, from its stop request to the readout that carries it again, every beat of the
  // other channels in the mask is counted against the model, and each readout must carry every channel that
  // is up.
  bit exit_down [4];
  real exit_stop_at [4];
  real exit_restart_at [4];
  int exit_compared [4];
  int exit_least [4];                     // beats that the channels up at each readout must bring
  int exit_mismatches [4];
  int exit_readouts [4];
  int exit_cycles_most [4];
  bit exit_in_readout [4];                // the readout under way started while the channel was down

  function automatic void exit_readout_start();
    int up;
    for (int c = 0; c < 4; c++) begin
      exit_in_readout[c] = exit_down[c];
      if (!exit_down[c])
        continue;
      up = 0;
      for (int other = 0; other < 4; other++)
        if (other != c && !exit_down[other])
          up++;
      exit_readouts[c]++;
      exit_least[c] += up * BEATS;
    end
  endfunction

  function automatic void exit_count(int channel, bit wrong);
    for (int c = 0; c < 4; c++)
      if (exit_in_readout[c] && c != channel) begin
        exit_compared[c]++;
        if (wrong)
          exit_mismatches[c]++;
      end
  endfunction

  function automatic void exit_readout_end(int cycles);
    for (int c = 0; c < 4; c++)
      if (exit_in_readout[c] && cycles > exit_cycles_most[c])
        exit_cycles_most[c] = cycles;
  endfunction

  function automatic void monitor_reset();
    beat = 0;
    readout_started = 0;
    held = 0;
    bond_known = 0;
    bond_formed_at = -1;
    boundary_index = -1;
  endfunction

  // symbol k+2 of a channel is dropped when readout k still holds its slot
  function automatic int drop_rule(int c, int k, int i);
    real first_write_early;
    real first_write_late;
    real ends;
    if (!readout_end.exists(k - 2) || !readout_channels.exists(k - 2) || !readout_channels[k - 2][c])
      return 0;
    ends = readout_end[k - 2];
    first_write_early = body_time(c, i) + 4.0 * CORE_PERIOD;
    first_write_late = body_time(c, i) + 14.0 * CORE_PERIOD;
    if (first_write_late < ends - 6.0 * CORE_PERIOD)
      return 1;
    if (first_write_early > ends + 6.0 * CORE_PERIOD)
      return -1;
    return 0;
  endfunction

  function automatic void expect_absent(int k);
    int i;
    int rule;
    for (int c = 0; c < 4; c++) begin
      i = find_symbol(c, k - bond_offset);
      if (i < 0 || records[c][i].consumed)
        continue;
      records[c][i].consumed = 1;
      if (fate(c, i) != REQUIRED)
        continue;
      rule = drop_rule(c, k, i);
      if (rule >= 0) begin
        drops_seen[c]++;
        note($sformatf("index %0d: channel %0d symbol %0d dropped, its slot was read until %0.1f ns", k, c, k - bond_offset, readout_end[k - 2]));
      end else
        error($sformatf("index %0d: channel %0d symbol %0d is missing from the bond (first sample at %0.1f ns)",
                        k, c, k - bond_offset, body_time(c, i)));
    end
  endfunction

  function automatic void lost_before(int k);
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < records[c].size(); i++) begin
        fill_symbol(c, i);
        if (!records[c][i].consumed && records[c][i].symbol >= 0 && records[c][i].symbol + bond_offset < k) begin
          records[c][i].consumed = 1;
          if (fate(c, i) == REQUIRED)
            error($sformatf("channel %0d symbol %0d (first sample at %0.1f ns) was never read out", c, records[c][i].symbol, body_time(c, i)));
        end
      end
  endfunction

  function automatic void check_timing(int k);
    real earliest;
    real latest;
    real window;
    real delay;
    real low;
    real high;
    bit any;
    any = 0;
    earliest = 1.0e30;
    latest = -1.0e30;
    for (int c = 0; c < 4; c++)
      if (readout_record[c] >= 0) begin
        any = 1;
        if (body_time(c, readout_record[c]) < earliest)
          earliest = body_time(c, readout_record[c]);
        if (body_time(c, readout_record[c]) > latest)
          latest = body_time(c, readout_record[c]);
      end
    if (!any)
      return;
    window = (window_cycles(active_prefix) + 3) * CORE_PERIOD;
    delay = delay_cycles(active_prefix) * CORE_PERIOD;
    low = latest - window + delay;
    high = earliest + window + delay;
    if (readout_end.exists(k - 1) && readout_end[k - 1] + CHAIN_CYCLES * CORE_PERIOD > high)
      high = readout_end[k - 1] + CHAIN_CYCLES * CORE_PERIOD;
    if (readout_valid_at < low - CORE_PERIOD)
      error($sformatf("readout %0d started %0.1f ns before its boundary's fixed delay allows", k, low - readout_valid_at));
    if (readout_valid_at > high + CORE_PERIOD)
      error($sformatf("readout %0d started %0.1f ns after its boundary's fixed delay", k, readout_valid_at - high));
  endfunction

  // The first symbol of an empty bond places the boundary at its arrival, back-dated
  // to the sample port. With the channels' offsets steady the loop stays still, so
  // every later boundary is a whole number of periods on.
  function automatic void place_boundary(int k);
    bond_boundary = 1.0e30;
    for (int c = 0; c < 4; c++)
      if (readout_record[c] >= 0 && body_time(c, readout_record[c]) < bond_boundary)
        bond_boundary = body_time(c, readout_record[c]);
    check_boundary(k);
  endfunction

  function automatic void check_boundary(int k);
    real expected;
    real deviation;
    if (!steady_offsets || readout_end.exists(k - 1) && readout_valid_at < readout_end[k - 1] + CHAIN_CYCLES * CORE_PERIOD)
      return;
    expected = bond_boundary + (k - bond_formed_at) * period_cycles(active_prefix) * CORE_PERIOD + delay_cycles(active_prefix) * CORE_PERIOD;
    deviation = readout_valid_at - expected;
    if (k != bond_formed_at && (deviation < 0.0 ? -deviation > most_deviation : deviation > most_deviation))
      most_deviation = deviation < 0.0 ? -deviation : deviation;
    if (deviation > 6.0 * CORE_PERIOD || deviation < -6.0 * CORE_PERIOD)
      error($sformatf("readout %0d started %0.1f ns off its boundary plus the fixed delay", k, deviation));
  endfunction

  // READOUT START
  // The bench keeps the range in which the boundary of index boundary_index lies, in
  // ns, and narrows it with every readout start that its boundary decided.
  real core_edge;                         // a clk_core rising edge, for the grid
  int boundary_index;                     // -1 before the first placement seen
  int placed_index;
  real boundary_early;
  real boundary_late;
  bit inside_expected;                    // the run times a placement onto a free-running boundary
  bit stepped_in_bond;                    // a transmitter stepped while its channel stayed in the bond
  int placements_inside;
  int starts_checked;
  real start_late_most;                   // ns after the earliest edge the statement allows

  function automatic real edge_at_or_after(real t);
    return core_edge + $ceil((t - core_edge) / CORE_PERIOD - 1.0e-4) * CORE_PERIOD;
  endfunction

  // The steering moves a boundary by at most the mean deviation >>> steer. With steady
  // sample clocks a deviation is the rounding of two arrivals to the core clock plus the
  // loop's own movement since the channel joined, each under a cycle, so under two
  // cycles, and steer 4 makes that an eighth of a cycle. Otherwise, or once a channel's
  // transmitter has stepped, offset and reference each lie within the window, so a
  // deviation is under 2W and a step under W/8. No run sets steer below its reset value 4.
  function automatic real steer_step();
    if (steady_offsets && !stepped_in_bond)
      return CORE_PERIOD / 8.0;
    return (real'(window_cycles(active_prefix)) / 8.0 + 1.0 / 128.0) * CORE_PERIOD;
  endfunction

  // The placing pair's later sample is written to the FIFO WRITE_SAMPLES sample edges
  // after the port takes it, the first clk_core edge after that captures the pointer,
  // the pair is in the corridor CORRIDOR_CYCLES later, and the boundary is back-dated
  // from there by BACKDATE_CYCLES. The synchronizer may resolve on the next edge, one
  // cycle of uncertainty. Sample edges are rounded to the picosecond, so a write
  // within 5 ps before an edge counts as before it, and the next edge covers the rest.
  function automatic void place_range(int k);
    real write_at;
    real placed;
    real free_early;
    real free_late;
    placed = 1.0e30;
    for (int c = 0; c < 4; c++)
      if (readout_record[c] >= 0) begin
        write_at = accepted_time[c][records[c][readout_record[c]].body + 1] + WRITE_SAMPLES * sample_period[c];
        if (edge_at_or_after(write_at - 0.005) < placed)
          placed = edge_at_or_after(write_at - 0.005);
      end
    placed += (CORRIDOR_CYCLES - BACKDATE_CYCLES) * CORE_PERIOD;

    // Free-running boundary k - 1 was the last one marked before the placement, so it
    // lies after the placed boundary only when it fell inside the back-dating.
    if (boundary_index >= 0 && boundary_index < k) begin
      free_early = boundary_early;
      free_late = boundary_late;
      for (int m = boundary_index; m < k - 1; m++) begin
        free_early += period_cycles(active_prefix) * CORE_PERIOD - steer_step();
        free_late += period_cycles(active_prefix) * CORE_PERIOD + steer_step();
      end
      if (free_early > placed + (BACKDATE_CYCLES + 1 - period_cycles(active_prefix)) * CORE_PERIOD
          && free_late < placed + (BACKDATE_CYCLES + 1) * CORE_PERIOD) begin
        if (free_early > placed) begin
          placements_inside++;
          note($sformatf("index %0d: free-running boundary %0d fell %0.1f to %0.1f ns after the placed boundary", k, k - 1,
                         free_early - placed, free_late - placed));
        end else if (inside_expected)
          error($sformatf("index %0d: the placement was timed onto free-running boundary %0d, which lies %0.1f to %0.1f ns from it",
                          k, k - 1, free_early - placed, free_late - placed));
      end else
        error($sformatf("index %0d: free-running boundary %0d lies %0.1f to %0.1f ns from the placed boundary, not within the period before its placement",
                        k, k - 1, free_early - placed, free_late - placed));
    end
    inside_expected = 0;
    boundary_early = placed;
    boundary_late = placed + CORE_PERIOD;
    boundary_index = k;
    placed_index = k;
  endfunction

  // Readout k starts at the first edge at or after boundary k, plus D, or at the edge
  // that takes the last beat of the readout before if that is later. Readouts with an
  // empty mask are not seen here, and each takes one cycle.
  function automatic void check_start(int k);
    real start_at;
    real held_to;
    real earliest;
    real latest;
    int delay;
    bit outside;
    if (bond_formed_at == k)
      place_range(k);
    if (boundary_index < 0)
      return;
    while (boundary_index < k) begin
      boundary_early += period_cycles(active_prefix) * CORE_PERIOD - (boundary_index == placed_index ? 0.0 : steer_step());
      boundary_late += period_cycles(active_prefix) * CORE_PERIOD + (boundary_index == placed_index ? 0.0 : steer_step());
      boundary_index++;
    end
    delay = delay_cycles(active_prefix);
    held_to = -1.0e30;
    if (have_index && readout_end.exists(last_index))
      held_to = readout_end[last_index] + (k - 1 - last_index) * CORE_PERIOD;
    earliest = edge_at_or_after(boundary_early) + delay * CORE_PERIOD;
    latest = edge_at_or_after(boundary_late) + delay * CORE_PERIOD;
    if (held_to > earliest)
      earliest = held_to;
    if (held_to > latest)
      latest = held_to;
    start_at = readout_valid_at - VALID_CYCLES * CORE_PERIOD;
    starts_checked++;
    if (start_at - earliest > start_late_most)
      start_late_most = start_at - earliest;
    outside = start_at < earliest - 0.005 || start_at > latest + 0.005;
    if (outside)
      error($sformatf("readout %0d started at %0.1f ns, outside %0.1f to %0.1f ns from its boundary and the readout before", k,
                      start_at, earliest, latest));

    // A start that was not held up puts its boundary in the cycle before start - D,
    // on the grid of 1/128 cycle. A held start only bounds it from above. A start
    // outside the range tells nothing, and the range is kept for the next readout.
    if (!outside) begin
      if (start_at - delay * CORE_PERIOD < boundary_late)
        boundary_late = start_at - delay * CORE_PERIOD;
      if (start_at > held_to + 0.005 && start_at - (delay + 1) * CORE_PERIOD + CORE_PERIOD / 128.0 > boundary_early)
        boundary_early = start_at - (delay + 1) * CORE_PERIOD + CORE_PERIOD / 128.0;
    end
  endfunction

  // PORT TO BANK LATENCY
  // Of all first pairs, only the one that places the boundary of an empty bond shows its bank write at the
  // ports. The placed boundary lies the back-dating and two cycles before that write (the arrival phase is
  // taken a cycle ahead, and the bank is written a cycle after the aligner), and the next boundary follows
  // it by the period rounded up, since the loop leaves that first period unsteered. The readout of the next
  // index therefore dates the write to the cycle. The placed index's own readout can wait behind the empty
  // readout of a free-running boundary, so it only bounds the write from above.
  localparam real LATENCY_LIMIT = 12.0;
  localparam int BEAT_LEAD = 6;                       // a readout falling due to its first beat seen here
  localparam int PLACED_WRITE = BACKDATE_CYCLES + 2;  // placed boundary to the bank write of its first pair

  int dated_index;                       // placed index whose write is still to be dated, or -1
  real dated_valid_at;
  real placed_arrival [4];                // port arrival of each channel's first pair at that index, or -1
  real latency_most [4];
  int latency_count [4];
  int shared_placements;                  // placements that more than one channel could have made
  real shared_most;
  int bounded_placements;

  // The first sample of a pair, as if its second sample had followed at once: a valid gap inside the pair
  // is the source's wait, not the design's.
  function automatic real port_arrival(int c, int i);
    return accepted_time[c][records[c][i].body + 1] - sample_period[c];
  endfunction

  function automatic void note_placement(int k);
    if (dated_index >= 0)
      judge_placement(dated_valid_at - (delay_cycles(active_prefix) + BEAT_LEAD - PLACED_WRITE) * CORE_PERIOD, 0);
    dated_index = k;
    dated_valid_at = readout_valid_at;
    for (int c = 0; c < 4; c++)
      placed_arrival[c] = readout_record[c] >= 0 ? port_arrival(c, readout_record[c]) : -1.0;
  endfunction

  // Only a channel whose sample reached its port before the aligner took the placing pair can have placed.
  // With one such channel the figure is its latency; with more it bounds the placing channel's latency from
  // above and the earliest channel's from below, so a figure over the limit is a fault either way.
  function automatic void judge_placement(real write_at, bit exact);
    int first;
    int candidates;
    real latency;
    first = -1;
    candidates = 0;
    dated_index = -1;
    for (int c = 0; c < 4; c++)
      if (placed_arrival[c] >= 0.0) begin
        if (placed_arrival[c] < write_at - CORE_PERIOD)
          candidates++;
        if (first < 0 || placed_arrival[c] < placed_arrival[first])
          first = c;
      end
    if (first < 0)
      return;
    latency = (write_at - placed_arrival[first]) / CORE_PERIOD;
    if (!exact) begin
      if (latency > LATENCY_LIMIT)
        note($sformatf("the placed readout was held up and the next one not seen, so the latency of channel %0d is not known", first));
      else
        bounded_placements++;
      return;
    end
    if (latency > LATENCY_LIMIT + 1.0e-6)
      error($sformatf("channel %0d: its first pair reached the bank %0.2f core cycles after its sample port, over %0.0f", first,
                      latency, LATENCY_LIMIT));
    if (candidates > 1) begin
      shared_placements++;
      if (latency > shared_most)
        shared_most = latency;
    end else begin
      latency_count[first]++;
      if (latency > latency_most[first])
        latency_most[first] = latency;
    end
  endfunction

  function automatic void check_latency(int k);
    real write_at;
    real own_lead;
    if (k == bond_formed_at) begin
      note_placement(k);
      return;
    end
    if (dated_index < 0)
      return;
    own_lead = (delay_cycles(active_prefix) + BEAT_LEAD - PLACED_WRITE) * CORE_PERIOD;
    if (k != dated_index + 1 || readout_end.exists(k - 1) && readout_valid_at < readout_end[k - 1] + CHAIN_CYCLES * CORE_PERIOD) begin
      judge_placement(dated_valid_at - own_lead, 0);
      return;
    end
    write_at = readout_valid_at - $ceil(period_cycles(active_prefix)) * CORE_PERIOD - own_lead;
    if (dated_valid_at < write_at + own_lead - 0.5 * CORE_PERIOD)
      error($sformatf("readout %0d started %0.1f ns before the write of its placing pair allows", dated_index,
                      write_at + own_lead - dated_valid_at));
    judge_placement(write_at, 1);
  endfunction

  function automatic string latency_summary();
    string text;
    text = "";
    for (int c = 0; c < 4; c++)
      text = {text, latency_count[c] > 0 ? $sformatf(" %0.1f", latency_most[c]) : " -"};
    return {$sformatf("LATENCY sample port to bank write, worst per channel in core cycles:%s (limit %0.0f); ", text, LATENCY_LIMIT),
            $sformatf("%0d shared placements, worst %0.1f; %0d bounded only", shared_placements, shared_most, bounded_placements)};
  endfunction

  function automatic void start_readout();
    int k;
    int delta;
    int i;
    int rule;
    logic [63:0] pair;

    if (out_mask === 4'h0)
      error($sformatf("index %0d: a readout with an empty mask sent beats", out_symbol));
    if (!have_index)
      k = 256 + int'(out_symbol);
    else begin
      delta = (int'(out_symbol) - last_index) & 255;
      if (delta == 0) begin
        error($sformatf("index %0d read out twice", out_symbol));
        delta = 256;
      end
      k = last_index + delta;
    end

    if (!bond_known)
      for (int c = 0; c < 4 && !bond_known; c++)
        if (out_mask[c]) begin
          i = find_by_data(c, out_data[64 * c +: 64]);
          if (i >= 0) begin
            fill_symbol(c, i);
            if (records[c][i].symbol >= 0) begin
              bond_offset = k - records[c][i].symbol;
              bond_known = 1;
            end
          end
        end
    if (!bond_known) begin
      error($sformatf("index %0d: no channel's data matches a predicted symbol", k));
      bond_offset = k;
      bond_known = 1;
    end
    if (bond_formed_at < 0)
      bond_formed_at = k;

    if (have_index)
      for (int skipped = last_index + 1; skipped < k; skipped++)
        expect_absent(skipped);
    lost_before(k);

    for (int c = 0; c < 4; c++) begin
      readout_record[c] = -1;
      beats_wrong[c] = 0;
      i = find_symbol(c, k - bond_offset);
      pair = out_data[64 * c +: 64];
      if (out_mask[c]) begin
        if (i < 0 || records[c][i].consumed) begin
          i = find_by_data(c, pair);
          if (i >= 0) begin
            fill_symbol(c, i);
            error($sformatf("index %0d: channel %0d carries symbol %0d, which belongs at index %0d", k, c,
                            records[c][i].symbol, records[c][i].symbol + bond_offset));
          end else begin
            error($sformatf("index %0d: channel %0d is in the mask but no symbol of it was expected (first pair %h%s)", k, c, pair, locate(c, pair)));
            for (int r = 0; r < records[c].size(); r++)
              if (verbose)
                $display("  model symbol at stream sample %0d (phase %0d)", accepted_stream[c][records[c][r].body],
                         source[c].phase_of[accepted_stream[c][records[c][r].body]]);
          end
        end else if (fate(c, i) == FORBIDDEN)
          error($sformatf("index %0d: channel %0d symbol %0d began after its stop request and must not be read out", k, c, k - bond_offset));
        if (i >= 0) begin
          records[c][i].consumed = 1;
          readout_record[c] = i;
          rule = drop_rule(c, k, i);
          if (rule > 0)
            error($sformatf("index %0d: channel %0d wrote its symbol into a slot still being read, yet it was not dropped", k, c));
        end
      end else if (i >= 0 && !records[c][i].consumed) begin
        records[c][i].consumed = 1;
        if (fate(c, i) == REQUIRED) begin
          rule = drop_rule(c, k, i);
          if (rule >= 0) begin
            drops_seen[c]++;
            note($sformatf("index %0d: channel %0d symbol %0d dropped, its slot was read until %0.1f ns", k, c, k - bond_offset, readout_end[k - 2]));
          end else
            error($sformatf("index %0d: channel %0d symbol %0d is masked (first sample at %0.1f ns)", k, c, k - bond_offset, body_time(c, i)));
        end
      end
    end

    foreach (restart_log[r])
      if (restart_log[r].first_index < 0 && readout_record[restart_log[r].channel] >= 0
          && records[restart_log[r].channel][readout_record[restart_log[r].channel]].generation == restart_log[r].generation) begin
        restart_log[r].first_index = k;
        exit_down[restart_log[r].channel] = 0;
      end
    exit_readout_start();

    check_timing(k);
    check_start(k);
    if (bond_formed_at == k)
      place_boundary(k);
    else
      check_boundary(k);
    check_latency(k);
    if (verbose) begin
      $display("readout %0d at %0.1f ns, mask %b", k, readout_valid_at, out_mask);
      for (int c = 0; c < 4; c++)
        if (readout_record[c] >= 0)
          $display("  channel %0d symbol %0d, first sample at %0.1f ns", c, records[c][readout_record[c]].symbol, body_time(c, readout_record[c]));
    end
    readout_index = k;
    readouts_started++;
    -> readout_began;
    readout_mask = out_mask;
    readout_symbol = out_symbol;
    readout_begin[k] = readout_valid_at;
    readout_channels[k] = int'(out_mask);
    readout_was_delayed[k] = readout_end.exists(k - 1) && readout_valid_at < readout_end[k - 1] + CHAIN_CYCLES * CORE_PERIOD;
    have_index = 1;
    last_index = k;
  endfunction

  function automatic void check_beat();
    logic [63:0] expected;
    logic [63:0] got;
    int a;
    if (beat > 0 && (out_mask !== readout_mask || out_symbol !== readout_symbol))
      error($sformatf("index %0d beat %0d: mask or index changed within the symbol (%b, %0d)", readout_index, beat, out_mask, out_symbol));
    for (int c = 0; c < 4; c++) begin
      got = out_data[64 * c +: 64];
      if (readout_mask[c] && readout_record[c] >= 0) begin
        a = records[c][readout_record[c]].body + 2 * beat;
        expected = {accepted_word[c][a + 1], accepted_word[c][a]};
        exit_count(c, got !== expected);
        if (got !== expected) begin
          if (beats_wrong[c] == 0)
            error($sformatf("index %0d beat %0d channel %0d: expected %h, got %h", readout_index, beat, c, expected, got));
          beats_wrong[c]++;
        end
      end else if (!readout_mask[c] && got !== 64'h0) begin
        if (beats_wrong[c] == 0)
          error($sformatf("index %0d beat %0d channel %0d: masked channel carries %h", readout_index, beat, c, got));
        beats_wrong[c]++;
      end
    end
  endfunction

  always @(posedge clk_core) begin
    core_edge = $realtime;
    if (rst_n !== 1'b1) begin
      monitor_reset();
      if (monitor_on && out_valid !== 1'b0)
        error("out_valid is not low during chip reset");
    end else if (monitor_on) begin
      if ($isunknown(out_valid))
        error("out_valid is unknown");
      if (held && (out_valid !== 1'b1 || out_data !== held_data || out_mask !== held_mask || out_symbol !== held_symbol))
        error("a beat changed or was withdrawn before it was taken");
      held = (out_valid === 1'b1 && out_ready === 1'b0);
      held_data = out_data;
      held_mask = out_mask;
      held_symbol = out_symbol;

      if (out_valid === 1'b1 && !readout_started) begin
        readout_started = 1;
        readout_valid_at = $realtime;
        readout_cycles = 0;
        readout_ready_low = 0;
      end
      if (readout_started) begin
        readout_cycles++;
        if (out_ready !== 1'b1)
          readout_ready_low = 1;
      end

      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        if (beat == 0)
          start_readout();
        check_beat();
        beat++;
        if (beat == BEATS) begin
          for (int c = 0; c < 4; c++) begin
            if (readout_record[c] >= 0)
              symbols_checked[c]++;
            if (beats_wrong[c] > 1)
              error($sformatf("index %0d channel %0d: %0d of %0d beats were wrong", readout_index, c, beats_wrong[c], BEATS));
          end
          readout_end[readout_index] = $realtime;
          if (!readout_ready_low && readout_cycles > readout_cycles_most)
            readout_cycles_most = readout_cycles;
          exit_readout_end(readout_cycles);
          readouts_done++;
          beat = 0;
          readout_started = 0;
          for (int c = 0; c < 4; c++)
            prune_records(c);
        end
      end
    end
  end

  // POWER HANDSHAKE
  // pm_ack may move only to a level that pm_req has shown at a core edge since its last move or the chip
  // reset, so a restart or a stop that nobody asked for fails here in every run. Keep every process that waits
  // on rst_n above MAIN: the sign-off's simulator loses the design's reset edge when such a process, declared
  // after the one that drives rst_n, waits again in the time step of the assignment.
  bit asked_run [4];
  bit asked_stop [4];
  logic [3:0] ack_before;

  always @(posedge clk_core or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      asked_run = '{default: 1'b0};
      asked_stop = '{default: 1'b0};
      ack_before = 4'h0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (monitor_on && ack_before[c] !== 1'b1 && pm_ack[c] === 1'b1 && !asked_run[c])
          error($sformatf("channel %0d: pm_ack rose, but pm_req has been low at every core edge since pm_ack fell or the chip reset released", c));
        if (monitor_on && ack_before[c] === 1'b1 && pm_ack[c] !== 1'b1 && !asked_stop[c])
          error($sformatf("channel %0d: pm_ack fell, but pm_req has been high at every core edge since pm_ack rose", c));
        if (pm_ack[c] !== ack_before[c]) begin
          asked_run[c] = 0;
          asked_stop[c] = 0;
        end
        if (pm_req[c] === 1'b1)
          asked_run[c] = 1;
        else
          asked_stop[c] = 1;
      end
      ack_before = pm_ack;
    end
  end

  // OUT_READY
  int ready_mode;                         // 0 high, 1 random, 2 held low
  int ready_burst;

  initial out_ready = 1'b0;

  always @(negedge clk_core) begin
    case (ready_mode)
      0: out_ready = 1'b1;
      1: begin
        if (ready_burst > 0) begin
          ready_burst--;
          out_ready = 1'b0;
        end else if (random_below(100) < 2) begin
          ready_burst = 1 + random_below(5);
          out_ready = 1'b0;
        end else
          out_ready = random_below(100) >= 10;
      end
      default: out_ready = 1'b0;
    endcase
  end

  // REGISTER RING
  logic [15:0] ring_words [$];
  real ring_word_at [$];
  bit ring_busy;
  bit ring_latency_wrong;                 // reported once a run

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0;
  end

  always @(posedge clk_cfg) begin
    if (rst_n !== 1'b1) begin
      if (monitor_on && ring_out_valid !== 1'b0)
        error("ring_out_valid is not low during chip reset");
    end else if (monitor_on) begin
      if ($isunknown(ring_out_valid))
        error("ring_out_valid is unknown");
      else if (ring_out_valid) begin
        ring_words.push_back(ring_out_data);
        ring_word_at.push_back($realtime);
      end
    end
  end

  function automatic logic [15:0] header_after_ring(logic [15:0] header);
    int node;
    node = int'(header[14:12]);
    for (int c = 0; c < 4; c++)
      if (node >= 1 && node <= 6)
        node--;
    return {header[15], 3'(node), header[11:0]};
  endfunction

  task automatic ring_access(input bit write, input int node, input int address, input logic [15:0] data, input int gap,
                             output logic [15:0] data_back);
    logic [15:0] header;
    logic [15:0] header_back;
    real sent_at;
    int waited;
    header = {write, 3'(node), 4'h0, 8'(address)};
    while (ring_busy)
      @(posedge clk_cfg);
    ring_busy = 1;
    if (ring_words.size() != 0) begin
      error($sformatf("the ring returned %0d words that no request sent", ring_words.size()));
      ring_words.delete();
      ring_word_at.delete();
    end
    @(negedge clk_cfg);
    sent_at = $realtime;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    repeat (gap) begin
      @(negedge clk_cfg);
      ring_in_valid = 1'b0;
      ring_in_data = 16'(random_word());
    end
    @(negedge clk_cfg);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    @(negedge clk_cfg);
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_words.size() < 2 && waited < 4 * RING_LATENCY + gap) begin
      @(posedge clk_cfg);
      waited++;
    end
    data_back = 16'hxxxx;
    if (ring_words.size() < 2)
      error($sformatf("ring: no answer to header %h", header));
    else begin
      if ($rtoi((ring_word_at[0] - sent_at - CFG_PERIOD / 2.0) / CFG_PERIOD + 0.5) != RING_LATENCY && !ring_latency_wrong) begin
        error($sformatf("ring: header %h came out %0.0f ns after the port took it, not %0d cycles", header, ring_word_at[0] - sent_at - CFG_PERIOD / 2.0, RING_LATENCY));
        ring_latency_wrong = 1;
      end
      header_back = ring_words.pop_front();
      data_back = ring_words.pop_front();
      void'(ring_word_at.pop_front());
      void'(ring_word_at.pop_front());
      if (header_back !== header_after_ring(header))
        error($sformatf("ring: header %h left the ring as %h, expected %h", header, header_back, header_after_ring(header)));
      if ((write || node > 4) && data_back !== data)
        error($sformatf("ring: header %h changed its data word %h to %h", header, data, data_back));
    end
    ring_busy = 0;
  endtask

  task automatic ring_write(input int node, input int address, input int value);
    logic [15:0] back;
    ring_access(1'b1, node, address, 16'(value), random_below(3), back);
  endtask

  task automatic ring_read(input int node, input int address, output logic [15:0] value);
    ring_access(1'b0, node, address, 16'(random_word()), random_below(3), value);
  endtask

  task automatic ring_expect(input int node, input int address, input int expected, input string what);
    logic [15:0] value;
    ring_read(node, address, value);
    if (value !== 16'(expected))
      error($sformatf("ring: %s (node %0d, address %h) reads %h, expected %h", what, node, address, value, 16'(expected)));
  endtask

  // POWER MANAGER
  bit rejoin_measure;

  task automatic wait_cycles(input int count);
    #(count * CORE_PERIOD);
  endtask

  task automatic wait_symbols(input real count);
    wait_cycles($rtoi(count * period_cycles(active_prefix)));
  endtask

  function automatic void note_stop(int c);
    stopping[c] = 1;
    stop_time[c] = $realtime;
    for (int i = 0; i < records[c].size(); i++)
      if (!records[c][i].consumed) begin
        records[c][i].stopped = 1;
        records[c][i].stop_time = stop_time[c];
        records[c][i].unlocked_at_stop = model[c] != null && !model[c].locked;
      end
  endfunction

  // Symbols not yet fully taken when the channel went down can never be read out,
  // and their sample numbers will be reused by the samples after the restart.
  function automatic void note_stopped(int c, bit pinned);
    for (int i = 0; i < records[c].size(); i++)
      if (!records[c][i].consumed && records[c][i].body + 2 * BEATS > accepted[c]) begin
        if ((fate(c, i) == REQUIRED || must_finish(c, i)) && rst_n === 1'b1)
          error($sformatf("channel %0d: pm_ack fell before the symbol in progress was finished", c));
        records[c][i].consumed = 1;
      end else if (!records[c][i].consumed && must_finish(c, i)
                   && accepted_time[c][records[c][i].body + 2 * BEATS - 1] > records[c][i].stop_time)
        held_stops[c]++;
    model[c] = null;
    candidates[c].delete();
    candidate_base[c].delete();
    window_last[c] = -1;
    pin_start[c] = 0;
    if (pinned)
      hold_valid[c] = 1;
  endfunction

  task automatic stop_channel(input int c, input int limit, input bit pinned, output int taken);
    @(negedge clk_core);
    pm_req[c] = 1'b0;
    note_stop(c);
    taken = 0;
    while (pm_ack[c] !== 1'b0 && taken < limit) begin
      @(posedge clk_core);
      taken++;
    end
    if (pm_ack[c] !== 1'b0)
      error($sformatf("channel %0d: pm_ack did not fall within %0d cycles of the stop request", c, limit));
    note_stopped(c, pinned);
  endtask

  // A locked channel finishes its symbol, so pm_ack may take one symbol and 40 cycles.
  task automatic stop_symbol_end(input int c, input bit pinned);
    int taken;
    stop_channel(c, $rtoi((1024 + active_prefix) * sample_period[c] / CORE_PERIOD) + 40, pinned, taken);
  endtask

  // ARMING
  // A channel that arms just after a prefix peak meets the falling side of that peak
  // first and locks a sample or two late. Where the first counted sample is not
  // known, restarts are timed so that every candidate arms clear of that slope.
  function automatic bit arming_clear(int c, int first, int last);
    int zone;
    zone = active_prefix / 4 + 8;
    void'(source[c].sample(last));
    for (int q = first; q <= last; q++)
      if (source[c].symbol_of[q] < 0 || source[c].phase_of[q] <= zone)
        return 0;
    return 1;
  endfunction

  function automatic bit arming_clear_after(int c, int earliest, int latest);
    return arming_clear(c, stream_count[c] + 1024 + active_prefix + earliest, stream_count[c] + 1024 + active_prefix + latest);
  endfunction

  task automatic wait_arming_clear(input int c, input int earliest, input int latest);
    for (int guard = 0; guard < 4000 && !arming_clear_after(c, earliest, latest); guard++)
      @(posedge clk_core);
  endtask

  // arm two to four samples after a peak, on its falling side
  task automatic wait_arming_on_slope(input int c);
    int at;
    for (int guard = 0; guard < 4000; guard++) begin
      at = stream_count[c] + 1 + 1024 + active_prefix;
      void'(source[c].sample(at));
      if (source[c].symbol_of[at] >= 0 && source[c].phase_of[at] >= 2 && source[c].phase_of[at] <= 4)
        return;
      @(posedge clk_core);
    end
    error($sformatf("channel %0d: no start on a falling slope found", c));
  endtask

  // Scores are even, so a near miss scores the even value below the threshold.
  function automatic int marginal_score(int c);
    return near_miss_on_start[c] ? (setting_xthr[c] - 1) & ~1 : setting_xthr[c];
  endfunction

  // The neighbours of a marginal preamble's window stay two below the threshold, so a
  // score one off cannot open a search on another sample.
  function automatic void check_marginal(int c, int j);
    int aligned;
    int score;
    int wanted;
    while (source[c].body_start(j) < 0)
      void'(source[c].sample(source[c].length));
    aligned = source[c].body_start(j) + PREAMBLE_TAPS - 1;
    wanted = marginal_score(c);
    for (int t = aligned - 24; t <= aligned + 24; t++) begin
      score = source[c].sign_score(t);
      if (t == aligned ? score != wanted : score > setting_xthr[c] - 2)
        error($sformatf("channel %0d: the marginal preamble window ending %0d samples from its place scores %0d", c, t - aligned, score));
    end
  endfunction

  // Pinned: sample valid stays low until the channel reports its settings loaded,
  // so the model counts from the exact first sample. Otherwise samples run on.
  task automatic start_channel(input int c, input bit pinned);
    if (!pinned)
      wait_arming_clear(c, -8, 200);
    @(negedge clk_core);
    pm_req[c] = 1'b1;
    note_restart(c, rejoin_measure);
    await_restart(c, pinned);
  endtask

  function automatic void note_restart(int c, bit measure);
    restart_t entry;
    stopping[c] = 0;
    generation[c]++;
    entry.channel = c;
    entry.generation = generation[c];
    entry.request_at = $realtime;
    entry.first_index = -1;
    entry.measure = measure;
    entry.rejoin = -1;
    entry.counted_from = -1;
    entry.aim = restart_aim;
    restart_log.push_back(entry);
  endfunction

  function automatic void note_counted_from(int c);
    foreach (restart_log[r])
      if (restart_log[r].channel == c && restart_log[r].generation == generation[c])
        restart_log[r].counted_from = model_base[c];
  endfunction

  task automatic await_restart(input int c, input bit pinned);
    int waited;
    logic [15:0] status;
    int first;
    waited = 0;
    while (pm_ack[c] !== 1'b1 && waited < 300) begin
      @(posedge clk_core);
      waited++;
    end
    if (pm_ack[c] !== 1'b1)
      error($sformatf("channel %0d: pm_ack did not rise within 300 cycles of the restart request", c));
    if (pinned) begin
      status = 16'h0;
      for (int poll = 0; poll < 40 && status[1] !== 1'b1; poll++)
        ring_read(c + 1, 8'h06, status);
      if (status[1] !== 1'b1)
        error($sformatf("channel %0d: status never showed its settings loaded", c));
      if (arm_on_slope[c])
        wait_arming_on_slope(c);
      arm_on_slope[c] = 0;
      if (early_match_on_start[c]) begin
        first = source[c].symbol_after(stream_count[c] + 2);
        source[c].rewind(first);
        valid_from[c] = source[c].length;
        source[c].add_early_match();
        early_match_on_start[c] = 0;
      end
      if (dim_on_start[c]) begin
        start_dim_prefixes(c);
        dim_on_start[c] = 0;
      end
      if (preamble_on_start[c]) begin
        first = source[c].symbol_after(stream_count[c] + 2);
        source[c].rewind(first);
        preamble_symbol[c] = first;
        if (split_on_start[c])
          source[c].split_preamble[first] = setting_xthr[c];
        else if (marginal_on_start[c] || near_miss_on_start[c]) begin
          source[c].draw_marginal_preamble(marginal_score(c), near_miss_on_start[c]);
          source[c].preamble_shift[first] = 0;
          check_marginal(c, first);
        end else
          source[c].preamble_next = 1;
        preamble_on_start[c] = 0;
        marginal_on_start[c] = 0;
        near_miss_on_start[c] = 0;
        split_on_start[c] = 0;
      end
      hold_valid[c] = 0;
      pin_start[c] = 1;
    end else begin
      window_first[c] = hold_valid[c] ? accepted[c] : accepted[c] - 4;
      window_last[c] = window_first[c] + (CANDIDATES - 1) * CANDIDATE_STEP;
      hold_valid[c] = 0;
    end
    restarts_done++;
  endtask

  // A stop withdrawn a cycle later still completes, and the restart follows it.
  task automatic stop_withdrawn(input int c);
    int waited;
    int limit;
    limit = $rtoi((1024 + active_prefix) * sample_period[c] / CORE_PERIOD) + 40;
    @(negedge clk_core);
    pm_req[c] = 1'b0;
    note_stop(c);
    @(negedge clk_core);
    pm_req[c] = 1'b1;
    waited = 0;
    while (pm_ack[c] !== 1'b0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (pm_ack[c] !== 1'b0)
      error($sformatf("channel %0d: pm_ack did not fall for a stop withdrawn at once", c));
    note_stopped(c, 1);
    note_restart(c, 0);
    await_restart(c, 1);
  endtask

  // A restart withdrawn before its acknowledge still completes, and the stop follows it. The channel is still
  // filling its delay line, so the stop ends at once and no symbol of it can reach the bond.
  task automatic restart_withdrawn(input int c);
    int waited;
    int held;
    int rose;
    logic [15:0] status;
    @(negedge clk_core);
    pm_req[c] = 1'b1;
    note_restart(c, 0);
    held = 1 + random_below(7);
    repeat (held) @(negedge clk_core);
    if (pm_ack[c] !== 1'b0)
      error($sformatf("channel %0d: pm_ack rose within %0d cycles of the restart request, before it could be withdrawn", c, held));
    pm_req[c] = 1'b0;
    waited = 0;
    while (pm_ack[c] !== 1'b1 && waited < 300) begin
      @(posedge clk_core);
      waited++;
    end
    if (pm_ack[c] !== 1'b1) begin
      error($sformatf("channel %0d: pm_ack did not rise for a restart withdrawn before its acknowledge", c));
      return;
    end
    restarts_done++;
    note_stop(c);
    rose = waited + held;
    waited = 0;
    while (pm_ack[c] !== 1'b0 && waited < UNLOCKED_STOP) begin
      @(posedge clk_core);
      waited++;
    end
    if (pm_ack[c] !== 1'b0)
      error($sformatf("channel %0d: pm_ack did not fall within %0d cycles of its rise after a withdrawn restart", c, UNLOCKED_STOP));
    $display("channel %0d: restart withdrawn %0d cycles after its request, pm_ack rose %0d cycles after the request and fell %0d cycles later",
             c, held, rose, waited);
    note_stopped(c, 0);
    ring_read(c + 1, 8'h06, status);
    if (status !== 16'h0)
      error($sformatf("channel %0d status reads %h after the stop that follows a withdrawn restart, not 0", c, status));
  endtask

  // the last readout carries a symbol of every channel named, written since its last restart
  function automatic bit current_symbols(logic [3:0] channels);
    for (int c = 0; c < 4; c++)
      if (channels[c] && (readout_record[c] < 0 || records[c][readout_record[c]].generation != generation[c]))
        return 0;
    return 1;
  endfunction

  task automatic wait_bond(input logic [3:0] channels, input real limit_symbols);
    int waited;
    int limit;
    int seen;
    limit = $rtoi(limit_symbols * period_cycles(active_prefix));
    waited = 0;
    seen = readouts_started;
    while (!(readouts_started > seen && current_symbols(channels)) && waited < limit) begin
      wait_cycles(16);
      waited += 16;
    end
    if (waited >= limit)
      error($sformatf("channels %b did not read out together within %0.1f symbols", channels, limit_symbols));
  endtask

  // SET-UP
  task automatic set_settings(input int thr);
    ring_write(7, 8'h03, thr);
    for (int c = 0; c < 4; c++)
      setting_thr[c] = thr;
  endtask

  task automatic chip_reset_release();
    #(random_fraction() * 50.0);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
  endtask

  // WAITING AND DRAINING
  task automatic drain();
    wait_cycles(delay_cycles(active_prefix) + BEATS + 2 * $rtoi(period_cycles(active_prefix)));
  endtask

  task automatic check_lost_at_end();
    real horizon;
    horizon = $realtime - (delay_cycles(active_prefix) + window_cycles(active_prefix) + BEATS + 100) * CORE_PERIOD;
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < records[c].size(); i++)
        if (!records[c][i].consumed && body_time(c, i) < horizon && fate(c, i) == REQUIRED)
          error($sformatf("channel %0d: symbol with first sample at %0.1f ns was never read out", c, body_time(c, i)));
  endtask

  // The lock bit reaches the ring through two synchronizers, so it is compared with
  // the model only where the model's lock held well before and through the read.
  task automatic check_channel_status(input int c, input string what);
    logic [15:0] value;
    bit locked;
    int changed;
    if (model[c] == null) begin
      error($sformatf("channel %0d: no model to compare the status with (%s)", c, what));
      return;
    end
    locked = model[c].locked;
    changed = model[c].lock_at > model[c].unlock_at ? model[c].lock_at : model[c].unlock_at;
    if (model[c].n - changed < 64)
      error($sformatf("channel %0d: the status is read only %0d samples after a change of lock (%s)", c, model[c].n - changed, what));
    ring_read(c + 1, 8'h06, value);
    if (model[c] == null || model[c].locked != locked)
      error($sformatf("channel %0d: the model's lock changed while the status was read (%s)", c, what));
    else if (value !== {14'h0, 1'b1, locked})
      error($sformatf("ring: channel %0d status reads %h, the model is %0s (%s)", c, value, locked ? "locked" : "unlocked", what));
  endtask

  task automatic check_drop_counters();
    for (int c = 0; c < 4; c++)
      ring_expect(0, 8'h08 + c, drops_seen[c], $sformatf("drops of channel %0d", c));
  endtask

  int most_rejoin;

  // A boundary lies the readout's delay and BEAT_LEAD cycles before the first beat of its index.
  function automatic int boundary_before(real at);
    int best;
    real best_distance;
    real boundary;
    int k;
    best = -1;
    best_distance = 1.0e30;
    foreach (readout_begin[index])
      if (!readout_was_delayed[index]) begin
        boundary = readout_begin[index] - (delay_cycles(active_prefix) + BEAT_LEAD) * CORE_PERIOD;
        if ((boundary - at) * (boundary - at) < best_distance) begin
          best_distance = (boundary - at) * (boundary - at);
          best = index;
        end
      end
    if (best < 0)
      return -1;
    boundary = readout_begin[best] - (delay_cycles(active_prefix) + BEAT_LEAD) * CORE_PERIOD;
    k = best + $rtoi($floor((at - boundary) / (period_cycles(active_prefix) * CORE_PERIOD)));
    return k;
  endfunction

  // Transmitted phase of the first sample that the channel's detector takes, or -1. An unpinned restart keeps
  // the earliest of its agreeing start candidates, so the phase is the earliest that the channel can have.
  function automatic int armed_phase(int c, int from);
    int a;
    a = from + 1024 + active_prefix;
    if (from < 0 || a >= accepted[c] || source[c].symbol_of[accepted_stream[c][a]] < 0)
      return -1;
    return source[c].phase_of[accepted_stream[c][a]];
  endfunction

  function automatic void measure_rejoins();
    int previous;
    int c;
    foreach (restart_log[r]) begin
      if (!restart_log[r].measure || restart_log[r].rejoin >= 0)
        continue;
      c = restart_log[r].channel;
      previous = boundary_before(restart_log[r].request_at);
      if (restart_log[r].first_index < 0 || previous < 0) begin
        error($sformatf("channel %0d restarted at %0.1f ns never rejoined the bond", c, restart_log[r].request_at));
        restart_log[r].rejoin = 0;
        continue;
      end
      restart_log[r].rejoin = restart_log[r].first_index - previous;
      $display("channel %0d restart at %0.1f ns: rejoined at index %0d, %0d bonded symbols after the request, armed from phase %0d%s", c,
               restart_log[r].request_at, restart_log[r].first_index, restart_log[r].rejoin,
               armed_phase(c, restart_log[r].counted_from), restart_log[r].aim == "" ? "" : {" (", restart_log[r].aim, ")"});
      if (restart_log[r].aim != "" && restart_log[r].rejoin != 4)
        error($sformatf("channel %0d: the restart aimed at the worst case (%s) rejoined in %0d bonded symbols, not 4", c,
                        restart_log[r].aim, restart_log[r].rejoin));
      if (restart_log[r].rejoin > most_rejoin)
        most_rejoin = restart_log[r].rejoin;
    end
  endfunction

  task automatic finish_run(input string summary);
    drain();
    check_lost_at_end();
    for (int c = 0; c < 4; c++)
      if (candidates[c].size() > 0 || window_last[c] >= 0)
        error($sformatf("channel %0d: the start-sample candidates were still open at the end", c));
    check_drop_counters();
    $display("readout starts: %0d checked, at most %0.1f ns after the earliest edge allowed, %0d placements on a free-running boundary",
             starts_checked, start_late_most, placements_inside);
    if (dated_index >= 0)
      judge_placement(dated_valid_at - (delay_cycles(active_prefix) + BEAT_LEAD - PLACED_WRITE) * CORE_PERIOD, 0);
    $display("%s", latency_summary());
    $display("RUN %s: %0d readouts, symbols checked %0d %0d %0d %0d, %0d restarts, drops %0d %0d %0d %0d, %s, %0d core cycles, %0d errors%s",
             test_name, readouts_done, symbols_checked[0], symbols_checked[1], symbols_checked[2], symbols_checked[3], restarts_done,
             drops_seen[0], drops_seen[1], drops_seen[2], drops_seen[3],
             steady_offsets ? $sformatf("starts within %0.1f ns of boundary and delay", most_deviation) : "boundaries steered",
             $rtoi($realtime / CORE_PERIOD), errors, summary);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  // TESTS
  task automatic start_all(input bit pinned);
    fork
      start_channel(0, pinned);
      start_channel(1, pinned);
      start_channel(2, pinned);
      start_channel(3, pinned);
    join
  endtask

  task automatic stop_all();
    fork
      stop_symbol_end(0, 1);
      stop_symbol_end(1, 1);
      stop_symbol_end(2, 1);
      stop_symbol_end(3, 1);
    join
  endtask

  task automatic bring_up(input bit pinned);
    chip_reset_release();
    start_all(pinned);
  endtask

  task automatic cycle_channel(input int c, input int stop_at, input int down, input bit pinned);
    wait_cycles(stop_at);
    exit_down[c] = 1;
    stop_symbol_end(c, pinned);
    exit_stop_at[c] = stop_time[c];
    wait_cycles(down);
    start_channel(c, pinned);
    exit_restart_at[c] = restart_log[last_restart(c)].request_at;
  endtask

  function automatic int last_restart(int c);
    int found;
    found = -1;
    foreach (restart_log[r])
      if (restart_log[r].channel == c)
        found = r;
    return found;
  endfunction

  // Each channel's row, checked against its bounds. A missed bound is also printed beside the table, past
  // the limit on error lines.
  function automatic void exit_miss(string text);
    error(text);
    $display("EXIT  missed: %s", text);
  endfunction

  function automatic void exit_table();
    int r;
    int stopped_at [4];
    int restarted_at [4];
    int rejoin [4];
    $display("EXIT  channel  stop cycle  restart cycle  rejoin  beats compared  least  mismatches  readout cycles");
    $display("EXIT  %7s  %10s  %13s  %6s  %14s  %5s  %10s  %14s", "bound", $sformatf("< %0d", WORKLOAD_CYCLES),
             $sformatf("< %0d", WORKLOAD_CYCLES), "<= 4", ">= least", "", "0", $sformatf("%0d", BEATS));
    for (int c = 0; c < 4; c++) begin
      r = last_restart(c);
      stopped_at[c] = $rtoi(exit_stop_at[c] / CORE_PERIOD);
      restarted_at[c] = $rtoi(exit_restart_at[c] / CORE_PERIOD);
      rejoin[c] = (r >= 0) ? restart_log[r].rejoin : -1;
      $display("EXIT  %7d  %10d  %13d  %6d  %14d  %5d  %10d  %14d", c, stopped_at[c], restarted_at[c], rejoin[c],
               exit_compared[c], exit_least[c], exit_mismatches[c], exit_cycles_most[c]);
    end

    for (int c = 0; c < 4; c++) begin
      if (exit_stop_at[c] <= 0.0 || restarted_at[c] <= stopped_at[c] || restarted_at[c] >= WORKLOAD_CYCLES)
        exit_miss($sformatf("channel %0d was not stopped and restarted within %0d cycles", c, WORKLOAD_CYCLES));
      if (rejoin[c] < 1 || rejoin[c] > 4)
        exit_miss($sformatf("channel %0d rejoined %0d bonded symbols after its restart, not within 4", c, rejoin[c]));
      if (exit_readouts[c] == 0 || exit_compared[c] < exit_least[c])
        exit_miss($sformatf("channel %0d: %0d beats of the other channels were compared while it was down, %0d expected", c,
                            exit_compared[c], exit_least[c]));
      if (exit_mismatches[c] != 0)
        exit_miss($sformatf("channel %0d: %0d beats of the other channels differed from the model while it was down", c,
                            exit_mismatches[c]));
      if (exit_cycles_most[c] != BEATS)
        exit_miss($sformatf("channel %0d: a bonded symbol took %0d readout cycles while it was down, not %0d", c,
                            exit_cycles_most[c], BEATS));
    end
  endfunction

  task automatic new_bond();
    wait_symbols(2.5);
    bond_known = 0;
    bond_formed_at = -1;
  endtask

  task automatic check_rejoin_limit();
    measure_rejoins();
    if (most_rejoin > 4)
      error($sformatf("a restarted channel took %0d bonded symbols to rejoin", most_rejoin));
  endtask

  task automatic test_workload();
    int order [4];
    int stop_at [4];
    int down [4];
    int swap;
    int pick;
    bring_up(0);
    wait_bond(4'hF, 8);
    rejoin_measure = 1;

    for (int c = 0; c < 4; c++)
      order[c] = c;
    for (int c = 3; c > 0; c--) begin
      pick = random_below(c + 1);
      swap = order[c];
      order[c] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < 4; i++) begin
      stop_at[order[i]] = $rtoi((3.4 * i + 1.2 * random_fraction()) * period_cycles(active_prefix));
      down[order[i]] = random_below($rtoi(period_cycles(active_prefix)));
    end
    fork
      cycle_channel(0, stop_at[0], down[0], 0);
      cycle_channel(1, stop_at[1], down[1], 0);
      cycle_channel(2, stop_at[2], down[2], 0);
      cycle_channel(3, stop_at[3], down[3], 0);
    join
    wait_bond(4'hF, 6);
    wait_symbols(1);

    ring_expect(0, 8'h03, 16'h0FFF, "top status with every channel running");
    for (int c = 0; c < 4; c++)
      ring_expect(c + 1, 8'h06, 3, $sformatf("channel %0d status", c));
    measure_rejoins();
    exit_table();
    if ($realtime / CORE_PERIOD > WORKLOAD_CYCLES)
      error($sformatf("the workload took %0d core cycles", $rtoi($realtime / CORE_PERIOD)));
    $display("FIGURE readout_cycles %0d", readout_cycles_most);
    $display("FIGURE rejoin_symbols %0d", most_rejoin);
    finish_run($sformatf(", readout %0d cycles, rejoin %0d symbols", readout_cycles_most, most_rejoin));
  endtask

  // At L = 64, channel 0 starts on a sign pattern that matches one sample before the
  // cross-correlator arms, then acquires from a preamble that scores exactly the
  // threshold. Channel 2 acquires from an exact preamble. Channel 3, with an odd
  // threshold, passes over a preamble that scores just below it.
  task automatic test_backpressure();
    int corrections;
    ready_mode = 1;
    early_match_on_start[0] = 1;
    preamble_on_start[0] = 1;
    marginal_on_start[0] = 1;
    preamble_on_start[2] = 1;
    preamble_on_start[3] = 1;
    near_miss_on_start[3] = 1;
    chip_reset_release();
    ring_write(4, 8'h04, 3 * PREAMBLE_TAPS / 4 - 1);
    setting_xthr[3] = 3 * PREAMBLE_TAPS / 4 - 1;
    start_all(1);
    wait_bond(4'hF, 8);
    wait_symbols(2);
    check_preamble_lock(0);
    check_preamble_lock(2);
    if (model[3] == null || model[3].preambles.size() != 0 || model[3].peaks.size() == 0 || model[3].lock_at != model[3].peaks[0] + EVENT_DELAY)
      error("channel 3 did not pass over its preamble below the threshold and acquire from its prefix");

    // PREAMBLES WHILE LOCKED
    corrections = shifted_symbols[0];
    preamble_corrections(0);
    wait_symbols(3);
    if (shifted_symbols[0] == corrections)
      error("channel 0: no symbol was written off its start after the late preamble");

    // SIGNAL LOST AND FOUND AGAIN WHILE RUNNING
    // The last peak before the noise has no falling edge, so where it is declared
    // depends on the group phase, which only a pinned start gives the model.
    source[3].noise_only = 1;
    wait_unlocked(3, 7);
    wait_cycles(80);
    check_channel_status(3, "after losing its signal");
    source[3].noise_only = 0;
    wait_bond(4'hF, 8);
    wait_symbols(1);
    finish_run("");
  endtask

  // Preambles while locked: one in place, which sets the holdoff, with a valid gap
  // inside its search; one 7 samples late in the next symbol, which the holdoff
  // hides; and one 8 samples late two symbols on, which corrects the phase by 8 >>> kp.
  task automatic preamble_corrections(input int c);
    int j;
    int declared;
    j = source[c].next_symbol + 1;
    source[c].preamble_shift[j] = 0;
    source[c].pause_after_preamble[j] = 1;
    source[c].preamble_shift[j + 1] = 7;
    source[c].preamble_shift[j + 3] = 8;
    declared = model[c].preambles.size();
    while (source[c].body_start(j + 5) < 0 || accepted[c] == 0 || accepted_stream[c][accepted[c] - 1] < source[c].body_start(j + 5))
      wait_cycles(64);
    if (model[c] == null || model[c].preambles.size() != declared + 2)
      error($sformatf("channel %0d: the model declared %0d of the three preambles, not the first and last", c,
                      model[c] == null ? 0 : model[c].preambles.size() - declared));
  endtask

  task automatic test_rejoin();
    bring_up(0);
    wait_bond(4'hF, 8);
    rejoin_measure = 1;
    wait_cycles(random_below($rtoi(period_cycles(active_prefix))));
    stop_symbol_end(1, 0);
    start_channel(1, 0);
    wait_bond(4'hF, 6);
    wait_symbols(1.5);
    stop_symbol_end(2, 1);
    arm_on_slope[2] = 1;
    start_channel(2, 1);
    wait_bond(4'hF, 6);
    wait_symbols(1);
    check_rejoin_limit();
    stop_withdrawn(3);
    wait_bond(4'hF, 6);
    wait_symbols(1);

    // RESTART WITHDRAWN
    stop_symbol_end(1, 0);
    wait_cycles(random_below($rtoi(period_cycles(active_prefix))));
    restart_withdrawn(1);
    wait_bond(4'b1101, 6);
    wait_symbols(1);
    ring_expect(0, 8'h03, 16'h0DDD, "top status with channel 1 stopped after a withdrawn restart");
    start_channel(1, 0);
    wait_bond(4'hF, 6);
    wait_symbols(1);

    // STOP INSIDE A PREFIX
    stop_in_prefix(0);
    start_channel(0, 0);
    wait_bond(4'hF, 6);
    wait_symbols(1);

    // WORST-CASE RESTARTS
    restart_past_slope(earliest_channel());
    wait_bond(4'hF, 6);
    wait_symbols(1);
    restart_before_boundary(earliest_channel());
    wait_bond(4'hF, 6);
    wait_symbols(1);
    check_rejoin_limit();
    finish_run($sformatf(", rejoin %0d symbols", most_rejoin));
  endtask

  // A restart takes four bonded symbols, the most, when it is requested within L + 14 - lag - slope samples
  // before a boundary, where lag is how far the channel's symbols trail the boundary; the plan derives that
  // band. Both restarts below use the channel that leads the bond, which gives the band its widest reach.
  // The first arms as soon after the falling slope of a peak as the start candidates allow, so its first
  // peak is nearly a symbol away. The second is requested just before a boundary.
  function automatic int earliest_channel();
    int first;
    first = 0;
    for (int c = 1; c < 4; c++)
      if (readout_record[c] >= 0 && (readout_record[first] < 0 || body_time(c, readout_record[c]) < body_time(first, readout_record[first])))
        first = c;
    return first;
  endfunction

  task automatic restart_past_slope(input int c);
    int zone;
    int at;
    stop_symbol_end(c, 0);
    wait_symbols(0.3 + 0.5 * random_fraction());
    zone = active_prefix / 4 + 8;
    for (int guard = 0; guard < 4000; guard++) begin
      at = stream_count[c] + 1024 + active_prefix - 8;
      void'(source[c].sample(at));
      if (source[c].symbol_of[at] >= 0 && source[c].phase_of[at] > zone && source[c].phase_of[at] <= zone + 2
          && arming_clear_after(c, -8, 200))
        break;
      @(posedge clk_core);
    end
    restart_aim = "armed past the slope";
    start_channel(c, 0);
    restart_aim = "";
  endtask

  // The next boundary is dated from the last readout that nothing held up.
  task automatic restart_before_boundary(input int c);
    real period;
    real boundary;
    int last;
    stop_symbol_end(c, 0);
    wait_symbols(0.3 + 0.5 * random_fraction());
    period = period_cycles(active_prefix) * CORE_PERIOD;
    last = -1;
    foreach (readout_begin[index])
      if (!readout_was_delayed[index])
        last = index;
    boundary = readout_begin[last] - (delay_cycles(active_prefix) + BEAT_LEAD) * CORE_PERIOD;
    boundary += $ceil(($realtime - boundary) / period + 0.2) * period;
    wait_cycles($rtoi((boundary - $realtime) / CORE_PERIOD) - 4);
    if (!arming_clear_after(c, -8, 200))
      error($sformatf("channel %0d: a restart just before a boundary would arm on a falling slope", c));
    restart_aim = "requested just before a boundary";
    @(negedge clk_core);
    pm_req[c] = 1'b1;
    note_restart(c, rejoin_measure);
    await_restart(c, 0);
    restart_aim = "";
  endtask

  // The request lands 16 to 24 samples after the transmitted start, so the locked
  // channel has begun the symbol and must finish it before pm_ack falls.
  task automatic stop_in_prefix(input int c);
    int t;
    int held;
    held = held_stops[c];
    forever begin
      @(posedge clk_core);
      t = stream_count[c] - 1;
      void'(source[c].sample(t));
      if (source[c].symbol_of[t] >= 0 && source[c].phase_of[t] >= 16 && source[c].phase_of[t] <= 24)
        break;
    end
    stop_symbol_end(c, 0);
    if (held_stops[c] == held)
      error($sformatf("channel %0d: the stop inside a prefix found no begun symbol", c));
  endtask

  task automatic wait_unlocked(input int c, input real limit_symbols);
    int waited;
    int limit;
    limit = $rtoi(limit_symbols * period_cycles(active_prefix));
    waited = 0;
    while (model[c] != null && model[c].locked && waited < limit) begin
      wait_cycles(16);
      waited += 16;
    end
    if (model[c] == null || model[c].locked)
      error($sformatf("channel %0d: the model did not lose lock within %0.1f symbols", c, limit_symbols));
  endtask

  task automatic test_unlocked();
    int taken;
    bring_up(1);
    wait_bond(4'b1011, 8);
    wait_symbols(1);

    // NOISE ONLY
    stop_channel(2, UNLOCKED_STOP, 1, taken);
    $display("noise-only channel 2 stopped in %0d cycles", taken);

    // STOP DURING ACQUISITION
    stop_symbol_end(3, 1);
    start_channel(3, 1);
    wait_symbols(0.4);
    if (model[3] == null || model[3].locked)
      error("channel 3 was expected to be still acquiring");
    stop_channel(3, UNLOCKED_STOP, 1, taken);
    $display("acquiring channel 3 stopped in %0d cycles", taken);
    wait_cycles(random_below(500));
    start_channel(3, 0);
    wait_bond(4'b1011, 6);

    // SIGNAL LOST, THEN STOP WHILE UNLOCKED
    // Valid gaps come about every 256 samples, so each missed symbol holds some.
    stepped_in_bond = 1;
    source[1].noise_only = 1;
    source[1].pause_rate = 16;
    wait_unlocked(1, 7);
    wait_cycles(80);
    check_channel_status(1, "after losing its signal");
    source[1].pause_rate = 0;
    wait_cycles(random_below(300));
    stop_channel(1, UNLOCKED_STOP, 1, taken);
    $display("channel 1 stopped %0d cycles after losing its signal and its lock", taken);
    source[1].noise_only = 0;
    wait_symbols(1);
    start_channel(1, 1);

    // TIMING STEP BEYOND THE LOOP'S REACH
    source[0].gap = 40;
    source[0].pause_rate = 16;
    wait_unlocked(0, 7);
    source[0].pause_rate = 0;
    wait_bond(4'b1011, 8);
    wait_symbols(1);

    // PREFIXES JUST BELOW THE THRESHOLD
    dim_prefixes(2);
    finish_run("");
  endtask

  // PREFIXES JUST BELOW THE THRESHOLD
  // A burst of stronger samples makes the moving energy settle from above, at 64 e + 63 rather than 64 e,
  // which sets bit 5 of the threshold. Two samples of every prefix are then negated and one is turned until
  // 16 M at the apex lies less than 32 below the threshold, so the channel must never lock.
  localparam int BURST_SAMPLES = 192;
  localparam int DIM_SYMBOLS = 6;
  localparam int DIM_THR = 15;

  function automatic int unsigned stronger(int unsigned word);
    return {16'(int'(signed'(word[31:16])) * 9 / 8), 16'(int'(signed'(word[15:0])) * 9 / 8)};
  endfunction

  // M on the last sample of the symbol that starts at stream sample start
  function automatic longint apex_metric(int c, int start);
    longint sum_r;
    longint sum_i;
    longint x_i;
    longint x_q;
    longint d_i;
    longint d_q;
    int unsigned x;
    int unsigned d;
    sum_r = 0;
    sum_i = 0;
    for (int p = 0; p < active_prefix; p++) begin
      x = source[c].value[start + 1024 + p];
      d = source[c].value[start + p];
      x_i = signed'(x[15:0]);
      x_q = signed'(x[31:16]);
      d_i = signed'(d[15:0]);
      d_q = signed'(d[31:16]);
      sum_r += channel_model::sat16((x_i * d_i + x_q * d_q) >>> 16);
      sum_i += channel_model::sat16((x_q * d_i - x_i * d_q) >>> 16);
    end
    return channel_model::magnitude(sum_r) + channel_model::magnitude(sum_i);
  endfunction

  // The changed samples lie between prefix samples 8 and 56, so every window within 8 samples of the apex
  // still ends on the straight negated edges and stays below the apex.
  function automatic void dim_prefix(int c, int j, longint threshold);
    int start;
    longint metric;
    start = source[c].symbol_start[j];
    source[c].value[start + 20] = source[c].turned(start + 1044, sample_source::POINTS / 2);
    source[c].value[start + 40] = source[c].turned(start + 1064, sample_source::POINTS / 2);
    for (int p = 24; p < 36; p++) begin
      for (int steps = -200; steps <= 200; steps++) begin
        source[c].value[start + p] = source[c].turned(start + 1024 + p, steps);
        metric = apex_metric(c, start);
        if (16 * metric < threshold && 16 * metric >= threshold - 32)
          return;
      end
      source[c].value[start + p] = source[c].value[start + 1024 + p];
    end
    $fatal(1, "channel %0d: no prefix of symbol %0d brings its apex just below the threshold", c, j);
  endfunction

  function automatic void start_dim_prefixes(int c);
    int first;
    bit noise;
    longint threshold;
    threshold = longint'(setting_thr[c]) * (((64 * sample_source::point_energy + 63) * active_prefix) >> 6);
    first = source[c].symbol_after(stream_count[c] + 2);
    source[c].rewind(first);
    valid_from[c] = source[c].length;
    for (int k = 0; k < BURST_SAMPLES; k++)
      source[c].push(stronger(source[c].random_point()), -1, 0);
    // keeps the burst out of the negated edge ahead of the first apex
    source[c].add_noise(16);
    noise = source[c].noise_only;
    source[c].noise_only = 0;
    for (int k = 0; k < DIM_SYMBOLS; k++) begin
      source[c].add_symbol();
      dim_prefix(c, source[c].next_symbol - 1, threshold);
    end
    source[c].noise_only = noise;
  endfunction

  task automatic dim_prefixes(input int c);
    int taken;
    ring_write(c + 1, 8'h03, DIM_THR);
    setting_thr[c] = DIM_THR;
    dim_on_start[c] = 1;
    start_channel(c, 1);
    while (model[c] == null || model[c].n < BURST_SAMPLES + 4 * (1024 + active_prefix))
      wait_cycles(64);
    if (model[c].peaks.size() != 0)
      error($sformatf("channel %0d: the model declared a peak on prefixes set just below the threshold", c));
    check_channel_status(c, "with every prefix apex just below the threshold");
    stop_channel(c, UNLOCKED_STOP, 1, taken);
  endtask

  task automatic stall_at_readout(input int cycles);
    @(readout_began);
    ready_mode = 2;
    wait_cycles(cycles);
    ready_mode = 0;
  endtask

  // Channel 2 carries an echo ahead of every prefix match.
  task automatic test_stall();
    bring_up(1);
    wait_bond(4'hF, 8);
    wait_symbols(1);
    stall_at_readout(420);
    wait_symbols(4);
    stall_at_readout(700);
    wait_symbols(3);
    check_peaks_at_ends(2, 8);
    if (drops_seen[0] + drops_seen[1] + drops_seen[2] + drops_seen[3] == 0)
      error("no symbol was dropped, so the stall did not reach the slot being read");
    check_drop_counters();
    ring_write(0, 8'h08, 0);
    ring_expect(0, 8'h08, 0, "drops of channel 0 after a write");
    drops_seen[0] = 0;
    finish_run("");
  endtask

  // Every transmitter steps late by one or two samples, and channels 0 and 2 run
  // with gains written over the ring.
  task automatic test_rate();
    int shifted;
    steady_offsets = 0;
    chip_reset_release();
    for (int c = 0; c < 4; c += 2) begin
      ring_write(c + 1, 8'h05, 8'hC1);
      setting_kp[c] = 1;
      setting_ki[c] = 12;
    end
    start_all(1);
    wait_bond(4'hF, 8);
    for (int step = 0; step < 4; step++) begin
      wait_symbols(3.0 + 2.0 * random_fraction());
      source[2 * (step % 2)].gap = 1 + random_below(2);
    end

    // steps under the reset gains
    wait_symbols(2.0 + random_fraction());
    source[3].gap = 1 + random_below(2);
    wait_symbols(2.0 + random_fraction());
    source[1].gap = 1 + random_below(2);
    wait_symbols(10);
    if (shifted_symbols[0] + shifted_symbols[2] == 0)
      error("no symbol was written off its transmitted start, so the timing loop was not exercised");
    if (shifted_symbols[1] == 0 || shifted_symbols[3] == 0)
      error("channel 1 or 3 wrote no symbol off its transmitted start after its step");

    // GAINS WRITTEN WHILE RUNNING
    // With kp = 0 the first peak after the step takes out the whole error.
    write_gains_running(0, 8'hE0);
    shifted = shifted_symbols[0];
    source[0].gap = 3;
    wait_symbols(6);
    if (shifted_symbols[0] == shifted)
      error("channel 0 wrote no symbol off its transmitted start after its step under the written gains");
    finish_run($sformatf(", sample clocks %0.3f %0.3f %0.3f %0.3f ns, %0d and %0d symbols written off the step",
                         sample_period[0], sample_period[1], sample_period[2], sample_period[3], shifted_symbols[0], shifted_symbols[2]));
  endtask

  // Gains act only at events, so they are written in mid-symbol, far from the next
  // peak, and the model takes them at once.
  task automatic write_gains_running(input int c, input int value);
    while (model[c] == null || !model[c].locked || (model[c].phase >>> 16) < 300 || (model[c].phase >>> 16) > 400)
      @(posedge clk_core);
    ring_write(c + 1, 8'h05, value);
    setting_kp[c] = value & 15;
    setting_ki[c] = (value >> 4) & 15;
    model[c].kp = setting_kp[c];
    model[c].ki = setting_ki[c];
  endtask

  // Every peak the model declares must mark the last sample of a symbol.
  function automatic void check_peaks_at_ends(int c, int least);
    int t;
    int j;
    if (model[c] == null || model[c].peaks.size() < least) begin
      error($sformatf("channel %0d: fewer than %0d peaks were declared", c, least));
      return;
    end
    foreach (model[c].peaks[p]) begin
      t = accepted_stream[c][model_base[c] + model[c].peaks[p]];
      j = source[c].symbol_of[t];
      if (j < 0 || source[c].phase_of[t] != source[c].symbol_prefix[j] + 1023)
        error($sformatf("channel %0d: a peak was declared at %s, not on a symbol's last sample", c, stream_place(c, model_base[c] + model[c].peaks[p])));
    end
  endfunction

  // The preamble must be declared on the last sample of its window, the body's 64th.
  task automatic check_preamble_lock(input int c);
    int marked;
    if (model[c] == null || model[c].preambles.size() == 0 || model[c].lock_at != model[c].preambles[0] + EVENT_DELAY)
      error($sformatf("channel %0d did not acquire from its preamble", c));
    else if (preamble_symbol[c] >= 0) begin
      marked = accepted_stream[c][model_base[c] + model[c].preambles[0]];
      if (marked != source[c].body_start(preamble_symbol[c]) + PREAMBLE_TAPS - 1)
        error($sformatf("channel %0d: its preamble was declared %0d samples from its last tap", c,
                        marked - source[c].body_start(preamble_symbol[c]) - PREAMBLE_TAPS + 1));
    end
  endtask

  task automatic test_long_prefix();
    bring_up(1);
    wait_bond(4'hF, 8);
    wait_symbols(2);
    for (int c = 0; c < 4; c++)
      source[c].prefix = 256;
    stop_all();
    ring_write(7, 8'h01, 256);
    ring_expect(0, 8'h01, 256, "top prefix_len");
    ring_expect(0, 8'h02, 256, "top prefix_active");
    for (int c = 0; c < 4; c++) begin
      ring_expect(c + 1, 8'h01, 256, "channel prefix_len");
      ring_expect(c + 1, 8'h02, 256, "channel prefix_active");
    end
    new_bond();
    active_prefix = 256;
    preamble_on_start[1] = 1;
    preamble_on_start[3] = 1;

    // Channel 3 takes a split preamble at a lowered threshold, which it keeps. The
    // first window must win the search over the equal or lower one after it.
    split_on_start[3] = 1;
    ring_write(4, 8'h04, 36);
    setting_xthr[3] = 36;
    start_all(1);
    wait_bond(4'hF, 8);
    wait_symbols(2);
    for (int c = 0; c < 4; c++) begin
      if (model[c] == null || model[c].lock_at < 0)
        error($sformatf("channel %0d: no model lock at L = 256", c));
      else if (c % 2 == 1)
        check_preamble_lock(c);
      else if (model[c].peaks.size() == 0 || model[c].lock_at != model[c].peaks[0] + EVENT_DELAY)
        error($sformatf("channel %0d did not acquire from a prefix peak", c));
    end

    // TIMING STEP, THEN SIGNAL LOST
    // At this length the metric stays above the threshold for several groups after a
    // peak is declared. The signal goes after the third miss, so the stepped peak
    // before it stays the last one for more than 4096 samples, a whole turn of the
    // sample number, and the channel must stay unlocked until the signal returns.
    stepped_in_bond = 1;
    source[0].gap = 40;
    while (model[0] != null && model[0].locked && model[0].misses < 3)
      wait_cycles(16);
    source[0].noise_only = 1;
    wait_unlocked(0, 3);
    wait_symbols(3.5);
    check_channel_status(0, "long after losing its signal");
    source[0].noise_only = 0;
    wait_bond(4'hF, 8);
    wait_symbols(1);
    finish_run("");
  endtask

  task automatic test_ring();
    int value;
    logic [15:0] back;
    chip_reset_release();

    ring_expect(0, 8'h00, TOP_ID, "top id");
    ring_expect(0, 8'h01, 64, "top prefix_len");
    ring_expect(0, 8'h02, 64, "top prefix_active");
    ring_expect(0, 8'h03, 0, "top status");
    ring_expect(0, 8'h04, 4, "top steer");
    for (int c = 0; c < 4; c++)
      ring_expect(0, 8'h08 + c, 0, "top drops");
    ring_expect(0, 8'h05, 0, "top unmapped 05");
    ring_expect(0, 8'h07, 0, "top unmapped 07");
    ring_expect(0, 8'h0C, 0, "top unmapped 0C");
    ring_expect(0, 8'hFF, 0, "top unmapped FF");
    for (int c = 0; c < 4; c++) begin
      ring_expect(c + 1, 8'h00, CHANNEL_ID, "channel id");
      ring_expect(c + 1, 8'h01, 64, "channel prefix_len");
      ring_expect(c + 1, 8'h02, 64, "channel prefix_active");
      ring_expect(c + 1, 8'h03, THR_RESET, "channel thr");
      ring_expect(c + 1, 8'h04, 3 * PREAMBLE_TAPS / 4, "channel xthr");
      ring_expect(c + 1, 8'h05, 16'hE2, "channel gains");
      ring_expect(c + 1, 8'h06, 0, "channel status");
      ring_expect(c + 1, 8'h07, 0, "channel unmapped 07");
      ring_expect(c + 1, 8'h08, 0, "channel unmapped 08");
      ring_expect(c + 1, 8'hFF, 0, "channel unmapped FF");
    end

    // READ-WRITE REGISTERS
    ring_write(0, 8'h04, 9);
    ring_expect(0, 8'h04, 9, "top steer after a write");
    for (int c = 0; c < 4; c++) begin
      ring_write(c + 1, 8'h03, 3 + c);
      ring_write(c + 1, 8'h04, 8'h5A + c);
      ring_write(c + 1, 8'h05, 8'h23 + 16 * c);
    end
    for (int c = 0; c < 4; c++) begin
      ring_expect(c + 1, 8'h03, 3 + c, "channel thr after a write");
      ring_expect(c + 1, 8'h04, 8'h5A + c, "channel xthr after a write");
      ring_expect(c + 1, 8'h05, 8'h23 + 16 * c, "channel gains after a write");
    end

    // READ-ONLY AND UNMAPPED WRITES
    ring_write(0, 8'h00, 16'h1234);
    ring_write(0, 8'h02, 100);
    ring_write(0, 8'h03, 16'hFFFF);
    ring_write(0, 8'h05, 16'hFFFF);
    ring_write(2, 8'h00, 16'h4321);
    ring_write(2, 8'h06, 16'hFFFF);
    ring_write(2, 8'h07, 16'hFFFF);
    ring_expect(0, 8'h00, TOP_ID, "top id after a write");
    ring_expect(0, 8'h02, 64, "top prefix_active after a write");
    ring_expect(0, 8'h03, 0, "top status after a write");
    ring_expect(0, 8'h05, 0, "top unmapped 05 after a write");
    ring_expect(2, 8'h00, CHANNEL_ID, "channel 1 id after a write");
    ring_expect(2, 8'h06, 0, "channel 1 status after a write");
    ring_expect(2, 8'h07, 0, "channel 1 unmapped 07 after a write");

    // PREFIX LENGTH
    ring_write(7, 8'h01, 100);
    ring_expect(0, 8'h01, 100, "top prefix_len");
    ring_expect(0, 8'h02, 100, "top prefix_active while all stopped");
    ring_expect(3, 8'h02, 100, "channel 2 prefix_active while all stopped");
    ring_write(7, 8'h01, 63);
    ring_write(7, 8'h01, 257);
    ring_write(0, 8'h01, 16'h8040);
    ring_expect(0, 8'h01, 100, "top prefix_len after writes out of range");
    ring_expect(4, 8'h01, 100, "channel 3 prefix_len after writes out of range");
    ring_write(7, 8'h01, 256);
    ring_expect(1, 8'h02, 256, "channel 0 prefix_active");
    ring_write(7, 8'h01, 64);
    ring_expect(0, 8'h02, 64, "top prefix_active");

    // BROADCAST, AND FIELDS NO NODE TAKES
    ring_write(7, 8'h03, 10);
    for (int c = 0; c < 4; c++)
      ring_expect(c + 1, 8'h03, 10, "channel thr after a broadcast");
    ring_expect(0, 8'h03, 0, "top status after a broadcast");
    ring_access(1'b0, 7, 8'h00, 16'hBEEF, 0, back);
    ring_access(1'b0, 5, 8'h00, 16'hCAFE, 1, back);
    ring_access(1'b0, 6, 8'h01, 16'hF00D, 2, back);
    ring_access(1'b1, 6, 8'h03, 16'h0005, 0, back);
    for (int c = 0; c < 4; c++)
      ring_expect(c + 1, 8'h03, 10, "channel thr after a write to node 6");

    // STATUS WITH ONE CHANNEL IN THE BOND
    set_settings(12);
    for (int c = 0; c < 4; c++) begin
      ring_write(c + 1, 8'h04, 3 * PREAMBLE_TAPS / 4);
      ring_write(c + 1, 8'h05, 16'hE2);
    end
    start_channel(0, 1);
    wait_bond(4'b0001, 8);
    ring_expect(0, 8'h03, 16'h0111, "top status with channel 0 in the bond");
    ring_expect(1, 8'h06, 3, "channel 0 status");
    ring_expect(2, 8'h06, 0, "channel 1 status");
    wait_symbols(1);
    finish_run("");
  endtask

  // Channels left with pm_req high restart by themselves after the chip reset.
  task automatic follow_restart(input int c, input string what);
    int waited;
    waited = 0;
    while (pm_ack[c] !== 1'b1 && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (pm_ack[c] !== 1'b1)
      error($sformatf("channel %0d did not restart after the chip reset with pm_req high (%s)", c, what));
    else if ($realtime - released_at > RELEASE_RESTART * CORE_PERIOD)
      error($sformatf("channel %0d: pm_ack rose %0.1f core cycles after the chip reset release with pm_req high, not within %0d (%s)",
                      c, ($realtime - released_at) / CORE_PERIOD, RELEASE_RESTART, what));
    if (($realtime - released_at) / CORE_PERIOD > release_restart_most)
      release_restart_most = ($realtime - released_at) / CORE_PERIOD;
    stopping[c] = 0;
    generation[c]++;
    window_first[c] = accepted[c] - 4;
    window_last[c] = window_first[c] + (CANDIDATES - 1) * CANDIDATE_STEP;
    restarts_done++;
  endtask

  // RESETS WITH STOPPED CLOCKS
  task automatic hold_sample_clocks();
    sample_clocks_held = 1'b1;
    wait (!clk_smp[0] && !clk_smp[1] && !clk_smp[2] && !clk_smp[3]);
  endtask

  task automatic hold_clocks();
    clocks_held = 1'b1;
    wait (!clk_smp[0] && !clk_smp[1] && !clk_smp[2] && !clk_smp[3] && !clk_core && !clk_cfg);
  endtask

  // Every reset asserts without a clock edge, so this holds from the moment rst_n falls.
  function automatic void check_outputs_in_reset(string when);
    if (out_valid !== 1'b0 || out_data !== 256'h0 || out_mask !== 4'h0 || out_symbol !== 8'h0)
      error($sformatf("output bus not at its reset values %s: valid %b, mask %b, symbol %h", when, out_valid, out_mask, out_symbol));
    if (pm_ack !== 4'h0)
      error($sformatf("pm_ack is %b %s", pm_ack, when));
    if (ring_out_valid !== 1'b0 || ring_out_data !== 16'h0)
      error($sformatf("ring output not at its reset values %s: valid %b, data %h", when, ring_out_valid, ring_out_data));
  endfunction

  task automatic await_acks(input logic [3:0] value, input int limit, input string what);
    int waited;
    waited = 0;
    while (pm_ack !== value && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (pm_ack !== value)
      error($sformatf("pm_ack is %b, not %b, %0d cycles %s", pm_ack, value, limit, what));
  endtask

  // The settings handshake takes a few clk_cfg cycles after the sample domain starts.
  task automatic expect_loaded(input string what);
    logic [15:0] status;
    for (int c = 0; c < 4; c++) begin
      status = 16'h0;
      for (int poll = 0; poll < 8 && status !== 16'h0002; poll++)
        ring_read(c + 1, 8'h06, status);
      if (status !== 16'h0002)
        error($sformatf("channel %0d status reads %h %s, not settings loaded", c, status, what));
    end
  endtask

  task automatic pm_ack_stays_low(input int cycles, input string what);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk_core);
      if (pm_ack !== 4'h0) begin
        error($sformatf("pm_ack rose to %b %s", pm_ack, what));
        break;
      end
    end
  endtask

  // The chip reset clears each channel's sample domain by its level alone, so with the
  // sample clocks stopped the channel status reads zero and no gate reports open.
  task automatic reset_without_sample_clocks();
    chip_reset_release();
    @(negedge clk_core);
    pm_req = 4'hF;
    await_acks(4'hF, 300, "after the first restart");
    expect_loaded("after the first restart");

    hold_sample_clocks();
    #(random_fraction() * CORE_PERIOD);
    rst_n = 1'b0;
    #0.1;
    check_outputs_in_reset("at a chip reset with the sample clocks stopped");
    wait_cycles(10);
    @(negedge clk_cfg);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    for (int c = 0; c < 4; c++)
      ring_expect(c + 1, 8'h06, 0, $sformatf("channel %0d status after a chip reset with its sample clock stopped", c));
    ring_expect(0, 8'h03, 0, "top status after a chip reset with the sample clocks stopped");
    if (pm_ack !== 4'h0)
      error($sformatf("pm_ack rose to %b with the sample clocks stopped", pm_ack));
    sample_clocks_held = 1'b0;
    await_acks(4'hF, 60, "after the sample clocks restarted");
    expect_loaded("after the sample clocks restarted");
    @(negedge clk_core);
    pm_req = 4'h0;
    await_acks(4'h0, UNLOCKED_STOP, "after a stop without samples");
  endtask

  // A tester holds scan_en low and drives the clocks. Every reset then follows rst_n
  // with no synchronizer, and every root gate is open whatever pm_req asks.
  task automatic scan_test_resets();
    @(negedge clk_core);
    rst_n = 1'b0;
    test_mode = 1'b1;
    wait_cycles(8);
    @(negedge clk_cfg);
    #(random_fraction() * CFG_PERIOD / 4.0);
    rst_n = 1'b1;
    ring_expect(0, 8'h00, TOP_ID, "top id in the second clk_cfg cycle after a release in test mode");
    expect_loaded("in test mode with every pm_req low");
    ring_expect(0, 8'h03, 0, "top status in test mode with every pm_req low");

    // A gate's open report is cleared by rst_n and needs its sample clock to return.
    @(negedge clk_core);
    pm_req = 4'hF;
    await_acks(4'hF, 300, "after a restart in test mode");
    hold_sample_clocks();
    #(random_fraction() * CORE_PERIOD);
    rst_n = 1'b0;
    #0.1;
    check_outputs_in_reset("at a chip reset in test mode");
    wait_cycles(6);
    @(negedge clk_core);
    rst_n = 1'b1;
    pm_ack_stays_low(40, "in test mode with the sample clocks stopped since the chip reset");
    sample_clocks_held = 1'b0;
    await_acks(4'hF, 60, "in test mode after the sample clocks restarted");
    // The acknowledges reach the top's status through two clk_cfg synchronizer stages.
    repeat (3) @(posedge clk_cfg);
    ring_expect(0, 8'h03, 16'h00F0, "top status in test mode with every channel running");
    expect_loaded("in test mode with every channel running");

    @(negedge clk_core);
    pm_req = 4'h0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    wait_cycles(10);
  endtask

  // CHIP RESET IN RUNNING TRAFFIC
  // Every clock runs on through the reset. Channels whose pm_req is high restart after the release and form a
  // bond, and the others stay stopped with their sample domains in reset.
  task automatic reset_in_traffic(input string what);
    logic [3:0] asked;
    #(random_fraction() * CORE_PERIOD);
    rst_n = 1'b0;
    #0.1;
    check_outputs_in_reset({"at a chip reset ", what});
    for (int c = 0; c < 4; c++) begin
      note_stopped(c, 0);
      for (int i = 0; i < records[c].size(); i++)
        records[c][i].consumed = 1;
      drops_seen[c] = 0;
      setting_thr[c] = THR_RESET;
      setting_xthr[c] = 3 * PREAMBLE_TAPS / 4;
      setting_kp[c] = 2;
      setting_ki[c] = 14;
    end
    active_prefix = PREFIX_RESET;
    wait_cycles(20 + random_below(40));
    asked = pm_req;
    while (!((!asked[0] || arming_clear_after(0, -8, 300)) && (!asked[1] || arming_clear_after(1, -8, 300))
             && (!asked[2] || arming_clear_after(2, -8, 300)) && (!asked[3] || arming_clear_after(3, -8, 300))))
      @(posedge clk_core);
    @(negedge clk_cfg);
    #(random_fraction() * CFG_PERIOD / 4.0);
    rst_n = 1'b1;
    bond_known = 0;
    fork
      if (asked[0]) follow_restart(0, what);
      if (asked[1]) follow_restart(1, what);
      if (asked[2]) follow_restart(2, what);
      if (asked[3]) follow_restart(3, what);
    join
    wait_bond(asked, 8);
    wait_symbols(1);
    ring_expect(0, 8'h03, {4'h0, asked, asked, asked}, {"top status after a chip reset ", what});
    for (int c = 0; c < 4; c++)
      if (!asked[c]) begin
        if (pm_ack[c] !== 1'b0)
          error($sformatf("channel %0d: pm_ack is high after a chip reset %s with its pm_req low", c, what));
        ring_expect(c + 1, 8'h06, 0, $sformatf("channel %0d status, stopped since a chip reset %s", c, what));
      end
  endtask

  // A channel left stopped by a chip reset joins the bond as after any stop.
  task automatic rejoin_after_reset(input int c);
    rejoin_measure = 1;
    start_channel(c, 0);
    wait_bond(4'hF, 6);
    wait_symbols(1);
    check_rejoin_limit();
    rejoin_measure = 0;
  endtask

  task automatic test_resets();
    logic [15:0] back;
    int stopping_channel;
    int restarting_channel;
    int stopped_channel;
    int requested;
    ready_mode = 1;
    reset_without_sample_clocks();
    scan_test_resets();
    bring_up(0);
    wait_bond(4'hF, 8);
    wait_symbols(1.2 + random_fraction());

    // CHIP RESET IN MID-TRAFFIC
    // A request is still inside the ring when the reset comes, and must not come out.
    @(negedge clk_cfg);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 3'd2, 4'h0, 8'h00};
    @(negedge clk_cfg);
    ring_in_data = 16'h0;
    @(negedge clk_cfg);
    ring_in_valid = 1'b0;
    repeat (2) @(negedge clk_cfg);
    #(random_fraction() * CORE_PERIOD);
    hold_clocks();
    rst_n = 1'b0;
    #0.1;
    check_outputs_in_reset("at a chip reset in mid-traffic with every clock stopped");
    #(CFG_PERIOD);
    clocks_held = 1'b0;
    for (int c = 0; c < 4; c++) begin
      note_stopped(c, 0);
      for (int i = 0; i < records[c].size(); i++)
        records[c][i].consumed = 1;
      drops_seen[c] = 0;
    end
    repeat (3) begin
      @(posedge clk_core);
      if (pm_ack !== 4'h0)
        error("pm_ack is not low during chip reset");
    end
    wait_cycles(20 + random_below(40));
    while (!(arming_clear_after(0, -8, 300) && arming_clear_after(1, -8, 300) && arming_clear_after(2, -8, 300)
             && arming_clear_after(3, -8, 300)))
      @(posedge clk_core);
    // A ring word in the first cycle after the release meets a node still in reset.
    @(negedge clk_cfg);
    #(random_fraction() * CFG_PERIOD / 4.0);
    rst_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 3'd0, 4'h0, 8'h00};
    @(posedge clk_cfg);
    #0.1;
    check_outputs_in_reset("in the first clk_cfg cycle after the chip reset");
    @(negedge clk_cfg);
    ring_in_valid = 1'b0;
    bond_known = 0;
    fork
      follow_restart(0, "after a chip reset with every clock stopped");
      follow_restart(1, "after a chip reset with every clock stopped");
      follow_restart(2, "after a chip reset with every clock stopped");
      follow_restart(3, "after a chip reset with every clock stopped");
      begin
        repeat (2) @(posedge clk_cfg);
        set_settings(12);
      end
    join
    ring_expect(0, 8'h00, TOP_ID, "top id after the chip reset");
    ring_expect(0, 8'h04, 4, "top steer after the chip reset");
    wait_bond(4'hF, 8);
    wait_symbols(1);

    // ONE CHANNEL'S DOMAINS
    stop_symbol_end(2, 0);
    start_channel(2, 0);
    wait_bond(4'hF, 6);
    wait_symbols(1);

    // CHIP RESET DURING A STOP AND A RESTART
    stopping_channel = random_below(4);
    restarting_channel = (stopping_channel + 1 + random_below(3)) % 4;
    stop_symbol_end(restarting_channel, 0);
    wait_cycles(random_below($rtoi(period_cycles(active_prefix))));
    @(negedge clk_core);
    pm_req[stopping_channel] = 1'b0;
    note_stop(stopping_channel);
    pm_req[restarting_channel] = 1'b1;
    note_restart(restarting_channel, 0);
    requested = 2 + random_below(7);
    repeat (requested) @(negedge clk_core);
    if (pm_ack[stopping_channel] !== 1'b1)
      error($sformatf("channel %0d: the stop ended before the chip reset that should meet it", stopping_channel));
    if (pm_ack[restarting_channel] !== 1'b0)
      error($sformatf("channel %0d: the restart ended before the chip reset that should meet it", restarting_channel));
    $display("chip reset at %0.1f ns, %0d cycles after the requests: channel %0d stopping, pm_ack %b; channel %0d restarting, pm_ack %b",
             $realtime, requested, stopping_channel, pm_ack[stopping_channel], restarting_channel, pm_ack[restarting_channel]);
    reset_in_traffic($sformatf("during a stop of channel %0d and a restart of channel %0d", stopping_channel, restarting_channel));
    rejoin_after_reset(stopping_channel);

    // CHIP RESET WITH A CHANNEL STOPPED
    stopped_channel = random_below(4);
    stop_symbol_end(stopped_channel, 0);
    wait_cycles(random_below($rtoi(period_cycles(active_prefix))));
    $display("chip reset at %0.1f ns: channel %0d stopped, pm_ack %b", $realtime, stopped_channel, pm_ack[stopped_channel]);
    reset_in_traffic($sformatf("with channel %0d stopped", stopped_channel));
    rejoin_after_reset(stopped_channel);
    finish_run($sformatf(", pm_ack at most %0.1f cycles after a release, rejoin %0d symbols", release_restart_most, most_rejoin));
  endtask

  task automatic test_bond_spread();
    chip_reset_release();
    start_channel(0, 1);
    wait_bond(4'b0001, 8);
    fork
      start_channel(1, 1);
      start_channel(2, 1);
      start_channel(3, 1);
    join
    wait_bond(4'hF, 8);
    wait_symbols(1);

    stop_symbol_end(0, 1);
    source[0].gap = 246;
    wait_symbols(0.5);
    start_channel(0, 1);
    wait_bond(4'hF, 8);
    wait_symbols(1);

    stop_symbol_end(3, 1);
    wait_symbols(2);
    start_channel(3, 0);
    wait_bond(4'hF, 6);
    wait_symbols(1);

    // LONG VALID GAP
    // Twelve cycles without a sample before the 16th pair of a body let the FIFO's
    // read side catch up, so the next pairs go to pointers 15 and 0 with one in flight.
    source[3].body_pause[source[3].next_symbol + 1] = 30;
    source[3].body_pause_cycles = 12;
    wait_symbols(3);
    finish_run("");
  endtask

  // In trial N channel N leads the others by PLACING_LEAD samples and starts a symbol before them, so that
  // each channel places one bond alone and shows its latency.
  task automatic test_bond_phase();
    int shift;
    int lag [4];
    int wanted;
    for (int c = 0; c < 4; c++)
      lag[c] = lead[c];
    bring_up(1);
    wait_bond(4'hF, 8);
    for (int trial = 0; trial < 4; trial++) begin
      wait_symbols(1);
      shift = 300 + random_below(400);
      // Trial 1 places 4 to 8 samples less than a symbol after trial 0's placing
      // arrival, which puts it 4 to 8 cycles before a boundary of the free-running
      // counter, inside its back-dating.
      if (trial == 1) begin
        shift = lag[0] + 1024 + active_prefix - 4 - random_below(5);
        inside_expected = 1;
      end
      for (int c = 0; c < 4; c++) begin
        wanted = shift + (c == trial ? 0 : PLACING_LEAD + random_below(4));
        source[c].gap = wanted - lag[c];
        lag[c] = wanted;
      end
      stop_all();
      new_bond();
      wait_cycles(random_below($rtoi(period_cycles(active_prefix))));
      $display("trial %0d: transmitters moved by %0d samples", trial, shift);
      start_channel(trial, 1);
      wait_symbols(1);
      fork
        if (trial != 0) start_channel(0, 1);
        if (trial != 1) start_channel(1, 1);
        if (trial != 2) start_channel(2, 1);
        if (trial != 3) start_channel(3, 1);
      join
      wait_bond(4'hF, 6);
    end
    wait_symbols(1);
    finish_run("");
  endtask

  task automatic test_pending_prefix();
    bring_up(1);
    wait_bond(4'hF, 8);
    rejoin_measure = 1;
    ring_write(7, 8'h01, 128);
    ring_expect(0, 8'h01, 128, "top prefix_len while channels run");
    ring_expect(0, 8'h02, 64, "top prefix_active while channels run");
    ring_expect(2, 8'h01, 128, "channel 1 prefix_len while channels run");
    ring_expect(2, 8'h02, 64, "channel 1 prefix_active while channels run");
    wait_cycles(random_below($rtoi(period_cycles(active_prefix))));
    stop_symbol_end(1, 1);
    ring_expect(2, 8'h02, 64, "channel 1 prefix_active while one channel is stopped");
    start_channel(1, 1);
    wait_bond(4'hF, 6);
    wait_symbols(1);
    ring_expect(2, 8'h06, 3, "channel 1 status after its restart");
    check_rejoin_limit();

    // THREE OF FOUR STOPPED
    fork
      stop_symbol_end(0, 1);
      stop_symbol_end(2, 1);
      stop_symbol_end(3, 1);
    join
    wait_cycles(20);
    ring_expect(0, 8'h02, 64, "top prefix_active while channel 1 runs alone");
    for (int c = 0; c < 4; c++)
      ring_expect(c + 1, 8'h02, 64, $sformatf("channel %0d prefix_active while channel 1 runs alone", c));
    fork
      start_channel(0, 1);
      start_channel(2, 1);
      start_channel(3, 1);
    join
    wait_bond(4'hF, 6);
    wait_symbols(1);
    finish_run($sformatf(", rejoin %0d symbols", most_rejoin));
  endtask

  function automatic void configure_test();
    for (int c = 0; c < 4; c++) begin
      lead[c] = random_below(40);
      preamble_on_start[c] = 0;
      marginal_on_start[c] = 0;
      near_miss_on_start[c] = 0;
      split_on_start[c] = 0;
      preamble_symbol[c] = -1;
      early_match_on_start[c] = 0;
      valid_from[c] = 0;
      arm_on_slope[c] = 0;
    end
    case (test_name)
      "stall": begin
        lead[0] = 0;
        for (int c = 1; c < 4; c++)
          lead[c] = 154 + random_below(8);
        source[1].rotation = 0.3 / 1024.0;
        source[3].rotation = 0.5 / 1024.0;
        source[2].echo = 1;
      end
      "rate": begin
        sample_period[0] = SAMPLE_PERIOD * 1.0102;
        sample_period[1] = SAMPLE_PERIOD * 1.0098;
        sample_period[2] = SAMPLE_PERIOD * 1.0100;
        sample_period[3] = SAMPLE_PERIOD * 1.0100;
      end
      "bond_spread": begin
        lead[0] = 256;
        lead[1] = 502;
        lead[2] = 10;
        lead[3] = 10;
      end
      "bond_phase":
        for (int c = 0; c < 4; c++)
          lead[c] = random_below(4);
      "unlocked":
        source[2].noise_only = 1;
      "pending_prefix": begin
        source[2].rotation = -0.4 / 1024.0;
        source[3].rotation = 0.5 / 1024.0;
      end
      default: ;
    endcase
    for (int c = 0; c < 4; c++)
      source[c].gap = lead[c];
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "rejoin": test_rejoin();
      "unlocked": test_unlocked();
      "stall": test_stall();
      "rate": test_rate();
      "long_prefix": test_long_prefix();
      "ring": test_ring();
      "resets": test_resets();
      "bond_spread": test_bond_spread();
      "bond_phase": test_bond_phase();
      "pending_prefix": test_pending_prefix();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("trace=%d", trace_channel))
      trace_channel = -1;
    traced_peaks = 0;
    random_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) << 16);
    errors = 0;
    error_lines = 0;
    monitor_on = 0;
    have_index = 0;
    bond_known = 0;
    bond_formed_at = -1;
    steady_offsets = 1;
    most_deviation = 0.0;
    boundary_index = -1;
    inside_expected = 0;
    stepped_in_bond = 0;
    placements_inside = 0;
    starts_checked = 0;
    start_late_most = 0.0;
    beat = 0;
    readouts_done = 0;
    readouts_started = 0;
    readout_cycles_most = 0;
    readout_started = 0;
    held = 0;
    ready_mode = 0;
    ready_burst = 0;
    ring_busy = 0;
    ring_latency_wrong = 0;
    rejoin_measure = 0;
    most_rejoin = 0;
    dated_index = -1;
    dated_valid_at = 0.0;
    shared_placements = 0;
    shared_most = 0.0;
    bounded_placements = 0;
    restarts_done = 0;
    active_prefix = PREFIX_RESET;
    rst_n = 1'b0;
    test_mode = 1'b0;
    pm_req = 4'h0;
    for (int c = 0; c < 4; c++) begin
      sample_period[c] = SAMPLE_PERIOD;
      sample_phase[c] = random_fraction() * SAMPLE_PERIOD;
      source[c] = new(seed, c);
      hold_valid[c] = 1;
      stream_count[c] = 0;
      accepted[c] = 0;
      model[c] = null;
      harvested[c] = 0;
      pin_start[c] = 0;
      window_first[c] = 0;
      window_last[c] = -1;
      stopping[c] = 0;
      stop_time[c] = 0.0;
      generation[c] = 0;
      symbols_checked[c] = 0;
      shifted_symbols[c] = 0;
      filled_symbol[c] = -1;
      filled_generation[c] = -1;
      drops_seen[c] = 0;
      held_stops[c] = 0;
      latency_most[c] = 0.0;
      latency_count[c] = 0;
      placed_arrival[c] = -1.0;
      exit_down[c] = 0;
      exit_in_readout[c] = 0;
      exit_stop_at[c] = 0.0;
      exit_restart_at[c] = 0.0;
      exit_compared[c] = 0;
      exit_least[c] = 0;
      exit_mismatches[c] = 0;
      exit_readouts[c] = 0;
      exit_cycles_most[c] = 0;
      setting_thr[c] = THR_RESET;
      setting_xthr[c] = 3 * PREAMBLE_TAPS / 4;
      setting_kp[c] = 2;
      setting_ki[c] = 14;
    end
    core_phase = random_fraction() * CORE_PERIOD;
    cfg_phase = random_fraction() * CFG_PERIOD;
    configure_test();
    sources_ready = 1;
    watchdog_ns = 1.0e6;
    clocks_on = 1;
    repeat (6) @(posedge clk_cfg);
    monitor_on = 1;
    run_test();
  end

  // WATCHDOG
  initial begin
    wait (clocks_on);
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog after %0.0f ns in run %s", watchdog_ns, test_name);
    $fatal(1, "watchdog");
  end

endmodule
