// Eight-entry asynchronous FIFO that carries sample pairs from clk_smp to clk_core.
module pair_fifo (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        write_valid,
  input  logic [63:0] write_pair,
  input  logic        write_first,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        pair_valid,
  input  logic        pair_ready,
  output logic [63:0] pair_data,
  output logic        pair_first
);

  localparam int DEPTH = 8;

  logic [64:0] storage [DEPTH];        // {first, pair}
  logic [3:0]  write_bin;
  logic [3:0]  write_gray;
  logic [3:0]  write_bin_next;
  logic [3:0]  read_gray_smp;
  logic        full;
  logic [3:0]  read_bin;
  logic [3:0]  read_gray;
  logic [3:0]  read_bin_next;
  logic [3:0]  write_gray_core;
  logic        empty;
  logic        load;

  // WRITE SIDE
  assign write_bin_next = write_bin + 4'd1;
  assign full = (write_gray == {~read_gray_smp[3:2], read_gray_smp[1:0]});

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      write_bin <= '0;
      write_gray <= '0;
      for (int k = 0; k < DEPTH; k++) begin
        storage[k] <= '0;
      end
    end else if (write_valid && !full) begin
      storage[write_bin[2:0]] <= {write_first, write_pair};
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // The checks begin once this domain has been seen in reset at a clock edge. The simulator clears asynchronous
  // resets on edges alone, so from an unknown start with the chip reset already low, a gated clock can tick before
  // the reset has reached this domain. The watch below fails while the domain is in reset, and its action
  // records that in place of an error. Synthesis, which builds no assertion action, leaves the watch out.
  bit   reset_seen = 1'b0;
  logic in_reset;

`ifndef SYNTHESIS
  reset_watch: assert property (@(posedge clk_smp) rst_smp_n) else reset_seen = 1'b1;
`endif

  assign in_reset = !rst_smp_n || !reset_seen;

  no_write_when_full : assert property (
    @(posedge clk_smp) disable iff (in_reset)
    write_valid |-> !full
  );

  // POINTER SYNCHRONIZERS
  for (genvar b = 0; b < 4; b++) begin : g_pointer_sync
    sync_bit u_read_gray_sync (
      .clk   (clk_smp),
      .rst_n (rst_smp_n),
      .d     (read_gray[b]),
      .q     (read_gray_smp[b])
    );

    sync_bit u_write_gray_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (write_gray[b]),
      .q     (write_gray_core[b])
    );
  end

  // READ SIDE
  assign read_bin_next = read_bin + 4'd1;
  assign empty = (read_gray == write_gray_core);
  assign load = !empty && (!pair_valid || pair_ready);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_bin <= '0;
      read_gray <= '0;
      pair_valid <= 1'b0;
      pair_data <= '0;
      pair_first <= 1'b0;
    end else if (load) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      pair_valid <= 1'b1;
      pair_data <= storage[read_bin[2:0]][63:0];
      pair_first <= storage[read_bin[2:0]][64];
    end else if (pair_ready) begin
      pair_valid <= 1'b0;
    end
  end

endmodule
