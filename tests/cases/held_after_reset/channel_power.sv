// Bad input of the bench's check of a chip reset during a stop: a sequencer that brings its channel back after
// every chip reset and holds it up, whatever pm_req asks, until pm_req has been high.
module channel_power (
  input  logic clk,
  input  logic rst_n,
  input  logic chip_rst_n,
  input  logic test_mode,
  input  logic pm_req,
  output logic pm_ack,
  input  logic gate_open,
  output logic run_request,
  output logic stop_req,
  input  logic stop_done,
  input  logic pair_valid,
  output logic pair_ready,
  output logic discard,
  output logic stopped,
  output logic chan_rst_core_n,
  output logic chan_rst_smp_n
);

  typedef enum logic [2:0] {
    STOPPED,
    OPENING,
    RELEASING,
    RUNNING,
    STOPPING,
    CLOSING
  } state_t;

  state_t     state;
  logic [1:0] count;
  logic       gate_opened;
  logic       core_release;
  logic       smp_release;
  logic       held;

  // GATE REPORT
  sync_bit u_gate_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gate_open),
    .q     (gate_opened)
  );

  // SEQUENCE
  // Requests are looked at only in STOPPED and RUNNING, so a transition that has
  // begun always ends before a changed request is served.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOPPED;
      count <= '0;
      run_request <= 1'b0;
      core_release <= 1'b0;
      smp_release <= 1'b0;
      pm_ack <= 1'b0;
      stop_req <= 1'b0;
      discard <= 1'b0;
      held <= 1'b1;
    end else begin
      discard <= 1'b0;
      case (state)
        STOPPED: begin
          if (pm_req || held) begin
            state <= OPENING;
            run_request <= 1'b1;
          end
        end
        OPENING: begin
          if (gate_opened) begin
            state <= RELEASING;
            core_release <= 1'b1;
            count <= '0;
          end
        end
        RELEASING: begin
          count <= count + 1'b1;
          if (count == 2'd3) begin
            state <= RUNNING;
            smp_release <= 1'b1;
            pm_ack <= 1'b1;
          end
        end
        RUNNING: begin
          if (pm_req) begin
            held <= 1'b0;
          end else if (!held) begin
            state <= STOPPING;
            stop_req <= 1'b1;
            count <= '0;
          end
        end
        STOPPING: begin
          // The current cycle and the three before it must show stop_done with no pair.
          if (!stop_done || pair_valid) begin
            count <= '0;
          end else if (count == 2'd3) begin
            state <= CLOSING;
            discard <= 1'b1;
            core_release <= 1'b0;
            smp_release <= 1'b0;
            run_request <= 1'b0;
          end else begin
            count <= count + 1'b1;
          end
        end
        CLOSING: begin
          if (!gate_opened) begin
            state <= STOPPED;
            stop_req <= 1'b0;
            pm_ack <= 1'b0;
          end
        end
        default: begin
          state <= STOPPED;
        end
      endcase
    end
  end

  assign stopped = (state == STOPPED);
  assign pair_ready = core_release;

  // CHANNEL RESETS
  // In shift both resets follow the chip reset, so no scan flop drives a reset.
  assign chan_rst_core_n = test_mode ? chip_rst_n : core_release;
  assign chan_rst_smp_n = test_mode ? chip_rst_n : smp_release;

endmodule
