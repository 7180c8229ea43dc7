// Two-stage peak detector on groups of six thresholded metric samples.
module peak_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pd_valid,
  input  logic [11:0] pd_index,
  input  logic [24:0] pd_metric,
  input  logic        pd_armed,
  output logic        peak_valid,
  output logic [11:0] peak_index
);

  // INSTANTANEOUS STAGE
  logic        sample_in;
  logic [2:0]  position;               // place of the sample in its group
  logic [24:0] group_max;
  logic [11:0] group_max_index;
  logic [27:0] group_sum;
  logic        group_done;

  assign sample_in = pd_valid && pd_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      group_max <= '0;
      group_max_index <= '0;
      group_sum <= '0;
      group_done <= 1'b0;
    end else begin
      group_done <= sample_in && position == 3'd5;
      if (sample_in) begin
        position <= (position == 3'd5) ? 3'd0 : position + 3'd1;
        if (position == 3'd0) begin
          group_max <= pd_metric;
          group_max_index <= pd_index;
          group_sum <= 28'(pd_metric);
        end else begin
          if (pd_metric > group_max) begin
            group_max <= pd_metric;
            group_max_index <= pd_index;
          end
          group_sum <= group_sum + 28'(pd_metric);
        end
      end
    end
  end

  // GROUP STAGE
  logic [27:0] best_sum;
  logic [11:0] candidate_index;
  logic [2:0]  groups_since_best;
  logic        wait_for_zero;          // after a peak, until a group sums to zero

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_sum <= '0;
      candidate_index <= '0;
      groups_since_best <= '0;
      wait_for_zero <= 1'b0;
      peak_valid <= 1'b0;
      peak_index <= '0;
    end else begin
      peak_valid <= 1'b0;
      if (group_done && wait_for_zero) begin
        if (group_sum == 28'd0) begin
          wait_for_zero <= 1'b0;
        end
      end else if (group_done) begin
        if (group_sum > best_sum) begin
          best_sum <= group_sum;
          candidate_index <= group_max_index;
          groups_since_best <= '0;
        end else if (best_sum != 28'd0) begin
          if (groups_since_best == 3'd7) begin
            peak_valid <= 1'b1;
            peak_index <= candidate_index;
            best_sum <= '0;
            groups_since_best <= '0;
            wait_for_zero <= 1'b1;
          end else begin
            groups_since_best <= groups_since_best + 3'd1;
          end
        end
      end
    end
  end

endmodule
