// Symbol-timing flywheel with a proportional-integral drift loop.
module timing_flywheel #(
  parameter int TAPS = ditchling_pkg::PREAMBLE_TAPS
) (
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
  input  logic [11:0] pre_index,
  output logic        sym_start,
  output logic        locked
);

  localparam int DELAY = ditchling_pkg::EVENT_DELAY;
  localparam logic signed [12:0] PEAK_OFFSET = 13'(DELAY - 1);
  localparam logic [10:0] PEAK_LOAD = 11'(DELAY);

  // SYMBOL CONSTANTS
  logic signed [11:0] wrap_step;                // 1 - NSYM
  logic [9:0]         preamble_offset;          // L + T - 1 + 80

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_step <= '0;
      preamble_offset <= '0;
    end else begin
      wrap_step <= 12'sd1 - 12'sd1024 - $signed(12'(prefix_len));
      preamble_offset <= 10'(prefix_len) + 10'(TAPS - 1 + DELAY);
    end
  end

  // PENDING EVENTS
  logic        peak_pending;
  logic [11:0] peak_target;
  logic        preamble_pending;
  logic [11:0] preamble_target;
  logic        apply_peak;
  logic        apply_preamble;
  logic        event_applies;

  assign apply_peak = peak_pending && in_valid && in_index == peak_target;
  assign apply_preamble = preamble_pending && in_valid && in_index == preamble_target;
  assign event_applies = apply_peak || apply_preamble;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_pending <= 1'b0;
      peak_target <= '0;
      preamble_pending <= 1'b0;
      preamble_target <= '0;
    end else begin
      if (peak_valid) begin
        peak_pending <= 1'b1;
        peak_target <= peak_index + 12'(DELAY);
      end else if (apply_peak) begin
        peak_pending <= 1'b0;
      end
      if (pre_valid) begin
        preamble_pending <= 1'b1;
        preamble_target <= pre_index + 12'(DELAY);
      end else if (apply_preamble) begin
        preamble_pending <= 1'b0;
      end
    end
  end

  // PHASE ERROR
  // Every step, load and correction is even in units of 2^-16, so bit 0 of the
  // phase and of the drift is always zero and is not stored.
  logic [26:1]        phase;                    // 11-bit integer, 16-bit fraction
  logic signed [13:1] drift;                    // 2^-16 sample a sample, within +-4096
  logic signed [12:0] phase_whole;
  logic signed [12:0] peak_difference;
  logic signed [12:0] preamble_difference;

  // The phase stays below NSYM, so a peak error can fall within +-16 only as
  // 79 - phi (wrapped by NSYM) and a preamble error only as L + T + 79 - phi.
  // The other candidates of wrap() are left out.
  assign phase_whole = $signed({2'b00, phase[26:16]});
  assign peak_difference = PEAK_OFFSET - phase_whole;
  assign preamble_difference = $signed({3'b000, preamble_offset}) - phase_whole;

  function automatic logic within_window(input logic signed [12:0] error);
    return error >= -13'sd16 && error <= 13'sd16;
  endfunction

  // When a peak and a preamble apply to one sample, the preamble is used and
  // the peak is dropped.
  logic signed [5:0]  event_error;
  logic               event_error_ok;
  logic               correcting;
  logic signed [5:0]  applied_error;
  logic signed [21:0] scaled_error;             // err * 2^16
  logic signed [21:0] phase_correction;
  logic signed [21:0] drift_correction;

  assign event_error = apply_preamble ? preamble_difference[5:0] : peak_difference[5:0];
  assign event_error_ok = apply_preamble ? within_window(preamble_difference) : within_window(peak_difference);
  assign correcting = locked && event_applies && event_error_ok;
  assign applied_error = correcting ? event_error : 6'sd0;
  assign scaled_error = {applied_error, 16'h0000};
  assign phase_correction = scaled_error >>> kp;
  assign drift_correction = scaled_error >>> ki;

  // PHASE UPDATE
  logic signed [27:0] base_keep;
  logic signed [27:0] base_wrap;
  logic signed [27:0] next_keep;
  logic signed [27:0] next_wrap;
  logic [26:0]        next_phase;
  logic               wrapped;

  assign base_keep = $signed({1'b0, phase, 1'b0}) + 28'($signed({drift, 1'b0})) + 28'sd65536;
  assign base_wrap = $signed({1'b0, phase, 1'b0}) + 28'($signed({drift, 1'b0})) + $signed({wrap_step, 16'h0000});
  assign next_keep = base_keep + 28'(phase_correction);
  assign next_wrap = base_wrap + 28'(phase_correction);

  // A correction needs phi >= 63, so next is never negative and the terminal
  // compare only has to subtract NSYM.
  assign wrapped = !next_wrap[27];
  assign next_phase = wrapped ? next_wrap[26:0] : next_keep[26:0];

  // DRIFT
  logic signed [21:0] drift_sum;
  logic signed [13:0] drift_limited;

  assign drift_sum = 22'($signed({drift, 1'b0})) + drift_correction;
  assign drift_limited = (drift_sum > 22'sd4096) ? 14'sd4096 :
                         (drift_sum < -22'sd4096) ? -14'sd4096 : drift_sum[13:0];

  // STATE
  logic       seen;                    // an event was applied since the last symbol start
  logic [1:0] misses;
  logic       seen_now;

  assign seen_now = seen || correcting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      drift <= '0;
      sym_start <= 1'b0;
      locked <= 1'b0;
      seen <= 1'b0;
      misses <= '0;
    end else if (in_valid) begin
      if (!locked && event_applies) begin
        phase <= {apply_preamble ? 11'(preamble_offset) + 11'd1 : PEAK_LOAD, 15'h0000};
        drift <= '0;
        sym_start <= 1'b0;
        locked <= 1'b1;
        seen <= 1'b0;
        misses <= '0;
      end else begin
        phase <= next_phase[26:1];
        sym_start <= wrapped;
        if (correcting) begin
          drift <= drift_limited[13:1];
        end
        if (locked && wrapped) begin
          seen <= 1'b0;
          if (seen_now) begin
            misses <= '0;
          end else if (misses == 2'd3) begin
            locked <= 1'b0;
            drift <= '0;
            misses <= '0;
          end else begin
            misses <= misses + 2'd1;
          end
        end else begin
          seen <= seen_now;
        end
      end
    end
  end

  // EVENT TIMING CHECKS
  // The checks begin once this domain has been seen in reset at a clock edge. The simulator clears asynchronous
  // resets on edges alone, so from an unknown start with the chip reset already low, a gated clock can tick before
  // the reset has reached this domain. The watch below fails while the domain is in reset, and its action
  // records that in place of an error. Synthesis, which builds no assertion action, leaves the watch out.
  bit   reset_seen = 1'b0;
  logic in_reset;

`ifndef SYNTHESIS
  reset_watch: assert property (@(posedge clk) rst_n) else reset_seen = 1'b1;
`endif

  assign in_reset = !rst_n || !reset_seen;

  phase_within_symbol: assert property (@(posedge clk) disable iff (in_reset)
    in_valid |-> phase[26:16] < 11'd1024 + 11'(prefix_len));

  next_not_negative: assert property (@(posedge clk) disable iff (in_reset)
    in_valid |-> !next_keep[27]);

  even_steps: assert property (@(posedge clk) disable iff (in_reset)
    !next_phase[0] && !drift_limited[0]);

  peak_in_time: assert property (@(posedge clk) disable iff (in_reset)
    peak_valid |-> 12'(peak_index + 12'(DELAY) - in_index) <= 12'(DELAY)
                   && !(in_valid && in_index == 12'(peak_index + 12'(DELAY))));

  preamble_in_time: assert property (@(posedge clk) disable iff (in_reset)
    pre_valid |-> 12'(pre_index + 12'(DELAY) - in_index) <= 12'(DELAY)
                  && !(in_valid && in_index == 12'(pre_index + 12'(DELAY))));

  one_peak_pending: assert property (@(posedge clk) disable iff (in_reset)
    peak_valid |-> !peak_pending || apply_peak);

  one_preamble_pending: assert property (@(posedge clk) disable iff (in_reset)
    pre_valid |-> !preamble_pending || apply_preamble);

endmodule
