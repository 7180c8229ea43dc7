module input_loaded (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        smp_valid,
  input  logic        settings_loaded
);

  logic sample_present;

  chan_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_valid       (smp_valid),
    .settings_loaded (settings_loaded),
    .in_valid        (),
    .in_i            (),
    .in_q            (),
    .in_index        (),
    .sample_present  (sample_present)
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

  // LOADED SINCE RESET
  // loaded takes settings_loaded at every edge out of reset, so it holds a
  // loaded value from the first such edge on.
  logic loaded_since_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_since_reset <= 1'b0;
    end else begin
      loaded_since_reset <= 1'b1;
    end
  end

  // READ
  // loaded reaches in_valid, and through it in_index, only beside sample_present.
  always @(*) begin
    if (!loaded_since_reset) valid_read: assert (!sample_present);
  end

endmodule
