// Sign-only cross-correlator against the preamble reference.
module preamble_xcorr #(
  parameter int TAPS = ditchling_pkg::PREAMBLE_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_i_sign,
  input  logic        in_q_sign,
  input  logic [11:0] in_index,
  input  logic [7:0]  xthr,
  input  logic [8:0]  prefix_len,
  output logic        pre_valid,
  output logic [11:0] pre_index
);

  localparam int CHUNKS = (TAPS + 15) / 16;
  localparam int COUNT_WIDTH = $clog2(TAPS + 1);
  localparam int ARMED_WIDTH = $clog2(TAPS);

  // REFERENCE
  // Tap k takes bit 2k (in-phase) or 2k+1 (quadrature) of the sequence of s[0]
  // from a 9-bit LFSR seeded with all ones.
  function automatic logic [TAPS-1:0] reference_taps(input int component);
    logic [8:0] state;
    logic [TAPS-1:0] taps;
    state = 9'h1ff;
    taps = '0;
    for (int j = 0; j < 2 * TAPS; j++) begin
      if (j % 2 == component) begin
        taps[j / 2] = state[0];
      end
      state = {state[0] ^ state[4], state[8:1]};
    end
    return taps;
  endfunction

  localparam logic [TAPS-1:0] REFERENCE_I = reference_taps(0);
  localparam logic [TAPS-1:0] REFERENCE_Q = reference_taps(1);

  // SIGN WINDOW
  logic [ARMED_WIDTH-1:0] sample_count;      // saturates at TAPS - 1
  logic [TAPS-1:0]        window_i;          // tap k holds sample n - (TAPS - 1 - k)
  logic [TAPS-1:0]        window_q;
  logic                   window_valid;
  logic [11:0]            window_index;
  logic                   window_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      window_i <= '0;
      window_q <= '0;
      window_valid <= 1'b0;
      window_index <= '0;
      window_armed <= 1'b0;
    end else begin
      window_valid <= in_valid;
      window_index <= in_index;
      window_armed <= sample_count == ARMED_WIDTH'(TAPS - 1);
      if (in_valid) begin
        window_i <= {in_i_sign, window_i[TAPS-1:1]};
        window_q <= {in_q_sign, window_q[TAPS-1:1]};
        if (sample_count != ARMED_WIDTH'(TAPS - 1)) begin
          sample_count <= sample_count + 1'b1;
        end
      end
    end
  end

  // CHUNK POPULATION COUNTS
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int k = 0; k < 8; k++) begin
      pairs[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      quads[k] = {1'b0, pairs[2*k]} + {1'b0, pairs[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      octets[k] = {1'b0, quads[2*k]} + {1'b0, quads[2*k+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  logic [TAPS-1:0] equal_ci;              // sI == rI
  logic [TAPS-1:0] equal_cq;              // sQ == rQ
  logic [TAPS-1:0] equal_dq;              // sQ == rI
  logic [TAPS-1:0] equal_di;              // sI == rQ

  assign equal_ci = ~(window_i ^ REFERENCE_I);
  assign equal_cq = ~(window_q ^ REFERENCE_Q);
  assign equal_dq = ~(window_q ^ REFERENCE_I);
  assign equal_di = ~(window_i ^ REFERENCE_Q);

  logic [CHUNKS*16-1:0] match_ci;
  logic [CHUNKS*16-1:0] match_cq;
  logic [CHUNKS*16-1:0] match_dq;
  logic [CHUNKS*16-1:0] match_di;

  assign match_ci = (CHUNKS*16)'(equal_ci);
  assign match_cq = (CHUNKS*16)'(equal_cq);
  assign match_dq = (CHUNKS*16)'(equal_dq);
  assign match_di = (CHUNKS*16)'(equal_di);

  logic [CHUNKS-1:0][4:0] chunk_ci;
  logic [CHUNKS-1:0][4:0] chunk_cq;
  logic [CHUNKS-1:0][4:0] chunk_dq;
  logic [CHUNKS-1:0][4:0] chunk_di;
  logic                   chunk_valid;
  logic [11:0]            chunk_index;
  logic                   chunk_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_ci <= '0;
      chunk_cq <= '0;
      chunk_dq <= '0;
      chunk_di <= '0;
      chunk_valid <= 1'b0;
      chunk_index <= '0;
      chunk_armed <= 1'b0;
    end else begin
      for (int c = 0; c < CHUNKS; c++) begin
        chunk_ci[c] <= count_ones(match_ci[16*c +: 16]);
        chunk_cq[c] <= count_ones(match_cq[16*c +: 16]);
        chunk_dq[c] <= count_ones(match_dq[16*c +: 16]);
        chunk_di[c] <= count_ones(match_di[16*c +: 16]);
      end
      chunk_valid <= window_valid;
      chunk_index <= window_index;
      chunk_armed <= window_armed;
    end
  end

  // WINDOW COUNTS
  function automatic logic [COUNT_WIDTH-1:0] add_chunks(input logic [CHUNKS-1:0][4:0] chunks);
    logic [COUNT_WIDTH-1:0] total;
    total = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      total = total + COUNT_WIDTH'(chunks[c]);
    end
    return total;
  endfunction

  logic [COUNT_WIDTH-1:0] count_ci;
  logic [COUNT_WIDTH-1:0] count_cq;
  logic [COUNT_WIDTH-1:0] count_dq;
  logic [COUNT_WIDTH-1:0] count_di;
  logic                   count_valid;
  logic [11:0]            count_index;
  logic                   count_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_ci <= '0;
      count_cq <= '0;
      count_dq <= '0;
      count_di <= '0;
      count_valid <= 1'b0;
      count_index <= '0;
      count_armed <= 1'b0;
    end else begin
      count_ci <= add_chunks(chunk_ci);
      count_cq <= add_chunks(chunk_cq);
      count_dq <= add_chunks(chunk_dq);
      count_di <= add_chunks(chunk_di);
      count_valid <= chunk_valid;
      count_index <= chunk_index;
      count_armed <= chunk_armed;
    end
  end

  // SCORE X = |cI + cQ - T| + |dQ - dI|
  logic signed [COUNT_WIDTH:0] same_excess;        // cI + cQ - T
  logic signed [COUNT_WIDTH:0] cross_difference;   // dQ - dI
  logic                        term_valid;
  logic [11:0]                 term_index;
  logic                        term_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_excess <= '0;
      cross_difference <= '0;
      term_valid <= 1'b0;
      term_index <= '0;
      term_armed <= 1'b0;
    end else begin
      same_excess <= (COUNT_WIDTH+1)'({1'b0, count_ci} + {1'b0, count_cq} - (COUNT_WIDTH+1)'(TAPS));
      cross_difference <= $signed({1'b0, count_dq}) - $signed({1'b0, count_di});
      term_valid <= count_valid;
      term_index <= count_index;
      term_armed <= count_armed;
    end
  end

  logic [COUNT_WIDTH:0] magnitude_same;
  logic [COUNT_WIDTH:0] magnitude_cross;
  logic [7:0]           score;
  logic                 score_valid;
  logic [11:0]          score_index;
  logic                 score_armed;

  assign magnitude_same = same_excess[COUNT_WIDTH] ? -same_excess : same_excess;
  assign magnitude_cross = cross_difference[COUNT_WIDTH] ? -cross_difference : cross_difference;

  // The score never exceeds TAPS (at most 128), because every tap moves
  // one of the two terms by exactly one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score <= '0;
      score_valid <= 1'b0;
      score_index <= '0;
      score_armed <= 1'b0;
    end else begin
      score <= 8'(magnitude_same + magnitude_cross);
      score_valid <= term_valid;
      score_index <= term_index;
      score_armed <= term_armed;
    end
  end

  // SEARCH
  logic        searching;
  logic [2:0]  search_count;           // samples of the open search so far
  logic [7:0]  best_score;
  logic [11:0] best_index;
  logic [10:0] holdoff;                // samples left in which no search opens

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      search_count <= '0;
      best_score <= '0;
      best_index <= '0;
      holdoff <= '0;
      pre_valid <= 1'b0;
      pre_index <= '0;
    end else begin
      pre_valid <= 1'b0;
      if (score_valid) begin
        if (searching) begin
          search_count <= search_count + 3'd1;
          if (score > best_score) begin
            best_score <= score;
            best_index <= score_index;
          end
          if (search_count == 3'd7) begin
            searching <= 1'b0;
            pre_valid <= 1'b1;
            pre_index <= (score > best_score) ? score_index : best_index;
            holdoff <= 11'd1024 + 11'(prefix_len);
          end
        end else if (holdoff != 11'd0) begin
          holdoff <= holdoff - 11'd1;
        end else if (score_armed && score >= xthr) begin
          searching <= 1'b1;
          search_count <= 3'd1;
          best_score <= score;
          best_index <= score_index;
        end
      end
    end
  end

  // SCORE CHECK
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

  score_within_taps: assert property (@(posedge clk) disable iff (in_reset)
    score_valid |-> 32'(score) <= TAPS);

endmodule
