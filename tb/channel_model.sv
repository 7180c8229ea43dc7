class channel_model;

  localparam int TAPS = ditchling_pkg::PREAMBLE_TAPS;
  localparam int DELAY = ditchling_pkg::EVENT_DELAY;
  localparam int PEAK = 0;
  localparam int PREAMBLE = 1;

  // SETTINGS
  int prefix;
  int nsym;
  int thr;
  int xthr;
  int kp;
  int ki;

  int n;                                  // accepted samples since the settings load

  // AUTOCORRELATOR
  int unsigned delay_line[1024];
  int unsigned history[256];
  int sum_r;
  int sum_i;
  int energy;

  // PEAK DETECTOR
  longint group_sum;
  longint group_max;
  int group_max_at;
  longint best;
  int candidate;
  int count;
  bit hold;                               // no candidate until a group of zeros ends

  // PREAMBLE CROSS-CORRELATOR
  logic [TAPS-1:0] ref_i;
  logic [TAPS-1:0] ref_q;
  logic [TAPS-1:0] window_i;
  logic [TAPS-1:0] window_q;
  bit search_open;
  int search_end;
  int search_best;
  int search_at;
  int quiet_until;

  // EVENTS, APPLIED 80 SAMPLES AFTER THEIR MARK
  int event_at[$];
  int event_kind[$];

  // FLYWHEEL
  longint phase;
  longint drift;
  bit locked;
  int misses;
  bit seen;
  bit start_next;

  // STRIP
  bit in_prefix;
  int prefix_position;
  bit in_body;
  int position;
  int written[$];                         // first prefix sample of every symbol written
  int lost[$];                            // first prefix sample of every symbol lost

  // LOG
  int peaks[$];
  int preambles[$];
  int lock_at;
  int unlock_at;
  bit applied;                            // an event was applied at the last sample
  int applied_error;

  function new(int prefix_len, int thr_value, int xthr_value, int kp_value, int ki_value);
    logic [8:0] lfsr;
    prefix = prefix_len;
    nsym = 1024 + prefix_len;
    thr = thr_value;
    xthr = xthr_value;
    kp = kp_value;
    ki = ki_value;
    n = 0;
    sum_r = 0;
    sum_i = 0;
    energy = 0;
    group_sum = 0;
    group_max = 0;
    group_max_at = 0;
    best = 0;
    candidate = 0;
    count = 0;
    hold = 0;
    lfsr = '1;
    for (int k = 0; k < TAPS; k++) begin
      ref_i[k] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[4], lfsr[8:1]};
      ref_q[k] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[4], lfsr[8:1]};
    end
    window_i = '0;
    window_q = '0;
    search_open = 0;
    search_end = 0;
    search_best = 0;
    search_at = 0;
    quiet_until = -1;
    phase = 0;
    drift = 0;
    locked = 0;
    misses = 0;
    seen = 0;
    start_next = 0;
    in_prefix = 0;
    prefix_position = 0;
    in_body = 0;
    position = 0;
    lock_at = -1;
    unlock_at = -1;
    applied = 0;
    applied_error = 0;
  endfunction

  static function int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  static function int wrap24(int value);
    return int'(24'(value) ^ 24'h800000) - 32'h800000;
  endfunction

  static function longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  function int wrap_phase(int value);
    while (2 * value >= nsym)
      value -= nsym;
    while (2 * value < -nsym)
      value += nsym;
    return value;
  endfunction

  function void schedule(int at, int kind);
    int slot;
    slot = 0;
    while (slot < event_at.size() && event_at[slot] <= at)
      slot++;
    event_at.insert(slot, at);
    event_kind.insert(slot, kind);
  endfunction

  // AUTOCORRELATOR AND PEAK DETECTOR
  function void autocorr(int unsigned word);
    longint sample_i;
    longint sample_q;
    longint delayed_i;
    longint delayed_q;
    int unsigned delayed;
    int unsigned subtracted;
    int product_r;
    int product_i;
    int power;
    longint metric;
    longint metric_held;
    bit above;
    int place;

    sample_i = longint'(signed'(word[15:0]));
    sample_q = longint'(signed'(word[31:16]));
    delayed = (n >= 1024) ? delay_line[n % 1024] : 32'd0;
    delay_line[n % 1024] = word;
    delayed_i = longint'(signed'(delayed[15:0]));
    delayed_q = longint'(signed'(delayed[31:16]));

    product_r = sat16((sample_i * delayed_i + sample_q * delayed_q) >>> 16);
    product_i = sat16((sample_q * delayed_i - sample_i * delayed_q) >>> 16);
    subtracted = (n >= 1024 + prefix) ? history[(n - prefix) % 256] : 32'd0;
    history[n % 256] = {16'(product_r), 16'(product_i)};
    sum_r = wrap24(sum_r + product_r - int'(signed'(subtracted[31:16])));
    sum_i = wrap24(sum_i + product_i - int'(signed'(subtracted[15:0])));

    power = int'((sample_i * sample_i + sample_q * sample_q) >> 16);
    if (power > 32767)
      power = 32767;
    energy = (energy - (energy >> 6) + power) & 32'h1FFFFF;

    metric = magnitude(sum_r) + magnitude(sum_i);
    above = 16 * metric >= longint'(thr) * ((longint'(energy) * prefix) >> 6);
    metric_held = (n >= 1024 + prefix && above) ? metric : 0;

    if (n < 1024 + prefix)
      return;
    place = (n - 1024 - prefix) % 6;
    if (place == 0) begin
      group_sum = metric_held;
      group_max = metric_held;
      group_max_at = n;
    end else begin
      group_sum += metric_held;
      if (metric_held > group_max) begin
        group_max = metric_held;
        group_max_at = n;
      end
    end
    if (place == 5) begin
      if (hold) begin
        if (group_sum == 0)
          hold = 0;
      end else if (group_sum > best) begin
        best = group_sum;
        candidate = group_max_at;
        count = 0;
      end else if (best > 0) begin
        count++;
        if (count == 8) begin
          peaks.push_back(candidate);
          schedule(candidate + DELAY, PEAK);
          best = 0;
          count = 0;
          hold = 1;
        end
      end
    end
  endfunction

  // PREAMBLE CROSS-CORRELATOR
  function void xcorr(int unsigned word);
    int c_i;
    int c_q;
    int d_q;
    int d_i;
    int score;
    window_i = {word[15], window_i[TAPS-1:1]};
    window_q = {word[31], window_q[TAPS-1:1]};
    if (n < TAPS - 1)
      return;
    c_i = $countones(~(window_i ^ ref_i));
    c_q = $countones(~(window_q ^ ref_q));
    d_q = $countones(~(window_q ^ ref_i));
    d_i = $countones(~(window_i ^ ref_q));
    score = ((c_i + c_q - TAPS) < 0 ? TAPS - c_i - c_q : c_i + c_q - TAPS)
          + ((d_q - d_i) < 0 ? d_i - d_q : d_q - d_i);
    if (search_open) begin
      if (score > search_best) begin
        search_best = score;
        search_at = n;
      end
    end else if (score >= xthr && n > quiet_until) begin
      search_open = 1;
      search_end = n + 7;
      search_best = score;
      search_at = n;
    end
    if (search_open && n == search_end) begin
      search_open = 0;
      preambles.push_back(search_at);
      schedule(search_at + DELAY, PREAMBLE);
      quiet_until = n + nsym;
    end
  endfunction

  // FLYWHEEL
  function void flywheel();
    longint next;
    longint step;
    int phi;
    int expected;
    int error;
    bit wrapped;

    phi = int'(phase >>> 16);
    next = phase + 65536 + drift;
    applied = 0;
    while (event_at.size() > 0 && event_at[0] < n) begin
      void'(event_at.pop_front());
      void'(event_kind.pop_front());
    end
    if (event_at.size() > 0 && event_at[0] == n) begin
      int kind;
      kind = PEAK;
      while (event_at.size() > 0 && event_at[0] == n) begin
        void'(event_at.pop_front());
        if (event_kind.pop_front() == PREAMBLE)
          kind = PREAMBLE;
      end
      if (!locked) begin
        next = (kind == PEAK) ? longint'(DELAY) << 16 : longint'(prefix + TAPS + DELAY) << 16;
        drift = 0;
        locked = 1;
        misses = 0;
        seen = 0;
        lock_at = n;
      end else begin
        expected = (kind == PEAK) ? nsym - 1 : prefix + TAPS - 1;
        error = wrap_phase(expected - (phi - DELAY));
        applied = 1;
        applied_error = error;
        if (error >= -16 && error <= 16) begin
          step = longint'(error) << 16;
          next += step >>> kp;
          drift += step >>> ki;
          if (drift > 4096)
            drift = 4096;
          if (drift < -4096)
            drift = -4096;
          seen = 1;
        end
      end
    end

    wrapped = 0;
    if ((next >>> 16) >= nsym) begin
      next -= longint'(nsym) << 16;
      wrapped = 1;
    end else if (next < 0) begin
      next += longint'(nsym) << 16;
      wrapped = 1;
    end
    if (wrapped && locked) begin
      if (seen)
        misses = 0;
      else
        misses++;
      seen = 0;
      if (misses == 4) begin
        locked = 0;
        drift = 0;
        misses = 0;
        unlock_at = n;
      end
    end
    phase = next;
    start_next = wrapped;
  endfunction

  // STRIP
  // A start mark begins a prefix count, which may run beside the end of the
  // previous body. The new body begins only if that body has ended by then.
  function void strip();
    if (in_body) begin
      position++;
      if (position == 1024)
        in_body = 0;
    end
    if (in_prefix) begin
      prefix_position++;
      if (prefix_position == prefix) begin
        in_prefix = 0;
        if (!in_body) begin
          in_body = 1;
          position = 0;
          written.push_back(n - prefix);
        end else
          lost.push_back(n - prefix);
      end
    end
    if (start_next && locked) begin
      in_prefix = 1;
      prefix_position = 0;
    end
  endfunction

  // Stops are left to the bench, which knows when each request was made.
  function void step(int unsigned word);
    strip();
    autocorr(word);
    xcorr(word);
    flywheel();
    n++;
  endfunction

endclass
