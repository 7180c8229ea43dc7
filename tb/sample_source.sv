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
  int unsigned value[];                   // {Q, I} per stream sample
  int symbol_of[];                        // transmitted symbol number, -1 for noise
  int phase_of[];                         // phase within that symbol
  int symbol_start[int];                  // first prefix sample of each symbol
  int symbol_prefix[int];
  int length;

  // SETTINGS FOR THE NEXT CHUNK
  int prefix;
  bit noise_only;                         // symbols of noise, with no prefix
  int gap;                                // noise samples before the next symbol
  bit preamble_next;
  int next_symbol;
  real rotation;                          // carrier turn per stream sample, in radians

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
    gap = 0;
    preamble_next = 0;
    next_symbol = 0;
    rotation = 0.0;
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
    int unsigned body[1024];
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
    for (int j = 1; j <= EDGE; j++)
      body[1024 - prefix - j] = earlier(start - j);
    for (int i = 0; i < EDGE; i++)
      body[1024 - prefix + i] = earlier(start + i - 1024);

    for (int p = 0; p < prefix; p++)
      push(body[1024 - prefix + p], next_symbol, p);
    for (int i = 0; i < 1024; i++)
      push(body[i], next_symbol, prefix + i);
    next_symbol++;
    preamble_next = 0;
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

  // first body sample of symbol j, or -1 where it was not sent
  function int body_start(int j);
    if (!symbol_start.exists(j))
      return -1;
    return symbol_start[j] + symbol_prefix[j];
  endfunction

endclass
