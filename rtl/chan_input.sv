// Sample port registers and the number of each accepted sample.
module chan_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        smp_valid,
  input  logic        settings_loaded,
  output logic        in_valid,
  output logic [15:0] in_i,
  output logic [15:0] in_q,
  output logic [11:0] in_index
);

  logic sample_present;
  logic loaded;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_i <= '0;
      in_q <= '0;
      sample_present <= 1'b0;
      loaded <= 1'b0;
    end else begin
      in_i <= smp_i;
      in_q <= smp_q;
      sample_present <= smp_valid;
      loaded <= settings_loaded;
    end
  end

  assign in_valid = sample_present && loaded;

  // SAMPLE NUMBER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_index <= '0;
    end else if (in_valid) begin
      in_index <= in_index + 12'd1;
    end
  end

endmodule
