// Energy threshold on the autocorrelation metric.
module plateau_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ac_valid,
  input  logic [11:0] ac_index,
  input  logic [24:0] ac_metric,
  input  logic [23:0] ac_energy_l,
  input  logic        ac_armed,
  input  logic [3:0]  thr,
  output logic        pd_valid,
  output logic [11:0] pd_index,
  output logic [24:0] pd_metric,
  output logic        pd_armed
);

  // THRESHOLD LEVEL
  logic        level_valid;
  logic [11:0] level_index;
  logic [24:0] level_metric;
  logic        level_armed;
  logic [27:0] threshold_level;        // thr * (E * L >> 6)

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      level_index <= '0;
      level_metric <= '0;
      level_armed <= 1'b0;
      threshold_level <= '0;
    end else begin
      level_valid <= ac_valid;
      level_index <= ac_index;
      level_metric <= ac_metric;
      level_armed <= ac_armed;
      threshold_level <= ac_energy_l * thr;
    end
  end

  // COMPARE
  logic above;

  assign above = {level_metric, 4'b0000} >= {1'b0, threshold_level};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_valid <= 1'b0;
      pd_index <= '0;
      pd_metric <= '0;
      pd_armed <= 1'b0;
    end else begin
      pd_valid <= level_valid;
      pd_index <= level_index;
      pd_metric <= (level_armed && above) ? level_metric : 25'd0;
      pd_armed <= level_armed;
    end
  end

endmodule
