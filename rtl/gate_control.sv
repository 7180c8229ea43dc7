// Root clock gate enable of one channel, on its raw sample clock.
module gate_control (
  input  logic clk,
  input  logic rst_n,
  input  logic run_request,
  output logic gate_enable
);

  sync_bit u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_request),
    .q     (gate_enable)
  );

endmodule
