// Stops the channel's writes on request and reports lock and stop to clk_core.
module chan_control (
  input  logic clk_smp,
  input  logic rst_smp_n,
  input  logic busy,                   // symbol in progress or pair in flight
  input  logic locked,
  output logic stopping,
  output logic cut,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic stop_req,
  output logic stop_done,
  output logic locked_core
);

  logic writes_ended;

  // STOP REQUEST
  sync_bit u_stop_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (stop_req),
    .q     (stopping)
  );

  assign cut = stopping && !locked;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      writes_ended <= 1'b0;
    end else begin
      writes_ended <= stopping && !busy;
    end
  end

  // STATUS TO CLK_CORE
  sync_bit u_done_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (writes_ended),
    .q     (stop_done)
  );

  sync_bit u_locked_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (locked),
    .q     (locked_core)
  );

endmodule
