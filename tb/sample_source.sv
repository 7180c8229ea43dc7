class sample_source;

  localparam int POINTS = 4096;
  localparam int EDGE = 8;                // negated samples either side of each prefix match
  localparam int CAPACITY = 120000;

  // SAMPLE TABLE
  // Every sample has the same energy bucket, so e(n) is constant and the moving
  // energy settles to one value whatever sample the channel starts counting from.
  static shortint point_i[POINTS];
  static shortint point_q[POINTS];
  static int point_energy;
  static bit table_ready = 0;
  static bit reference_i[];
  static bit reference_q[];

  // STREAM
  int unsigned body[1024];                // symbol being built
  int unsigned value[];                   // {Q, I} per stream sample
  int symbol_of[];                        // transmitted symbol number, -1 for noise
  int phase_of[];                         // phase within that symbol
  int symbol_start[int];                  // first prefix sample of each symbol
  int symbol_prefix[int];
  int length;

  // SETTINGS FOR THE NEXT CHUNK
  int prefix;
  bit noise_only;                         // symbols of noise, with no prefix
  bit echo;                               // a weaker, turned match ahead of each prefix match
  int gap;                                // noise samples before the next symbol
  bit preamble_next;
  int preamble_shift[int];                // later symbols with a preamble, by body offset
  bit pause_after_preamble[int];          // hold valid once inside that preamble's search
  int body_pause[int];                    // later symbols with a valid gap, by body offset
  int body_pause_cycles;
  int split_preamble[int];                // later symbols with a split preamble, by score
  bit pattern_i[];                        // signs of the next shifted preamble, if not the reference
  bit pattern_q[];
  int next_symbol;
  real rotation;                          // carrier turn per stream sample, in radians

  // VALID GAPS
  int pause_at[int];                      // stream samples held back, with the cycles they wait
  int pause_rate;                         // random gaps in 4096 samples
  int last_pause;

  longint unsigned state;

  function new(int seed, int channel);
    state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 8) ^ longint'(channel + 1);
    void'(draw());
    void'(draw());
    value = new[CAPACITY];
    symbol_of = new[CAPACITY];
    phase_of = new[CAPACITY];
    length = 0;
    prefix = 64;
    noise_only = 0;
    echo = 0;
    gap = 0;
    preamble_next = 0;
    next_symbol = 0;
    rotation = 0.0;
    pause_rate = 0;
    last_pause = -1;
    body_pause_cycles = 0;
    build_table();
  endfunction

  static function void build_table();
    real radius;
    real angle;
    int energy;
    if (table_ready)
      return;
    radius = $sqrt(976.5 * 65536.0);
    for (int k = 0; k < POINTS; k++) begin
      angle = (k + 0.5) * 2.0 * 3.14159265358979 / POINTS;
      point_i[k] = shortint'($rtoi($floor(radius * $cos(angle) + 0.5)));
      point_q[k] = shortint'($rtoi($floor(radius * $sin(angle) + 0.5)));
      energy = (int'(point_i[k]) * int'(point_i[k]) + int'(point_q[k]) * int'(point_q[k])) >> 16;
      if (k == 0)
        point_energy = energy;
      else if (energy != point_energy)
        $fatal(1, "sample table point %0d has energy %0d, not %0d", k, energy, point_energy);
    end
    build_reference();
    table_ready = 1;
  endfunction

  function longint unsigned draw();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'd2685821657736338717;
  endfunction

  function int unsigned pack(int k);
    return {16'(point_q[k]), 16'(point_i[k])};
  endfunction

  function int unsigned random_point();
    return pack(int'(draw() >> 52));
  endfunction

  // quadrant order of the table: (+,+), (-,+), (-,-), (+,-)
  function int unsigned signed_point(bit sign_i, bit sign_q);
    int quadrant;
    quadrant = sign_q ? (sign_i ? 2 : 3) : (sign_i ? 1 : 0);
    return pack(quadrant * (POINTS / 4) + int'(draw() >> 54));
  endfunction

  static function int unsigned negate(int unsigned word);
    return {16'(-signed'(word[31:16])), 16'(-signed'(word[15:0]))};
  endfunction

  function int unsigned earlier(int t);
    return (t >= 0 && t < length) ? negate(value[t]) : random_point();
  endfunction

  function void push(int unsigned word, int symbol, int phase);
    if (length >= CAPACITY)
      $fatal(1, "sample source is full");
    value[length] = word;
    symbol_of[length] = symbol;
    phase_of[length] = phase;
    length++;
  endfunction

  // REFERENCE SIGNS
  static function void build_reference();
    logic [8:0] lfsr;
    int taps;
    taps = ditchling_pkg::PREAMBLE_TAPS;
    reference_i = new[taps];
    reference_q = new[taps];
    lfsr = '1;
    for (int b = 0; b < 2 * taps; b++) begin
      if (b % 2 == 0)
        reference_i[b / 2] = lfsr[0];
      else
        reference_q[b / 2] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[4], lfsr[8:1]};
    end
  endfunction

  // GENERATION
  // Each symbol is built whole. Around every prefix match the unmatched products are
  // made exactly -|x|^2, so the metric is a straight-sided triangle with one apex.
  function void add_symbol();
    int start;
    int taps;
    start = length;
    taps = ditchling_pkg::PREAMBLE_TAPS;
    symbol_start[next_symbol] = start;
    symbol_prefix[next_symbol] = prefix;

    if (noise_only) begin
      for (int p = 0; p < prefix + 1024; p++)
        push(random_point(), next_symbol, p);
      next_symbol++;
      return;
    end
    for (int i = 0; i < 1024; i++)
      body[i] = random_point();
    if (preamble_next)
      for (int k = 0; k < taps; k++)
        body[k] = signed_point(reference_i[k], reference_q[k]);
    if (preamble_shift.exists(next_symbol)) begin
      for (int k = 0; k < taps; k++)
        if (pattern_i.size() == taps)
          body[preamble_shift[next_symbol] + k] = signed_point(pattern_i[k], pattern_q[k]);
        else
          body[preamble_shift[next_symbol] + k] = signed_point(reference_i[k], reference_q[k]);
      pattern_i.delete();
      pattern_q.delete();
      if (pause_after_preamble.exists(next_symbol))
        pause_at[start + prefix + preamble_shift[next_symbol] + taps + 1] = 1;
    end
    if (body_pause.exists(next_symbol))
      pause_at[start + prefix + body_pause[next_symbol]] = body_pause_cycles;
    for (int j = 1; j <= EDGE; j++)
      body[1024 - prefix - j] = earlier(start - j);
    for (int i = 0; i < EDGE; i++)
      body[1024 - prefix + i] = earlier(start + i - 1024);
    if (echo)
      add_echo(start);
    if (split_preamble.exists(next_symbol))
      split_body_preamble(split_preamble[next_symbol]);

    for (int p = 0; p < prefix; p++)
      push(body[1024 - prefix + p], next_symbol, p);
    for (int i = 0; i < 1024; i++)
      push(body[i], next_symbol, prefix + i);
    next_symbol++;
    preamble_next = 0;
  endfunction

  // The window that ends on the last of these samples matches every tap but the
  // first, which still holds the reset value. Sent from a channel's first counted
  // sample, that window comes one sample before the correlator arms.
  function void add_early_match();
    for (int j = 0; j < ditchling_pkg::PREAMBLE_TAPS - 1; j++)
      push(signed_point(reference_i[j + 1], reference_q[j + 1]), -1, 0);
  endfunction

  // ECHO
  // The products ahead of the negated edge are made turned copies of |x|^2: 90 and
  // -90 degrees in turn, so the metric falls a sample a step, then 45 degrees, where
  // |Re| + |Im| grows again, then 90 and -90 again. The metric then has a second,
  // lower hump about 48 samples before its apex, with five groups below the
  // threshold between them: the apex group must still replace the hump's candidate.
  function int unsigned turned(int t, int steps);
    real angle;
    int k;
    if (t < 0 || t >= length)
      return random_point();
    angle = $atan2(real'(signed'(value[t][31:16])), real'(signed'(value[t][15:0])));
    k = $rtoi($floor(angle * POINTS / (2.0 * 3.14159265358979)));
    for (int near = k - 1; near <= k + 1; near++)
      if (pack((near + POINTS) % POINTS) == value[t])
        return pack((near + steps + 2 * POINTS) % POINTS);
    $fatal(1, "stream sample %0d is not a table point", t);
  endfunction

  function void add_echo(int start);
    int steps;
    for (int j = EDGE + 1; j <= 56; j++) begin
      if (j > 12 && j <= 40)
        steps = POINTS / 8;
      else
        steps = (j % 2 == 1) ? POINTS / 4 : -POINTS / 4;
      body[1024 - prefix - j] = turned(start - j, steps);
    end
  endfunction

  function void add_noise(int count);
    for (int i = 0; i < count; i++)
      push(random_point(), -1, 0);
  endfunction

  function void extend();
    if (gap > 0) begin
      add_noise(gap);
      gap = 0;
    end else
      add_symbol();
  endfunction

  // Symbols from j on are dropped, to be built again with other settings. Only
  // symbols that have not been sent may be dropped.
  function void rewind(int j);
    length = symbol_start[j];
    for (int k = j; k < next_symbol; k++) begin
      symbol_start.delete(k);
      symbol_prefix.delete(k);
    end
    next_symbol = j;
  endfunction

  // first symbol that starts after stream sample t
  function int symbol_after(int t);
    while (length <= t)
      extend();
    forever begin
      for (int k = next_symbol - 1; k >= 0 && symbol_start.exists(k) && symbol_start[k] > t; k--)
        if (k == 0 || !symbol_start.exists(k - 1) || symbol_start[k - 1] <= t)
          return k;
      extend();
    end
  endfunction

  function int unsigned sample(int t);
    while (t >= length)
      extend();
    if (rotation == 0.0)
      return value[t];
    return rotate(value[t], t);
  endfunction

  // CARRIER OFFSET
  // Rounding moves |x|^2 by at most sqrt(2) times the radius, well inside one energy
  // bucket, so e(n) stays constant; the check below makes sure of it.
  function int unsigned rotate(int unsigned word, int t);
    real angle;
    real in_i;
    real in_q;
    shortint out_i;
    shortint out_q;
    int energy;
    angle = rotation * t;
    in_i = real'(signed'(word[15:0]));
    in_q = real'(signed'(word[31:16]));
    out_i = shortint'($rtoi($floor(in_i * $cos(angle) - in_q * $sin(angle) + 0.5)));
    out_q = shortint'($rtoi($floor(in_i * $sin(angle) + in_q * $cos(angle) + 0.5)));
    energy = (int'(out_i) * int'(out_i) + int'(out_q) * int'(out_q)) >> 16;
    if (energy != point_energy)
      $fatal(1, "rotated sample %0d has energy %0d, not %0d", t, energy, point_energy);
    return {16'(out_q), 16'(out_i)};
  endfunction

  // VALID GAPS
  // A held sample is sent after the gap, so the stream itself never changes.
  function bit pause(int t);
    if (pause_at.exists(t)) begin
      pause_at[t]--;
      if (pause_at[t] == 0)
        pause_at.delete(t);
      last_pause = t;
      return 1;
    end
    if (t != last_pause && pause_rate > 0 && int'(draw() >> 52) < pause_rate) begin
      last_pause = t;
      return 1;
    end
    return 0;
  endfunction

  // MARGINAL PREAMBLES
  // Sign flips are drawn until the score lands exactly on the value asked for, which
  // must be even: cI + dI and cQ + dQ always have the parity of the taps where rI
  // and rQ differ. On the threshold, both terms are positive, every 16-tap chunk of
  // cQ holds an odd count and taps 52 and 53 of dQ split, so a count one short there
  // misses it. Just below an odd threshold, the second term is not negative and tap 5
  // of dI matches, so a dI one short would reach the threshold.
  function void draw_marginal_preamble(int score, bit below);
    int taps;
    int flip;
    int same;
    int crossed;
    int chunk;
    bit fits;
    taps = ditchling_pkg::PREAMBLE_TAPS;
    for (int trial = 0; trial < 100000; trial++) begin
      pattern_i = reference_i;
      pattern_q = reference_q;
      for (int f = 0; f < 20; f++) begin
        flip = int'(draw() % longint'(2 * taps));
        if (flip < taps)
          pattern_i[flip] = !pattern_i[flip];
        else
          pattern_q[flip - taps] = !pattern_q[flip - taps];
      end
      same = -taps;
      crossed = 0;
      for (int k = 0; k < taps; k++) begin
        same += (pattern_i[k] == reference_i[k]) + (pattern_q[k] == reference_q[k]);
        crossed += (pattern_q[k] == reference_i[k]) - (pattern_i[k] == reference_q[k]);
      end
      if (below)
        fits = same > 0 && crossed >= 0 && same + crossed == score && pattern_i[5] == reference_q[5];
      else begin
        fits = same > 0 && crossed > 0 && same + crossed == score
               && (pattern_q[52] == reference_i[52]) != (pattern_q[53] == reference_i[53]);
        for (int c = 0; c < taps / 16; c++) begin
          chunk = 0;
          for (int k = 16 * c; k < 16 * c + 16; k++)
            chunk += pattern_q[k] == reference_q[k];
          if (chunk % 2 == 0)
            fits = 0;
        end
      end
      if (fits)
        return;
    end
    $fatal(1, "no marginal preamble found for score %0d", score);
  endfunction

  // SPLIT PREAMBLE
  // The windows ending on body samples 63 and 64 score s and s or s - 2, and those
  // around them stay lower, so a search that opens on the first must keep it against
  // an equal or a slightly lower neighbour. Signs of the first 72 body samples are
  // flipped one at a time, keeping each flip that does not raise the cost.
  function int body_score(int last);
    int taps;
    int same;
    int crossed;
    int unsigned word;
    taps = ditchling_pkg::PREAMBLE_TAPS;
    same = -taps;
    crossed = 0;
    for (int k = 0; k < taps; k++) begin
      word = body[(last - taps + 1 + k + 1024) % 1024];
      same += (word[15] == reference_i[k]) + (word[31] == reference_q[k]);
      crossed += (word[31] == reference_i[k]) - (word[15] == reference_q[k]);
    end
    return (same < 0 ? -same : same) + (crossed < 0 ? -crossed : crossed);
  endfunction

  function int split_cost(int score);
    int cost;
    int next;
    int other;
    cost = 10 * (body_score(63) > score ? body_score(63) - score : score - body_score(63));
    next = body_score(64);
    if (next != score && next != score - 2)
      cost += 10 * (next > score ? next - score : score - 2 - next);
    for (int o = 2; o < 8; o++) begin
      other = body_score(63 + o);
      if (other > score - 2)
        cost += 5 * (other - score + 2);
    end
    for (int o = 1; o < 8; o++) begin
      other = body_score(63 - o);
      if (other > score - 4)
        cost += 5 * (other - score + 4);
    end
    return cost;
  endfunction

  function void split_body_preamble(int score);
    int cost;
    int tried;
    int place;
    int unsigned kept;
    for (int attempt = 0; attempt < 20; attempt++) begin
      for (int k = 0; k < ditchling_pkg::PREAMBLE_TAPS; k++) begin
        body[k] = signed_point(reference_i[k], body[k][31]);
        body[k + 1] = signed_point(body[k + 1][15], reference_i[k]);
      end
      cost = split_cost(score);
      for (tried = 0; tried < 4000 && cost > 0; tried++) begin
        place = int'(draw() % 144);
        kept = body[place / 2];
        if (place % 2 == 0)
          body[place / 2] = signed_point(!kept[15], kept[31]);
        else
          body[place / 2] = signed_point(kept[15], !kept[31]);
        if (split_cost(score) <= cost)
          cost = split_cost(score);
        else
          body[place / 2] = kept;
      end
      if (cost == 0)
        return;
    end
    $fatal(1, "no split preamble found for score %0d", score);
  endfunction

  // score of the sign window that ends on stream sample t
  function int sign_score(int t);
    int taps;
    int same;
    int crossed;
    int unsigned word;
    taps = ditchling_pkg::PREAMBLE_TAPS;
    same = -taps;
    crossed = 0;
    for (int k = 0; k < taps; k++) begin
      word = sample(t - taps + 1 + k);
      same += (word[15] == reference_i[k]) + (word[31] == reference_q[k]);
      crossed += (word[31] == reference_i[k]) - (word[15] == reference_q[k]);
    end
    return (same < 0 ? -same : same) + (crossed < 0 ? -crossed : crossed);
  endfunction

  // first body sample of symbol j, or -1 where it was not sent
  function int body_start(int j);
    if (!symbol_start.exists(j))
      return -1;
    return symbol_start[j] + symbol_prefix[j];
  endfunction

endclass
