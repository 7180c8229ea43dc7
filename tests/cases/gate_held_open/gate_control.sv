// Bad input of the bench's root gate check: the root clock gate enable of one channel held at 1, as if the
// gate reset term were stuck asserted. A stopped channel's clock then runs on.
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
  assign gate_enable = 1'b1;

endmodule
