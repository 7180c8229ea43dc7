module gate_reset (
  input  logic         clk_smp0,
  input  logic         clk_smp1,
  input  logic         clk_smp2,
  input  logic         clk_smp3,
  input  logic [127:0] smp_data,
  input  logic [3:0]   smp_valid,
  input  logic         clk_core,
  input  logic         out_ready,
  input  logic         clk_cfg,
  input  logic         rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  input  logic [3:0]   pm_req,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [43:0]  scan_in
);

  logic [3:0] rst_gate_n;
  logic [3:0] gate_open;
  logic [3:0] chan_rst_smp_n;

  ditchling_sync u_top (
    .clk_smp0       (clk_smp0),
    .clk_smp1       (clk_smp1),
    .clk_smp2       (clk_smp2),
    .clk_smp3       (clk_smp3),
    .smp0_i         (smp_data[15:0]),
    .smp0_q         (smp_data[31:16]),
    .smp0_valid     (smp_valid[0]),
    .smp1_i         (smp_data[47:32]),
    .smp1_q         (smp_data[63:48]),
    .smp1_valid     (smp_valid[1]),
    .smp2_i         (smp_data[79:64]),
    .smp2_q         (smp_data[95:80]),
    .smp2_valid     (smp_valid[2]),
    .smp3_i         (smp_data[111:96]),
    .smp3_q         (smp_data[127:112]),
    .smp3_valid     (smp_valid[3]),
    .clk_core       (clk_core),
    .out_data       (),
    .out_valid      (),
    .out_ready      (out_ready),
    .out_mask       (),
    .out_symbol     (),
    .clk_cfg        (clk_cfg),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (),
    .ring_out_data  (),
    .pm_req         (pm_req),
    .pm_ack         (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (),
    .rst_gate_n     (rst_gate_n),
    .gate_open      (gate_open),
    .chan_rst_smp_n (chan_rst_smp_n)
  );

  // RESETS
  // Every run starts in chip reset (Specification, Channel power), and
  // test_mode is static (Interface specification, Top-level ports).
  reg started = 1'b0;
  reg test_mode_before;

  always @($global_clock) begin
    started <= 1'b1;
    test_mode_before <= test_mode;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (test_mode == test_mode_before);
    end
  end

  // CLOSED GATE
  // The gate's enable differs from its synchronized request only in the
  // gate's own reset, and in shift the cell's test enable keeps it open, so
  // a closed request outside both must find the sample reset asserted.
  always @(*) begin
    if (!test_mode) closed_in_reset: assert ((rst_gate_n & ~gate_open & chan_rst_smp_n) == 4'd0);
  end

endmodule
