// Bonded symbol readout from the alignment banks onto the output bus.
module readout
  import ditchling_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [8:0]           prefix_len,
  input  logic                 boundary,
  input  logic                 boundary_placed,
  input  logic [3:0][1:0]      slot_pending,
  input  logic [3:0][1:0][7:0] slot_index,
  output logic [3:0][1:0]      slot_free,
  output logic [3:0]           rd_en,
  output logic [9:0]           rd_addr,
  input  logic [3:0][63:0]     rd_data,
  output logic [255:0]         out_data,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [3:0]           out_mask,
  output logic [7:0]           out_symbol,
  output logic                 reading
);

  localparam int TIME_W = 12;
  localparam int QUEUE_DEPTH = 3;
  localparam int BEATS_OWNED_MAX = 5;     // output register and four skid entries
  localparam int SKID_DEPTH = 4;
  localparam logic [TIME_W-1:0] RESET_DELAY = TIME_W'(PREFIX_RESET + WINDOW_BASE + READOUT_BASE);
  localparam logic [TIME_W-1:0] PLACED_LEAD = TIME_W'(BACKDATE_CYCLES + 1);

  // SCHEDULE
  logic [TIME_W-1:0] now;
  logic [TIME_W-1:0] delay;
  logic [TIME_W-1:0] start_time [QUEUE_DEPTH];
  logic [TIME_W-1:0] start_time_next [QUEUE_DEPTH];
  logic [1:0]        queue_count;
  logic [1:0]        queue_count_next;
  logic [1:0]        queue_kept;
  logic [TIME_W-1:0] new_time;
  logic [TIME_W-1:0] head_wait;
  logic [TIME_W-1:0] tail_lead;
  logic              tail_late;
  logic              head_due;
  logic              pop;
  logic [7:0]        due_count;
  logic [7:0]        read_index;
  logic              start;
  logic              finish;

  // SLOTS
  logic              read_slot;
  logic [3:0]        mask_now;
  logic [3:0]        stale_now;
  logic [3:0]        mask;
  logic              busy;

  // BEATS
  logic [9:0]        issued;
  logic              issue;
  logic [2:0]        beats_owned;
  logic              read_valid;
  logic              macro_valid;
  logic              capture_valid;
  logic [8:0]        sent;
  logic              depart;

  // SKID AND OUTPUT
  logic [3:0][63:0]  skid_data [SKID_DEPTH];
  logic [2:0]        skid_count;
  logic [1:0]        skid_read;
  logic [1:0]        skid_write;
  logic              load;
  logic              from_skid;
  logic              push;
  logic [3:0][63:0]  next_beat;

  // SCHEDULE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      delay <= RESET_DELAY;
    end else begin
      now <= now + 1'b1;
      delay <= TIME_W'(prefix_len) + TIME_W'(WINDOW_BASE + READOUT_BASE);
    end
  end

  assign new_time = boundary_placed ? now + delay - PLACED_LEAD : now + delay;
  assign head_wait = now - start_time[0];
  assign head_due = (queue_count != 2'd0) && !head_wait[TIME_W-1];

  // A free-running boundary that fell inside a placement's back-dating is queued
  // ahead of the placed one but due after it. Its readout is always empty, so it is
  // moved to the cycle before the placed readout instead of holding that one up.
  assign tail_lead = start_time[2'(queue_count - 2'd1)] - new_time;
  assign tail_late = boundary && boundary_placed && (queue_count != 2'd0) && !tail_lead[TIME_W-1];

  // A boundary that finds the queue full makes the oldest entry due at once.
  // Three entries hold a wrap and a placement within one delay; only steered
  // periods far below nominal could fill them.
  assign pop = head_due || (boundary && (queue_count == 2'(QUEUE_DEPTH)));
  assign queue_kept = queue_count - 2'(pop);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      start_time_next[i] = start_time[i];
    end
    if (pop) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        start_time_next[i] = start_time[i + 1];
      end
    end
    if (tail_late) begin
      start_time_next[2'(queue_kept - 2'd1)] = new_time - 1'b1;
    end
    if (boundary) begin
      start_time_next[queue_kept] = new_time;
    end
    queue_count_next = queue_kept + 2'(boundary);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        start_time[i] <= '0;
      end
      queue_count <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        start_time[i] <= start_time_next[i];
      end
      queue_count <= queue_count_next;
    end
  end

  // Readouts run in index order, so only the number of due ones is kept.
  assign start = !busy && (pop || (due_count != 8'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_count <= '0;
    end else begin
      due_count <= due_count + 8'(pop) - 8'(start);
    end
  end

  // MASK AND SLOT RELEASE
  assign read_slot = read_index[0];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [7:0] age;
      age = read_index - slot_index[c][read_slot];
      mask_now[c] = slot_pending[c][read_slot] && (age == 8'd0);
      stale_now[c] = slot_pending[c][read_slot] && (age != 8'd0) && !age[7];
    end
  end

  assign finish = busy && depart && (sent == 9'(PAIRS_PER_SYMBOL - 1));

  // Slots are released from a register, a cycle after the readout's start or
  // end, so the aligners' pending flags see no path back through this compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 2; s++) begin
          slot_free[c][s] <= (start && stale_now[c] && (read_slot == s[0]))
                          || (finish && mask[c] && (out_symbol[0] == s[0]));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      mask <= '0;
      out_symbol <= '0;
      read_index <= 8'd1;
    end else if (start) begin
      busy <= (mask_now != 4'd0);
      mask <= mask_now;
      out_symbol <= read_index;
      if (mask_now == 4'd0) begin
        read_index <= read_index + 1'b1;
      end
    end else if (finish) begin
      busy <= 1'b0;
      read_index <= read_index + 1'b1;
    end
  end

  assign out_mask = mask;
  assign reading = busy;

  // BANK READS
  // Reads are issued on a count of beats owned, which takes out_ready through a
  // register. Five beats can be owned, so the skid never holds more than four.
  assign issue = busy && !issued[9] && (beats_owned < 3'(BEATS_OWNED_MAX));
  assign depart = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      beats_owned <= '0;
      rd_en <= '0;
      rd_addr <= '0;
      read_valid <= 1'b0;
      macro_valid <= 1'b0;
      capture_valid <= 1'b0;
      sent <= '0;
    end else begin
      if (start) begin
        issued <= '0;
      end else if (issue) begin
        issued <= issued + 1'b1;
      end
      beats_owned <= beats_owned + 3'(issue) - 3'(depart);
      rd_en <= issue ? mask : 4'd0;
      rd_addr <= {out_symbol[0], issued[8:0]};
      read_valid <= issue;
      macro_valid <= read_valid;
      capture_valid <= macro_valid;
      if (start) begin
        sent <= '0;
      end else if (depart) begin
        sent <= sent + 1'b1;
      end
    end
  end

  // SKID BUFFER
  assign load = !out_valid || out_ready;
  assign from_skid = (skid_count != 3'd0);
  assign push = capture_valid && (from_skid || !load);

  // Every arriving beat is written at the free write entry, so the wide enables do
  // not wait for out_ready; the pointer moves only when the beat stays there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        skid_data[i] <= '0;
      end
    end else if (capture_valid) begin
      skid_data[skid_write] <= rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read <= '0;
      skid_write <= '0;
    end else begin
      skid_count <= skid_count + 3'(push) - 3'(load && from_skid);
      if (push) begin
        skid_write <= skid_write + 1'b1;
      end
      if (load && from_skid) begin
        skid_read <= skid_read + 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (!mask[c]) begin
        next_beat[c] = '0;
      end else if (from_skid) begin
        next_beat[c] = skid_data[skid_read][c];
      end else begin
        next_beat[c] = rd_data[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (load) begin
      out_valid <= from_skid || capture_valid;
      if (from_skid || capture_valid) begin
        out_data <= next_beat;
      end
    end
  end

  // CHECKS
  a_no_overlap: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> (beats_owned == 3'd0) && !out_valid && (skid_count == 3'd0));

  a_on_time: assert property (@(posedge clk) disable iff (!rst_n)
    head_due && !busy && (due_count == 8'd0) |-> start);

  a_only_when_due: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> head_due || (due_count != 8'd0));

  a_skid_room: assert property (@(posedge clk) disable iff (!rst_n)
    capture_valid |-> (skid_count < 3'(SKID_DEPTH)));

endmodule
