// ECO 2 logic of the partition, placed beside the released cells.
module channel_patch (
  input  logic clk_smp,
  input  logic rst_smp_n,

  // PEAK DETECTOR
  input  logic wait_for_zero_next,     // next state of wait_for_zero in release 1.2
  output logic wait_for_zero,

  // CHANNEL CONTROL
  input  logic stopping,
  input  logic locked,
  output logic locked_seen             // locked as the prefix strip and the cut take it
);

  peak_hold u_peak (
    .clk                (clk_smp),
    .rst_n              (rst_smp_n),
    .wait_for_zero_next (wait_for_zero_next),
    .wait_for_zero      (wait_for_zero)
  );

  stop_lock u_control (
    .clk         (clk_smp),
    .rst_n       (rst_smp_n),
    .stopping    (stopping),
    .locked      (locked),
    .locked_seen (locked_seen)
  );

endmodule

// The detector's hold, now set from reset.
module peak_hold (
  input  logic clk,
  input  logic rst_n,
  input  logic wait_for_zero_next,
  output logic wait_for_zero
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_for_zero <= 1'b1;
    end else begin
      wait_for_zero <= wait_for_zero_next;
    end
  end

endmodule

// The lock as it stood when the stop was seen. Begin_symbol needs the lock only while no stop is seen, so the strip
// can take this in place of locked everywhere.
module stop_lock (
  input  logic clk,
  input  logic rst_n,
  input  logic stopping,
  input  logic locked,
  output logic locked_seen
);

  logic lock_at_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_at_stop <= 1'b0;
    end else if (!stopping) begin
      lock_at_stop <= locked;
    end
  end

  assign locked_seen = stopping ? lock_at_stop : locked;

endmodule
