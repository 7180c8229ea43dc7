// BODY START MEASUREMENT
// Measures where the bodies read out of the top start against the transmitted bodies, and where the peak detector
// places its peaks against the transmitted symbols' ends, on symbols of random phase at the reset settings.
//
// Stimulus, at the top's ports: every clock steady at its nominal rate, out_ready high, every setting at its reset
// value (L = 64). Each front end sends back-to-back symbols of a 64-sample prefix and a 1,024-sample body whose
// samples have a random phase and an amplitude of 8000, with no noise and no preamble; the four streams start at
// random places within a symbol. All four channels are started together and left running.
//
// Results: each body read out is placed by its first pair, at the stream sample where its channel wrote it, and
// its start is taken against the nearest transmitted body (positive: late). Each peak is taken against the nearest
// transmitted symbol's last sample. Bodies are counted by their place after the lock that began them: the first
// body after a lock, the settling ones (the next seven) and the steady ones (from the eighth on). The later bounds
// hold for every body after the first, the steady bounds for the steady ones too. The run fails when a body starts
// outside the bounds given, when the first body after a lock does not start where the lock's peak lies (the lock
// loads the phase from that peak alone), when a channel loses its lock, when a read-out pair is not one that its
// channel wrote, or when the readout or the measurement cannot place what it sees. It counts the peaks that a
// locked flywheel skips (error beyond 16 samples).
//
// This is a measurement bench: it watches the partitions' internal signals, which the sign-off bench may not.
//
// Plusargs: seed, duration_us, and the bounds in samples: first_early, first_late, later_early, later_late,
// steady_early, steady_late.
`timescale 1ns / 1ps

module body_start_tb;

  localparam real SAMPLE_PERIOD = 9.765625;   // 102.4 MHz
  localparam real CORE_PERIOD = 10.0;
  localparam real CFG_PERIOD = 40.0;
  localparam int L = 64;                      // reset value of the prefix length
  localparam int NSYM = 1024 + L;
  localparam int AMPLITUDE = 8000;
  localparam int CAPACITY = 400000;           // stream samples a channel, 3.9 ms
  localparam int SEARCH = 30000;              // stream samples searched back for a read-out pair
  localparam int BEATS = 512;                 // beats of one bonded symbol

  // SETTINGS OF THE RUN
  int seed = 1;
  int duration_us = 2500;
  int first_early = 1000;
  int first_late = 1000;
  int later_early = 1000;
  int later_late = 1000;
  int steady_early = 1000;
  int steady_late = 1000;
  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t ns: %s", $time, text);
  endfunction

  // CLOCKS AND PORTS
  logic [3:0] clk_smp = '0;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] smp_i [4];
  logic [15:0] smp_q [4];
  logic [3:0] smp_valid = '0;
  logic [255:0] out_data;
  logic out_valid;
  logic [3:0] out_mask;
  logic [7:0] out_symbol;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [3:0] pm_req = '0;
  logic [3:0] pm_ack;
  logic [43:0] scan_out;

  real phase_delay [4];

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(CFG_PERIOD / 2) clk_cfg = !clk_cfg;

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
    .out_ready      (1'b1),
    .out_mask       (out_mask),
    .out_symbol     (out_symbol),
    .clk_cfg        (clk_cfg),
    .rst_n          (rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'h0000),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pm_req         (pm_req),
    .pm_ack         (pm_ack),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (44'h0),
    .scan_out       (scan_out)
  );

  // TRANSMITTED STREAMS
  // Stream sample t of channel c is the one presented after the t-th rising edge of clk_smpN. Symbol j's first prefix
  // sample is stream sample j * NSYM - offset[c].
  int unsigned stream [4][];
  int offset [4];
  int fed [4];                                // stream samples presented so far

  function automatic int unsigned sample_word(real angle);
    int i;
    int q;
    i = $rtoi($floor(AMPLITUDE * $cos(angle) + 0.5));
    q = $rtoi($floor(AMPLITUDE * $sin(angle) + 0.5));
    return {16'(q), 16'(i)};
  endfunction

  function automatic void build_stream(int c);
    int unsigned body [1024];
    int t;
    stream[c] = new[CAPACITY];
    t = -offset[c];
    while (t < CAPACITY) begin
      for (int k = 0; k < 1024; k++)
        body[k] = sample_word(2.0 * 3.14159265358979 * ($urandom() / 4294967296.0));
      for (int k = 0; k < NSYM; k++, t++)
        if (t >= 0 && t < CAPACITY)
          stream[c][t] = k < L ? body[1024 - L + k] : body[k - L];
    end
  endfunction

  // Signed distance from t to the nearest point p + j * NSYM.
  function automatic int nearest(int t, int p);
    int d;
    d = (t - p) % NSYM;
    if (d < 0)
      d += NSYM;
    return d >= NSYM / 2 ? d - NSYM : d;
  endfunction

  function automatic int body_offset(int c, int t);
    return nearest(t, L - offset[c]);
  endfunction

  function automatic int peak_offset(int c, int t);
    return nearest(t, NSYM - 1 - offset[c]);
  endfunction

  // FRONT ENDS
  for (genvar c = 0; c < 4; c++) begin : front
    initial begin
      #0.001;                                 // once the run has drawn the phase delays
      #(phase_delay[c]);
      forever begin
        #(SAMPLE_PERIOD / 2) clk_smp[c] = 1'b1;
        #(SAMPLE_PERIOD / 2) clk_smp[c] = 1'b0;
      end
    end

    always @(posedge clk_smp[c]) begin
      if (fed[c] >= CAPACITY) begin
        error($sformatf("channel %0d's stream ran out", c));
        $finish;
      end
      smp_i[c] <= stream[c][fed[c]][15:0];
      smp_q[c] <= stream[c][fed[c]][31:16];
      fed[c] <= fed[c] + 1;
    end
  end

  // WHAT EACH CHANNEL TAKES AND WRITES
  // The sample that a partition holds at its input register is placed in its stream by continuity: it follows the
  // last one placed, or else it is searched for among the samples just presented.
  int in_at [4];                              // stream sample at the input register, -1 until placed
  int index_at [4][4096];                     // stream sample of each input index
  int locks [4];
  int losses [4];
  int since_lock [4];                         // bodies begun since the last lock
  int written_rank [4][int];                  // body's first stream sample -> bodies before it since its lock
  int written_lock_peak [4][int];             // and the place of the peak that began that lock
  int last_peak [4];                          // place of the channel's latest peak
  int lock_peak [4];                          // place of the peak that began the channel's lock
  int skipped [4];                            // peaks applied while locked, with an error beyond +-16
  int peaks [4];
  int peak_least = 1 << 30;
  int peak_most = -(1 << 30);
  int peak_histogram [int];
  bit was_locked [4];

  function automatic int place_input(int c, int unsigned word);
    if (in_at[c] >= 0 && in_at[c] + 1 < fed[c] && stream[c][in_at[c] + 1] == word)
      return in_at[c] + 1;
    for (int t = fed[c] - 1; t >= 0 && t >= fed[c] - 8; t--)
      if (stream[c][t] == word)
        return t;
    return -1;
  endfunction

  // The partitions' nets are read half a sample period after their clock's edge, when they have settled.
  `define WATCH_CHANNEL(N) \
    always @(negedge clk_smp[N]) begin \
      if (dut.u_channel``N.in_valid === 1'b1) begin \
        in_at[N] = place_input(N, {dut.u_channel``N.in_q, dut.u_channel``N.in_i}); \
        if (in_at[N] < 0) \
          error($sformatf("channel %0d's input sample %h is none of the samples just presented", N, \
                          {dut.u_channel``N.in_q, dut.u_channel``N.in_i})); \
        else \
          index_at[N][dut.u_channel``N.in_index] = in_at[N]; \
      end \
      if (dut.u_channel``N.locked_smp === 1'b1 && !was_locked[N]) begin \
        locks[N]++; \
        since_lock[N] = 0; \
        lock_peak[N] = last_peak[N]; \
      end \
      if (dut.u_channel``N.u_flywheel.locked === 1'b1 && dut.u_channel``N.u_flywheel.event_applies === 1'b1 \
          && dut.u_channel``N.u_flywheel.event_error_ok !== 1'b1 && dut.u_channel``N.in_valid === 1'b1) \
        skipped[N]++; \
      if (dut.u_channel``N.locked_smp !== 1'b1 && was_locked[N]) \
        losses[N]++; \
      was_locked[N] = dut.u_channel``N.locked_smp === 1'b1; \
      if (dut.u_channel``N.peak_valid === 1'b1) \
        note_peak(N, index_at[N][dut.u_channel``N.peak_index]); \
      if (dut.u_channel``N.write_valid === 1'b1 && dut.u_channel``N.write_first === 1'b1) \
        note_written(N, dut.u_channel``N.write_pair); \
    end

  `WATCH_CHANNEL(0)
  `WATCH_CHANNEL(1)
  `WATCH_CHANNEL(2)
  `WATCH_CHANNEL(3)

  function automatic void note_peak(int c, int t);
    int s;
    s = peak_offset(c, t);
    last_peak[c] = s;
    peaks[c]++;
    if (!peak_histogram.exists(s))
      peak_histogram[s] = 0;
    peak_histogram[s]++;
    if (s < peak_least)
      peak_least = s;
    if (s > peak_most)
      peak_most = s;
  endfunction

  // The first pair of a body is written one or two samples after its later sample was taken.
  function automatic void note_written(int c, logic [63:0] pair);
    for (int t = in_at[c] - 1; t >= 0 && t >= in_at[c] - 4; t--)
      if ({stream[c][t + 1], stream[c][t]} == pair) begin
        written_rank[c][t] = since_lock[c];
        written_lock_peak[c][t] = lock_peak[c];
        since_lock[c]++;
        return;
      end
    error($sformatf("channel %0d wrote a first pair %h that is not among its last input samples", c, pair));
  endfunction

  // READOUT
  int beat = 0;
  int bonded = 0;
  logic [7:0] symbol_index;
  // Bodies by their place after their lock: the first, the next seven (while the lock's first peaks still weigh in
  // the loop's sum), and the steady ones from the eighth on.
  localparam int SETTLING = 8;
  localparam string KIND_NAME [3] = '{"first body after a lock", "settling body", "steady body"};
  int counted [3];
  int least [3] = '{1 << 30, 1 << 30, 1 << 30};
  int most [3] = '{-(1 << 30), -(1 << 30), -(1 << 30)};
  int histogram [3][int];

  function automatic void judge_first_pair(int c, logic [63:0] pair);
    int t;
    int rank;
    int o;
    int kind;
    t = -1;
    for (int a = fed[c] - 2; a >= 0 && a >= fed[c] - SEARCH; a--)
      if ({stream[c][a + 1], stream[c][a]} == pair && written_rank[c].exists(a)) begin
        t = a;
        break;
      end
    if (t < 0) begin
      error($sformatf("bonded symbol %0d: channel %0d's first pair %h is no first pair that the channel wrote",
                      symbol_index, c, pair));
      return;
    end
    rank = written_rank[c][t];
    written_rank[c].delete(t);
    // The lock loads the phase from its peak alone, so the first body after it starts where that peak lies.
    if (rank == 0 && body_offset(c, t) != written_lock_peak[c][t])
      error($sformatf("bonded symbol %0d: channel %0d's first body after its lock starts %0d samples from the body, its lock peak %0d samples from the symbol's end",
                      symbol_index, c, body_offset(c, t), written_lock_peak[c][t]));
    o = body_offset(c, t);
    kind = rank == 0 ? 0 : rank < SETTLING ? 1 : 2;
    counted[kind]++;
    if (!histogram[kind].exists(o))
      histogram[kind][o] = 0;
    histogram[kind][o]++;
    if (o < least[kind])
      least[kind] = o;
    if (o > most[kind])
      most[kind] = o;
    if ((kind == 0 && (o < -first_early || o > first_late)) || (kind > 0 && (o < -later_early || o > later_late))
        || (kind == 2 && (o < -steady_early || o > steady_late)))
      error($sformatf("bonded symbol %0d: channel %0d's %0s (body %0d after its lock) starts %0d samples %0s the body",
                      symbol_index, c, KIND_NAME[kind], rank, o < 0 ? -o : o, o < 0 ? "before" : "after"));
  endfunction

  always @(posedge clk_core) begin
    if (rst_n && out_valid === 1'b1) begin
      if (beat == 0) begin
        symbol_index = out_symbol;
        bonded++;
        for (int c = 0; c < 4; c++)
          if (out_mask[c] === 1'b1)
            judge_first_pair(c, out_data[64 * c +: 64]);
      end else if (out_symbol !== symbol_index) begin
        error($sformatf("bonded symbol %0d changed its index to %0d at beat %0d", symbol_index, out_symbol, beat));
      end
      beat = beat == BEATS - 1 ? 0 : beat + 1;
    end
  end

  // RUN
  function automatic string histogram_text(int h [int]);
    string text;
    text = "";
    foreach (h[k])
      text = {text, $sformatf(" %0d:%0d", k, h[k])};
    return text;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("duration_us=%d", duration_us));
    void'($value$plusargs("first_early=%d", first_early));
    void'($value$plusargs("first_late=%d", first_late));
    void'($value$plusargs("later_early=%d", later_early));
    void'($value$plusargs("later_late=%d", later_late));
    void'($value$plusargs("steady_early=%d", steady_early));
    void'($value$plusargs("steady_late=%d", steady_late));
    void'($urandom(seed));
    for (int c = 0; c < 4; c++) begin
      offset[c] = $urandom_range(NSYM - 1);
      phase_delay[c] = SAMPLE_PERIOD * ($urandom_range(999) / 1000.0);
      build_stream(c);
      in_at[c] = -1;
      fed[c] = 0;
      smp_i[c] = '0;
      smp_q[c] = '0;
    end
    smp_valid = 4'hf;
    repeat (10) @(posedge clk_cfg);
    rst_n = 1'b1;
    repeat (20) @(posedge clk_cfg);
    @(posedge clk_core) pm_req <= 4'hf;
    #(duration_us * 1000.0);

    for (int c = 0; c < 4; c++) begin
      if (locks[c] == 0)
        error($sformatf("channel %0d never locked", c));
      if (losses[c] > 0)
        error($sformatf("channel %0d lost its lock %0d times on a steady transmitter", c, losses[c]));
    end
    if (counted[0] == 0 || counted[1] == 0 || counted[2] == 0)
      error("no first, settling or steady body was read out");
    $display("BODY START seed %0d, %0d us, stream offsets %0d %0d %0d %0d, %0d bonded symbols read out", seed,
             duration_us, offset[0], offset[1], offset[2], offset[3], bonded);
    $display("SKIPPED peaks while locked, error beyond 16 samples: %0d %0d %0d %0d", skipped[0], skipped[1], skipped[2],
             skipped[3]);
    $display("PEAKS %0d %0d %0d %0d, from %0d to %0d samples against the symbol's last sample; histogram%s",
             peaks[0], peaks[1], peaks[2], peaks[3], peak_least, peak_most, histogram_text(peak_histogram));
    $display("FIRST bodies after a lock: %0d, from %0d to %0d samples (bound %0d to %0d); histogram%s", counted[0],
             least[0], most[0], -first_early, first_late, histogram_text(histogram[0]));
    $display("SETTLING bodies 1 to %0d after a lock: %0d, from %0d to %0d samples (bound %0d to %0d); histogram%s",
             SETTLING - 1, counted[1], least[1], most[1], -later_early, later_late, histogram_text(histogram[1]));
    $display("STEADY bodies %0d and later after a lock: %0d, from %0d to %0d samples (bound %0d to %0d); histogram%s",
             SETTLING, counted[2], least[2], most[2], steady_early > later_early ? -later_early : -steady_early,
             steady_late > later_late ? later_late : steady_late, histogram_text(histogram[2]));
    if (errors == 0)
      $display("ok body start seed %0d", seed);
    else
      $display("FAIL body start seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule
