// ECO 2 logic of the top, placed beside the released cells.
module top_patch
  import ditchling_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             clk_cfg,
  input  logic             rst_cfg_n,
  input  logic             test_mode,

  // READOUT SCHEDULE
  input  logic [11:0]      now,
  input  logic [11:0]      delay,
  input  logic             boundary,
  input  logic             boundary_placed,
  input  logic [35:0]      start_time,         // three entries of 12 bits, oldest in [11:0]
  input  logic [1:0]       queue_count,
  output logic [35:0]      start_time_next,
  output logic [1:0]       queue_count_next,
  output logic [11:0]      head_time,          // what the released due logic takes for start_time[0]
  output logic [1:0]       count_seen,         // ... for queue_count
  output logic             boundary_seen,      // ... for boundary

  // CHANNEL POWER
  input  logic [3:0]       pm_req,
  input  logic [3:0]       stop_req_released,  // next state of stop_req in release 1.2
  input  logic [11:0]      state,              // three bits a channel, channel 0 in [2:0]
  input  logic [3:0]       gate_opened,
  output logic [3:0]       stop_req_next,

  // ALIGNERS
  output logic             no_stop,            // the stop request as the aligners take it

  // ALL STOPPED
  input  logic             all_stopped,
  output logic             all_stopped_cfg
);

  readout_schedule u_readout (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .now              (now),
    .delay            (delay),
    .boundary         (boundary),
    .boundary_placed  (boundary_placed),
    .start_time       (start_time),
    .queue_count      (queue_count),
    .start_time_next  (start_time_next),
    .queue_count_next (queue_count_next),
    .head_time        (head_time),
    .count_seen       (count_seen),
    .boundary_seen    (boundary_seen)
  );

  // In test mode a stopped channel keeps stop_req, since the stop resets nothing.
  localparam logic [2:0] STOPPED = 3'd0;
  localparam logic [2:0] CLOSING = 3'd5;

  for (genvar c = 0; c < 4; c++) begin : g_power
    logic [2:0] channel_state;

    assign channel_state = state[3*c +: 3];

    always_comb begin
      stop_req_next[c] = stop_req_released[c];
      if (test_mode && channel_state == STOPPED) begin
        stop_req_next[c] = !pm_req[c];
      end else if (test_mode && channel_state == CLOSING && !gate_opened[c]) begin
        stop_req_next[c] = 1'b1;
      end
    end
  end

  assign no_stop = 1'b0;

  sync_bit u_all_stopped_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (all_stopped),
    .q     (all_stopped_cfg)
  );

endmodule

// The readout's queue of start times with its front register, and what its due logic sees.
module readout_schedule
  import ditchling_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] now,
  input  logic [11:0] delay,
  input  logic        boundary,
  input  logic        boundary_placed,
  input  logic [35:0] start_time,
  input  logic [1:0]  queue_count,
  output logic [35:0] start_time_next,
  output logic [1:0]  queue_count_next,
  output logic [11:0] head_time,
  output logic [1:0]  count_seen,
  output logic        boundary_seen
);

  localparam int TIME_W = 12;
  localparam int QUEUE_DEPTH = 3;
  localparam logic [TIME_W-1:0] PLACED_LEAD = TIME_W'(BACKDATE_CYCLES + 1);

  logic [TIME_W-1:0] entry [QUEUE_DEPTH];
  logic [TIME_W-1:0] entry_next [QUEUE_DEPTH];
  logic [TIME_W-1:0] new_time;
  logic [TIME_W-1:0] head_wait;
  logic [TIME_W-1:0] tail_lead;
  logic              tail_late;
  logic              front_valid;
  logic [TIME_W-1:0] front_time;
  logic              head_due;
  logic              full;
  logic              shift;
  logic [1:0]        queue_kept;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    assign entry[i] = start_time[TIME_W*i +: TIME_W];
    assign start_time_next[TIME_W*i +: TIME_W] = entry_next[i];
  end

  assign new_time = boundary_placed ? now + delay - PLACED_LEAD : now + delay;
  assign head_time = front_valid ? front_time : entry[0];
  assign head_wait = now - head_time;
  assign head_due = (front_valid || (queue_count != 2'd0)) && !head_wait[TIME_W-1];

  assign tail_lead = entry[2'(queue_count - 2'd1)] - new_time;
  assign tail_late = boundary && boundary_placed && (queue_count != 2'd0) && !tail_lead[TIME_W-1];

  assign full = boundary && (queue_count == 2'(QUEUE_DEPTH));
  assign shift = (head_due && !front_valid) || full;
  assign queue_kept = queue_count - 2'(shift);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_next[i] = entry[i];
    end
    if (shift) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        entry_next[i] = entry[i + 1];
      end
    end
    if (tail_late) begin
      entry_next[2'(queue_kept - 2'd1)] = new_time - 1'b1;
    end
    if (boundary) begin
      entry_next[2'(queue_kept)] = new_time;
    end
    queue_count_next = queue_kept + 2'(boundary);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_time <= '0;
    end else if (full && (front_valid || !head_due)) begin
      front_valid <= 1'b1;
      front_time <= entry[0];
    end else if (head_due) begin
      front_valid <= 1'b0;
    end
  end

  // The released due logic computes head_due from these, and its full term from boundary_seen and count_seen.
  assign count_seen = front_valid ? 2'd3 : queue_count;
  assign boundary_seen = boundary && front_valid;

endmodule
