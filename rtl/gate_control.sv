// Root clock gate enable of one channel, on its raw sample clock.
module gate_control (
  input  logic clk,
  input  logic rst_n,
  input  logic run_request,
  output logic gate_enable,
  output logic gate_open
);

  sync_bit u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_request),
    .q     (gate_open)
  );

  // The gate also stays open while the chip reset holds this clock's reset, so that a stopped channel's
  // registers see clock edges during every chip reset. The report to clk_core is the synchronized request
  // alone, so that only a register crosses.
  assign gate_enable = gate_open | !rst_n;

endmodule
