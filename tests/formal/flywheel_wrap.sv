module flywheel_wrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_index,
  input  logic [8:0]  prefix_len,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic        peak_valid,
  input  logic [11:0] peak_index,
  input  logic        pre_valid,
  input  logic [11:0] pre_index
);

  logic [27:0] next_wrap;
  logic        wrapped;
  logic [26:1] phase;
  logic [13:1] drift;
  logic        locked;
  logic        peak_pending;
  logic        preamble_pending;
  logic [11:0] wrap_step;
  logic [9:0]  preamble_offset;

  timing_flywheel u_flywheel (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_index         (in_index),
    .prefix_len       (prefix_len),
    .kp               (kp),
    .ki               (ki),
    .peak_valid       (peak_valid),
    .peak_index       (peak_index),
    .pre_valid        (pre_valid),
    .pre_index        (pre_index),
    .sym_start        (),
    .locked           (locked),
    .next_wrap        (next_wrap),
    .wrapped          (wrapped),
    .phase            (phase),
    .drift            (drift),
    .peak_pending     (peak_pending),
    .preamble_pending (preamble_pending),
    .wrap_step        (wrap_step),
    .preamble_offset  (preamble_offset)
  );

  // RESET AT THE START
  // The property concerns the cycles after a reset, so every run begins in one.
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) assume (!rst_n);
  end

  // SAMPLES AND DECLARATIONS SINCE RESET
  reg [10:0] accepted;                  // saturates at 1024
  reg        declared;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 11'd0;
      declared <= 1'b0;
    end else begin
      if (in_valid && !accepted[10]) accepted <= accepted + 11'd1;
      if (peak_valid || pre_valid) declared <= 1'b1;
    end
  end

  // PREFIX LENGTH
  // L lies in 64 to 256 (Specification, Symbols and notation). The sample
  // side loads it again after every reset, and may first load a bundle offered
  // before the reset. The current one follows within about 12 clk_cfg cycles
  // (Interface specification, Channel registers), about 50 samples, long
  // before sample 1024 (Specification, Settings and the register ring) and
  // before the first declaration, which comes at sample 70 at the earliest
  // (Specification, Preamble cross-correlator and Peak detector). L is
  // therefore held once a declaration has been seen or 1024 samples taken.
  reg [8:0] prefix_before;

  always @(posedge clk) begin
    prefix_before <= prefix_len;
  end

  always @(*) begin
    assume (prefix_len >= 9'd64 && prefix_len <= 9'd256);
  end

  always @(posedge clk) begin
    if (started && rst_n && (declared || accepted[10])) assume (prefix_len == prefix_before);
  end

  // INDUCTION INVARIANTS
  // Until the first declaration the flywheel only counts, and the symbol
  // constants follow L one cycle late.
  always @(*) begin
    if (started && rst_n) begin
      if (!declared) counting_only: assert (!locked && !peak_pending && !preamble_pending && drift == 13'd0
                                            && phase[15:1] == 15'd0);
      if (!declared && !accepted[10]) counted: assert ({1'b0, phase[26:16]} <= accepted);
      within_symbol: assert ({1'b0, phase[26:16]} < 12'd1024 + {3'd0, prefix_len});
      if (wrap_step != 12'd0) step_follows: assert (wrap_step == 12'd1 - 12'd1024 - {3'd0, prefix_before});
      if (wrap_step == 12'd0) step_reset: assert (phase == 26'd0 && !locked && drift == 13'd0
                                                  && preamble_offset == 10'd0);
      if (preamble_offset != 10'd0) offset_follows: assert (preamble_offset == {1'b0, prefix_before} + 10'd143);
    end
  end

  // WRAP
  // A wrap leaves next_wrap non-negative, and below 16 samples bit 20 is low.
  always @(*) begin
    if (wrapped) wrap_below_16: assert (next_wrap < 28'd1048576);
  end

endmodule
