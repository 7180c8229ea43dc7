module root_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RELEASE_EDGES = 2;       // raw edges from a chip reset release to the gate's closing
  localparam int RESTART_EDGES = 4;       // partition edges before pm_ack rises on a restart

  ditchling_tb bench ();

  wire [3:0] raw_clk = {bench.clk_smp[3], bench.clk_smp[2], bench.clk_smp[1], bench.clk_smp[0]};
  wire [3:0] partition_clk = {bench.dut.u_channel3.clk_smp, bench.dut.u_channel2.clk_smp,
                              bench.dut.u_channel1.clk_smp, bench.dut.u_channel0.clk_smp};
  wire rst_n = bench.rst_n;
  wire test_mode = bench.test_mode;
  wire [3:0] pm_req = bench.pm_req;
  wire [3:0] pm_ack = bench.pm_ack;

  int errors = 0;
  int quiet_spans [4] = '{default: 0};
  int release_spans [4] = '{default: 0};  // stopped spans that begin at a chip reset release
  int met_stop_spans [4] = '{default: 0}; // of those, after a reset that met a stop under way
  int restarts [4] = '{default: 0};
  int running_edges [4] = '{default: 0};
  int open_edges [4] = '{default: 0};

  function automatic void error(string text);
    errors++;
    if (errors <= 25)
      $display("ROOT GATE ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_channel
    initial begin
      logic was_rst, was_req, was_ack, was_raw, was_gated;
      bit quiet;
      bit releasing;
      bit running;
      bit reported;
      bit opening;
      bit open;
      bit met_stop;
      real open_from;
      real quiet_from;
      real release_at;
      real running_from;
      real raw_at;
      real gated_at;
      int release_raw;
      int edges;
      quiet = 0;
      releasing = 0;
      running = 0;
      reported = 0;
      opening = 0;
      open = 0;
      met_stop = 0;
      open_from = 0.0;
      quiet_from = 0.0;
      release_at = 0.0;
      running_from = 0.0;
      raw_at = -1.0;
      gated_at = -1.0;
      release_raw = 0;
      edges = 0;
      was_rst = rst_n;
      was_req = pm_req[c];
      was_ack = pm_ack[c];
      was_raw = raw_clk[c];
      was_gated = partition_clk[c];
      forever begin
        @(rst_n, test_mode, pm_req[c], pm_ack[c], raw_clk[c], partition_clk[c]);
        if (rst_n !== 1'b1 || test_mode === 1'b1) begin
          // GATE HELD OPEN
          if (was_rst === 1'b1 && rst_n !== 1'b1)
            met_stop = test_mode !== 1'b1 && was_ack === 1'b1 && was_req !== 1'b1 && pm_req[c] !== 1'b1;
          quiet = 0;
          releasing = 0;
          running = 0;
          edges = 0;
          if (!open && !opening) begin
            opening = 1;
            reported = 0;
          end
          if (was_raw !== 1'b1 && raw_clk[c] === 1'b1)
            raw_at = $realtime;
          if (was_raw === 1'b1 && raw_clk[c] !== 1'b1) begin
            if (open && raw_at > open_from) begin
              open_edges[c]++;
              if (gated_at != raw_at && !reported) begin
                error($sformatf("channel %0d: the sample clock's rising edge at %0.3f ns did not reach the partition's clk_smp while %s holds its root gate open",
                                c, raw_at, rst_n !== 1'b1 ? "the chip reset" : "test mode"));
                reported = 1;
              end
            end else if (opening) begin
              opening = 0;
              open = 1;
              open_from = $realtime;
            end
          end
        end else begin
          opening = 0;
          open = 0;
          if (was_rst !== 1'b1) begin
            // CHIP RESET RELEASE
            edges = 0;
            quiet = 0;
            releasing = pm_req[c] !== 1'b1;
            release_raw = 0;
            release_at = $realtime;
          end
          if (was_req !== 1'b1 && pm_req[c] === 1'b1) begin
            quiet = 0;
            releasing = 0;
            edges = 0;
          end
          if (was_req === 1'b1 && pm_req[c] !== 1'b1)
            running = 0;
          // STOP AND RESTART
          if (was_ack === 1'b1 && pm_ack[c] !== 1'b1) begin
            running = 0;
            edges = 0;
            if (pm_req[c] !== 1'b1) begin
              quiet = 1;
              quiet_from = $realtime;
              reported = 0;
              quiet_spans[c]++;
            end
          end
          if (was_ack !== 1'b1 && pm_ack[c] === 1'b1) begin
            restarts[c]++;
            if (edges < RESTART_EDGES)
              error($sformatf("channel %0d: pm_ack rose after %0d rising edges at the partition's clk_smp since its restart began, not %0d: the sample reset is not released on a running clock",
                              c, edges, RESTART_EDGES));
            running = pm_req[c] === 1'b1;
            running_from = $realtime;
          end
          if (was_raw !== 1'b1 && raw_clk[c] === 1'b1) begin
            raw_at = $realtime;
            if (releasing && $realtime > release_at) begin
              release_raw++;
              if (release_raw == RELEASE_EDGES) begin
                releasing = 0;
                quiet = 1;
                quiet_from = $realtime;
                reported = 0;
                quiet_spans[c]++;
                release_spans[c]++;
                if (met_stop)
                  met_stop_spans[c]++;
              end
            end
          end
          // EDGES AT THE PARTITION
          if (was_raw === 1'b1 && raw_clk[c] !== 1'b1 && running && raw_at > running_from) begin
            running_edges[c]++;
            if (gated_at != raw_at) begin
              error($sformatf("channel %0d: the sample clock's rising edge at %0.3f ns did not reach the partition's clk_smp while the channel runs",
                              c, raw_at));
              running = 0;
            end
          end
          if (was_gated !== 1'b1 && partition_clk[c] === 1'b1) begin
            edges++;
            if (quiet && $realtime > quiet_from && !reported) begin
              error($sformatf("channel %0d: a rising edge reached the partition's clk_smp while the channel is stopped, %0.1f ns after its root gate should have closed",
                              c, $realtime - quiet_from));
              reported = 1;
            end
          end
        end
        if (was_gated !== 1'b1 && partition_clk[c] === 1'b1)
          gated_at = $realtime;
        was_rst = rst_n;
        was_req = pm_req[c];
        was_ack = pm_ack[c];
        was_raw = raw_clk[c];
        was_gated = partition_clk[c];
      end
    end
  end

  // A run that never stopped or restarted a channel, or never held a gate open, judged nothing of that rule.
  final begin
    $display("root gates: stopped spans %0d %0d %0d %0d (%0d %0d %0d %0d from a chip reset release, %0d %0d %0d %0d after a reset during a stop), restarts %0d %0d %0d %0d, running edges %0d %0d %0d %0d, edges in reset or test mode %0d %0d %0d %0d",
             quiet_spans[0], quiet_spans[1], quiet_spans[2], quiet_spans[3], release_spans[0], release_spans[1], release_spans[2],
             release_spans[3], met_stop_spans[0], met_stop_spans[1], met_stop_spans[2], met_stop_spans[3], restarts[0], restarts[1], restarts[2], restarts[3],
             running_edges[0], running_edges[1], running_edges[2], running_edges[3],
             open_edges[0], open_edges[1], open_edges[2], open_edges[3]);
    if (errors > 0)
      $display("ROOT GATES FAIL: %0d errors", errors);
    else if (quiet_spans.sum() == 0 || restarts.sum() == 0 || running_edges.sum() == 0 || open_edges.sum() == 0)
      $display("ROOT GATES FAIL: a rule was never exercised");
    else
      $display("ROOT GATES PASS");
  end

endmodule
