// Cyclic-prefix autocorrelation metric and moving energy of one channel.
module cp_autocorr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [11:0] in_index,
  input  logic [8:0]  prefix_len,
  output logic        ac_valid,
  output logic [11:0] ac_index,
  output logic [24:0] ac_metric,
  output logic [23:0] ac_energy_l,
  output logic        ac_armed
);

  // FILL COUNT
  logic [8:0]  prefix_length;          // local copy of L
  logic [10:0] fill_count;             // accepted samples, saturating

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_length <= '0;
      fill_count <= '0;
    end else begin
      prefix_length <= prefix_len;
      if (in_valid && !(&fill_count)) begin
        fill_count <= fill_count + 11'd1;
      end
    end
  end

  // SAMPLE PIPELINE
  logic [8:1]       valid_stage;
  logic [8:1][11:0] index_stage;
  logic [8:1]       armed_stage;
  logic [2:1]       delay_full_stage;  // n >= 1024
  logic [2:1][31:0] sample_stage;      // {Q, I}

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      index_stage <= '0;
      armed_stage <= '0;
      delay_full_stage <= '0;
      sample_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[7:1], in_valid};
      index_stage <= {index_stage[7:1], in_index};
      armed_stage <= {armed_stage[7:1], fill_count >= 11'd1024 + 11'(prefix_length)};
      delay_full_stage <= {delay_full_stage[1], fill_count[10]};
      sample_stage <= {sample_stage[1], in_q, in_i};
    end
  end

  // DELAY LINE
  logic [31:0] delay_read;
  logic [31:0] delayed_word;

  sram_2p_1024x32 u_delay_line (
    .clk     (clk),
    .wr_en   (valid_stage[1]),
    .wr_addr (index_stage[1][9:0]),
    .wr_data (sample_stage[1]),
    .rd_en   (in_valid),
    .rd_addr (in_index[9:0]),
    .rd_data (delay_read)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_word <= '0;
    end else begin
      delayed_word <= delay_read;
    end
  end

  // OPERANDS
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [15:0] delayed_i;
  logic signed [15:0] delayed_q;

  // The delay line holds unknown words until 1024 samples are in, so its read
  // data is replaced here, after the capture register, and never multiplied.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i <= '0;
      operand_q <= '0;
      delayed_i <= '0;
      delayed_q <= '0;
    end else begin
      operand_i <= sample_stage[2][15:0];
      operand_q <= sample_stage[2][31:16];
      delayed_i <= delay_full_stage[2] ? delayed_word[15:0] : 16'd0;
      delayed_q <= delay_full_stage[2] ? delayed_word[31:16] : 16'd0;
    end
  end

  // PRODUCTS
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_qi;
  logic signed [31:0] product_iq;
  logic signed [31:0] square_i_full;
  logic signed [31:0] square_q_full;
  logic [30:2]        square_i;           // bit 1 of a square is zero, bit 0 never reaches e(n)
  logic [30:2]        square_q;

  assign square_i_full = operand_i * operand_i;
  assign square_q_full = operand_q * operand_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_qi <= '0;
      product_iq <= '0;
      square_i <= '0;
      square_q <= '0;
    end else begin
      product_ii <= operand_i * delayed_i;
      product_qq <= operand_q * delayed_q;
      product_qi <= operand_q * delayed_i;
      product_iq <= operand_i * delayed_q;
      square_i <= 29'(square_i_full >>> 2);
      square_q <= 29'(square_q_full >>> 2);
    end
  end

  // SCALED PRODUCT AND SAMPLE ENERGY
  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;
  logic [29:0]        power;                // (I^2 + Q^2) >> 2
  logic [15:0]        power_high;

  assign real_sum = product_ii + product_qq;
  assign imag_sum = product_qi - product_iq;
  assign power = 30'(square_i) + 30'(square_q);
  assign power_high = 16'(power >> 14);

  logic signed [15:0] product_real;
  logic signed [15:0] product_imag;
  logic [14:0]        energy_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_real <= '0;
      product_imag <= '0;
      energy_sample <= '0;
    end else begin
      product_real <= saturate(17'(real_sum >>> 16));
      product_imag <= saturate(17'(imag_sum >>> 16));
      energy_sample <= power_high[15] ? 15'h7fff : power_high[14:0];
    end
  end

  // PRODUCT HISTORY
  logic [7:0]  history_read_addr;
  logic [31:0] history_read;
  logic [31:0] history_word;

  assign history_read_addr = index_stage[3][7:0] - prefix_length[7:0];

  sram_2p_256x32 u_history (
    .clk     (clk),
    .wr_en   (valid_stage[5]),
    .wr_addr (index_stage[5][7:0]),
    .wr_data ({product_real, product_imag}),
    .rd_en   (valid_stage[3]),
    .rd_addr (history_read_addr),
    .rd_data (history_read)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_word <= '0;
    end else begin
      history_word <= history_read;
    end
  end

  // WINDOW DIFFERENCE
  logic signed [15:0] oldest_real;
  logic signed [15:0] oldest_imag;
  logic signed [16:0] delta_real;
  logic signed [16:0] delta_imag;

  assign oldest_real = armed_stage[5] ? history_word[31:16] : 16'd0;
  assign oldest_imag = armed_stage[5] ? history_word[15:0] : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_real <= '0;
      delta_imag <= '0;
    end else begin
      delta_real <= product_real - oldest_real;
      delta_imag <= product_imag - oldest_imag;
    end
  end

  // MOVING ENERGY
  logic [20:0] energy;
  logic [29:0] energy_product;
  logic [23:0] energy_scaled;
  logic [23:0] energy_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (valid_stage[5]) begin
      energy <= energy - (energy >> 6) + 21'(energy_sample);
    end
  end

  assign energy_product = energy * prefix_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_scaled <= '0;
      energy_level <= '0;
    end else begin
      energy_scaled <= 24'(energy_product >> 6);
      energy_level <= energy_scaled;
    end
  end

  // CORRELATION SUMS
  logic signed [23:0] sum_real;
  logic signed [23:0] sum_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_real <= '0;
      sum_imag <= '0;
    end else if (valid_stage[6]) begin
      sum_real <= sum_real + 24'(delta_real);
      sum_imag <= sum_imag + 24'(delta_imag);
    end
  end

  // METRIC
  logic [23:0] magnitude_real;
  logic [23:0] magnitude_imag;
  logic [24:0] metric;

  assign magnitude_real = sum_real[23] ? 24'(-sum_real) : 24'(sum_real);
  assign magnitude_imag = sum_imag[23] ? 24'(-sum_imag) : 24'(sum_imag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else begin
      metric <= {1'b0, magnitude_real} + {1'b0, magnitude_imag};
    end
  end

  assign ac_valid = valid_stage[8];
  assign ac_index = index_stage[8];
  assign ac_metric = metric;
  assign ac_energy_l = energy_level;
  assign ac_armed = armed_stage[8];

  // READ-AHEAD CHECKS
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

  delay_line_ports_apart: assert property (@(posedge clk) disable iff (in_reset)
    !(in_valid && valid_stage[1] && in_index[9:0] == index_stage[1][9:0]));

  history_ports_apart: assert property (@(posedge clk) disable iff (in_reset)
    !(valid_stage[3] && valid_stage[5] && history_read_addr == index_stage[5][7:0]));

  sample_count_agrees: assert property (@(posedge clk) disable iff (in_reset)
    in_valid && !(&fill_count) |-> in_index == 12'(fill_count));

endmodule
