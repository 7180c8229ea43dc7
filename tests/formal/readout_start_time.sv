module readout_start_time (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [8:0]       prefix_len,
  input  logic             boundary,
  input  logic             boundary_placed,
  input  logic [7:0]       slot_pending,
  input  logic [63:0]      slot_index,
  input  logic [255:0]     rd_data,
  input  logic             out_ready
);

  logic [1:0] queue_count;
  logic [1:0] queue_kept;
  logic       pop;
  logic       tail_late;

  readout u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .prefix_len      (prefix_len),
    .boundary        (boundary),
    .boundary_placed (boundary_placed),
    .slot_pending    (slot_pending),
    .slot_index      (slot_index),
    .slot_free       (),
    .rd_en           (),
    .rd_addr         (),
    .rd_data         (rd_data),
    .out_data        (),
    .out_valid       (),
    .out_ready       (out_ready),
    .out_mask        (),
    .out_symbol      (),
    .reading         (),
    .queue_count     (queue_count),
    .queue_kept      (queue_kept),
    .pop             (pop),
    .tail_late       (tail_late)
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

  // WRITTEN SINCE RESET
  // One flag per entry, moved and set exactly as the queue moves and writes
  // its start times.
  logic [2:0] written;
  logic [2:0] written_next;

  always_comb begin
    written_next = written;
    if (pop) begin
      written_next[0] = written[1];
      written_next[1] = written[2];
    end
    for (int i = 0; i < 3; i++) begin
      if (tail_late && 2'(queue_kept - 2'd1) == 2'(i)) written_next[i] = 1'b1;
      if (boundary && queue_kept == 2'(i)) written_next[i] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= written_next;
    end
  end

  // READS
  // head_wait reaches head_due only with a queued entry, and tail_lead
  // reaches tail_late only on a placed boundary with a queued entry. Every
  // queued entry is written, whatever reads it.
  always @(*) begin
    if (rst_n) begin
      queued_written: assert ((written | (3'b111 << queue_count)) == 3'b111);
      if (queue_count != 2'd0) head_read: assert (written[0]);
      if (boundary && boundary_placed && queue_count != 2'd0) begin
        tail_read: assert (written[2'(queue_count - 2'd1)]);
      end
    end
  end

endmodule
