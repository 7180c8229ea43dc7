module reset_xcheck;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 10.0;
  localparam real CFG_PERIOD = 40.0;
  localparam real SAMPLE_PERIOD = 9.765625;
  localparam real RELEASE_NS = 203.0;          // off every clock edge
  localparam real RESTART_NS = 1000.0;
  localparam real STOP_NS = 30000.0;
  localparam real END_NS = 36000.0;

  // CLOCKS AND RESET
  logic [3:0] clk_smp = '0;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  bit released;

  for (genvar c = 0; c < 4; c++) begin : g_sample_clock
    initial begin
      #(1.3 * c + 0.7);
      forever #(SAMPLE_PERIOD / 2.0) clk_smp[c] = ~clk_smp[c];
    end
  end

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #2.1;
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  // DESIGN
  logic [3:0][15:0] smp_i = '0;
  logic [3:0][15:0] smp_q = '0;
  logic [3:0]       smp_valid = '0;
  logic [3:0]       pm_req = '0;
  wire [255:0]      out_data;
  wire              out_valid;
  wire [3:0]        out_mask;
  wire [7:0]        out_symbol;
  wire [3:0]        pm_ack;
  wire              ring_out_valid;
  wire [15:0]       ring_out_data;
  wire [43:0]       scan_out;

  ditchling_sync dut (
    .clk_smp0       (clk_smp[0]),
    .clk_smp1       (clk_smp[1]),
    .clk_smp2       (clk_smp[2]),
    .clk_smp3       (clk_smp[3]),
    .smp0_i         (smp_i[0]),
    .smp0_q         (smp_q[0]),
    .smp0_valid     (smp_valid[0]),
    .smp1_i         (smp_i[1]),
    .smp1_q         (smp_q[1]),
    .smp1_valid     (smp_valid[1]),
    .smp2_i         (smp_i[2]),
    .smp2_q         (smp_q[2]),
    .smp2_valid     (smp_valid[2]),
    .smp3_i         (smp_i[3]),
    .smp3_q         (smp_q[3]),
    .smp3_valid     (smp_valid[3]),
    .clk_core       (clk_core),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_mask       (out_mask),
    .out_symbol     (out_symbol),
    .clk_cfg        (clk_cfg),
    .rst_n          (rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pm_req         (pm_req),
    .pm_ack         (pm_ack),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (44'd0),
    .scan_out       (scan_out)
  );

  // SAMPLES
  // Noise on every channel, one sample a cycle.
  for (genvar c = 0; c < 4; c++) begin : g_samples
    always @(posedge clk_smp[c]) begin
      smp_i[c] <= #1 $urandom;
      smp_q[c] <= #1 $urandom;
      smp_valid[c] <= #1 1'b1;
    end
  end

  // CONTROL OUTPUTS
  // The partitions' outputs are watched at their ports, on clk_core.
  wire [3:0] pair_valid = {dut.u_channel3.pair_valid, dut.u_channel2.pair_valid, dut.u_channel1.pair_valid, dut.u_channel0.pair_valid};
  wire [3:0] pair_first = {dut.u_channel3.pair_first, dut.u_channel2.pair_first, dut.u_channel1.pair_first, dut.u_channel0.pair_first};
  wire [3:0] stop_done = {dut.u_channel3.stop_done, dut.u_channel2.stop_done, dut.u_channel1.stop_done, dut.u_channel0.stop_done};
  wire [3:0] locked = {dut.u_channel3.locked, dut.u_channel2.locked, dut.u_channel1.locked, dut.u_channel0.locked};

  localparam int SIGNALS = 9;
  string names [SIGNALS] = '{"out_valid     ", "out_mask      ", "out_symbol    ", "pm_ack        ",
                             "ring_out_valid", "pair_valid    ", "pair_first    ", "stop_done     ",
                             "locked        "};
  int checks [SIGNALS];
  int unknown [SIGNALS];
  realtime first_unknown [SIGNALS];

  function automatic void sample(int index, logic [7:0] value);
    checks[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  always @(posedge clk_core) begin
    if (released) begin
      sample(0, out_valid);
      sample(1, out_mask);
      sample(2, out_symbol);
      sample(3, pm_ack);
      sample(5, pair_valid);
      sample(6, pair_first);
      sample(7, stop_done);
      sample(8, locked);
    end
  end

  always @(posedge clk_cfg) begin
    if (released) sample(4, ring_out_valid);
  end

  // SEQUENCE
  // Chip reset, then every channel restarts on noise with its memories
  // still unknown, and channel 1 stops again near the end.
  initial begin
    int failed;
    int restarted;
    #(RELEASE_NS);
    rst_n = 1'b1;
    released = 1'b1;
    #(RESTART_NS - RELEASE_NS);
    pm_req = 4'b1111;
    #(STOP_NS - RESTART_NS);
    restarted = pm_ack;
    pm_req = 4'b1101;
    #(END_NS - STOP_NS);

    failed = 0;
    for (int s = 0; s < SIGNALS; s++) begin
      if (checks[s] == 0) begin
        $display("FAIL  %s never sampled", names[s]);
        failed++;
      end else if (unknown[s] > 0) begin
        $display("FAIL  %s unknown in %0d of %0d cycles after reset, first at %0d ns", names[s], unknown[s],
                 checks[s], int'(first_unknown[s]));
        failed++;
      end else begin
        $display("ok    %s known in all %0d cycles after reset", names[s], checks[s]);
      end
    end
    if (restarted != 4'b1111) begin
      $display("FAIL  channels running before the stop %b, all four expected", restarted[3:0]);
      failed++;
    end else begin
      $display("ok    all four channels restarted with their memories unknown");
    end
    if (pm_ack !== 4'b1101) begin
      $display("FAIL  pm_ack %b at the end, channel 1 alone stopped expected", pm_ack);
      failed++;
    end else begin
      $display("ok    channel 1 stopped, the others still running");
    end
    $display("%0d passed, %0d failed", SIGNALS + 2 - failed, failed);
    if (failed > 0) $error("control outputs unknown after reset");
    $finish;
  end

  // The memories must start unknown for the run to mean anything.
`ifdef NETLIST
  `define DELAY_LINE dut.u_channel0.\u_autocorr.u_delay_line.u_macro .i_SRAM_2P_behavioral_bm_bist
`else
  `define DELAY_LINE dut.u_channel0.u_autocorr.u_delay_line.u_macro.i_SRAM_2P_behavioral_bm_bist
`endif
  initial begin
    #1;
    if (!$isunknown(`DELAY_LINE.mem_arr[0])) $error("the delay line of channel 0 starts known");
  end

endmodule
