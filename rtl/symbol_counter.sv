// Bond symbol boundary and index, steered onto the in-bond channels.
module symbol_counter
  import ditchling_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [8:0]      prefix_len,
  input  logic [3:0]      steer,
  input  logic [3:0]      first_arrival,
  input  logic [3:0]      in_bond,
  input  logic [3:0][17:0] deviation,
  output logic            bond_empty,
  output logic [7:0]      place_index,
  output logic [7:0]      arrival_index,
  output logic [16:0]     arrival_offset,
  output logic            arrival_in_window,
  output logic            boundary,
  output logic            boundary_placed
);

  // Phases count core cycles with 7 fraction bits.
  localparam int PHASE_W = 19;
  localparam int STEP = 128;
  localparam int BACKDATE = BACKDATE_CYCLES * STEP;
  localparam int LAST_BASE = BACKDATE - STEP;    // arrival phase is taken one cycle ahead
  localparam int PLACED_PHASE = BACKDATE + STEP;
  localparam int RESET_LIMIT = (1024 + PREFIX_RESET) * 125;
  localparam int RESET_WINDOW = (PREFIX_RESET + WINDOW_BASE) * STEP;

  // SYMBOL LENGTH AND WINDOW
  logic [17:0]        limit;
  logic [15:0]        window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= 18'(RESET_LIMIT);
      window <= 16'(RESET_WINDOW);
    end else begin
      limit <= (18'(prefix_len) + 18'd1024) * 18'd125;
      window <= (16'(prefix_len) + 16'(WINDOW_BASE)) << 7;
    end
  end

  // STEERING
  logic signed [19:0] deviation_sum;
  logic [2:0]         bond_count;
  logic signed [19:0] sum;
  logic [2:0]         count;
  logic signed [25:0] sum_wide;
  logic signed [25:0] product;
  logic signed [17:0] correction;

  always_comb begin
    deviation_sum = '0;
    bond_count = '0;
    for (int c = 0; c < 4; c++) begin
      if (in_bond[c]) begin
        deviation_sum = deviation_sum + 20'(signed'(deviation[c]));
        bond_count = bond_count + 1'b1;
      end
    end
  end

  assign sum_wide = 26'(sum);

  // Reciprocal of the channel count: 256, 128, 85 and 64.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      count <= '0;
      product <= '0;
      correction <= '0;
    end else begin
      sum <= deviation_sum;
      count <= bond_count;
      case (count)
        3'd1: product <= sum_wide <<< 8;
        3'd2: product <= sum_wide <<< 7;
        3'd3: product <= (sum_wide <<< 6) + (sum_wide <<< 4) + (sum_wide <<< 2) + sum_wide;
        3'd4: product <= sum_wide <<< 6;
        default: product <= '0;
      endcase
      correction <= 18'(product >>> (5'd8 + 5'(steer)));
    end
  end

  // ACCUMULATOR
  logic [PHASE_W-1:0]  acc;
  logic [PHASE_W-1:0]  period;
  logic [7:0]          index;
  logic                place;
  logic [PHASE_W-1:0]  period_steered;
  logic [PHASE_W-1:0]  wrap_at;
  logic [PHASE_W-1:0]  half_at;
  logic [PHASE_W-1:0]  next_base;
  logic [PHASE_W-1:0]  next_window;
  logic [PHASE_W-1:0]  last_window;
  logic                near_next;
  logic [16:0]         next_offset;
  logic [16:0]         last_offset;

  // An empty bond takes its boundary from the first symbol that arrives. The
  // flag is a register so that each aligner decides its own placement without a
  // path through the other channels; a bond that has just emptied is seen one
  // cycle late, and a symbol in that cycle joins by its window instead.
  assign place = bond_empty && (first_arrival != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bond_empty <= 1'b1;
    end else begin
      bond_empty <= (in_bond == 4'd0) && !place;
    end
  end

  assign period_steered = {1'b0, limit} + {correction[17], correction};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
      period <= PHASE_W'(RESET_LIMIT);
      index <= '0;
      place_index <= 8'd1;
      boundary <= 1'b0;
      boundary_placed <= 1'b0;
    end else if (place) begin
      acc <= PHASE_W'(PLACED_PHASE);
      period <= PHASE_W'(limit);
      index <= place_index;
      place_index <= place_index + 1'b1;
      boundary <= 1'b1;
      boundary_placed <= 1'b1;
    end else if (acc >= wrap_at) begin
      acc <= acc - wrap_at;
      period <= period_steered;
      index <= place_index;
      place_index <= place_index + 1'b1;
      boundary <= 1'b1;
      boundary_placed <= 1'b0;
    end else begin
      acc <= acc + PHASE_W'(STEP);
      boundary <= 1'b0;
      boundary_placed <= 1'b0;
    end
  end

  // Thresholds follow the period one cycle late, while the phase is still small.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_at <= PHASE_W'(RESET_LIMIT - STEP);
      half_at <= PHASE_W'(RESET_LIMIT / 2 + LAST_BASE);
      next_base <= PHASE_W'(RESET_LIMIT + LAST_BASE);
      next_window <= PHASE_W'(RESET_LIMIT + LAST_BASE - RESET_WINDOW);
      last_window <= PHASE_W'(RESET_WINDOW + LAST_BASE);
    end else begin
      wrap_at <= period - PHASE_W'(STEP);
      half_at <= (period >> 1) + PHASE_W'(LAST_BASE);
      next_base <= period + PHASE_W'(LAST_BASE);
      next_window <= period + PHASE_W'(LAST_BASE) - PHASE_W'(window);
      last_window <= PHASE_W'(window) + PHASE_W'(LAST_BASE);
    end
  end

  // ARRIVAL
  // Phase, nearest boundary and window for a first pair that reaches the aligners
  // in the next cycle, back-dated to its sample port.
  assign near_next = acc > half_at;
  assign next_offset = 17'(acc - next_base);
  assign last_offset = 17'(acc - PHASE_W'(LAST_BASE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_index <= '0;
      arrival_offset <= '0;
      arrival_in_window <= 1'b0;
    end else if (place) begin
      arrival_index <= place_index;
      arrival_offset <= 17'(STEP);
      arrival_in_window <= 1'b1;
    end else if (near_next) begin
      arrival_index <= place_index;
      arrival_offset <= next_offset;
      arrival_in_window <= (acc >= next_window);
    end else begin
      arrival_index <= index;
      arrival_offset <= last_offset;
      arrival_in_window <= (acc <= last_window);
    end
  end

endmodule
