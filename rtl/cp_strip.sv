// Drops the cyclic prefix of each symbol and packs the body into sample pairs.
module cp_strip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        sym_start,
  input  logic        locked,
  input  logic [8:0]  prefix_len,
  input  logic        stopping,        // begin no new symbol
  input  logic        cut,             // end the symbol in progress now
  output logic        write_valid,
  output logic [63:0] write_pair,
  output logic        write_first,
  output logic        busy
);

  logic        in_prefix;
  logic        in_body;
  logic [8:0]  prefix_left;            // prefix samples still to drop
  logic [9:0]  body_count;
  logic [31:0] earlier;
  logic        begin_symbol;
  logic        take_prefix;
  logic        take_body;
  logic        body_done;

  // A start mark may come a sample or two before the running body ends, when the flywheel shortens a period.
  // The prefix count then runs beside the body's last samples, so that neither symbol is lost.
  assign begin_symbol = in_valid && sym_start && locked && !stopping;
  assign take_prefix = in_valid && in_prefix && !begin_symbol;
  assign take_body = in_valid && in_body;
  assign body_done = take_body && body_count == 10'd1023;

  // PREFIX COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_prefix <= 1'b0;
      prefix_left <= '0;
    end else if (cut) begin
      in_prefix <= 1'b0;
    end else if (begin_symbol) begin
      in_prefix <= 1'b1;
      prefix_left <= prefix_len - 9'd1;
    end else if (take_prefix && prefix_left == 9'd1) begin
      in_prefix <= 1'b0;
    end else if (take_prefix) begin
      prefix_left <= prefix_left - 9'd1;
    end
  end

  // BODY COUNT
  // A prefix that ends while the previous body still runs loses its symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_body <= 1'b0;
      body_count <= '0;
    end else if (cut) begin
      in_body <= 1'b0;
    end else if (take_prefix && prefix_left == 9'd1 && (!in_body || body_done)) begin
      in_body <= 1'b1;
      body_count <= '0;
    end else if (body_done) begin
      in_body <= 1'b0;
    end else if (take_body) begin
      body_count <= body_count + 10'd1;
    end
  end

  // PAIR ASSEMBLY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      earlier <= '0;
      write_valid <= 1'b0;
      write_pair <= '0;
      write_first <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      if (take_body && !cut) begin
        if (!body_count[0]) begin
          earlier <= {in_q, in_i};
        end else begin
          write_valid <= 1'b1;
          write_pair <= {in_q, in_i, earlier};
          write_first <= (body_count[9:1] == 9'd0);
        end
      end
    end
  end

  assign busy = in_prefix || in_body || write_valid;

  // CHECKS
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

  // LATENCY BOUND
  // Every pair is written one cycle after its later sample left the input
  // register, so the FIFO takes it on the second edge.
  pair_follows_sample : assert property (
    @(posedge clk) disable iff (in_reset)
    write_valid |-> ($past(in_valid) && write_pair[63:32] == $past({in_q, in_i}))
  );

endmodule
