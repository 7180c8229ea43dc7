module settings_offer (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        smp_valid,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pair_ready,
  input  logic        stop_req,
  input  logic        all_stopped,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in
);

  logic request;
  logic ack_cfg;
  logic loaded_cfg;
  logic bundle_current;
  logic smp_rst_n;
  logic request_seen;
  logic ack;

  sync_channel u_channel (
    .clk_smp                       (clk_smp),
    .rst_smp_n                     (rst_smp_n),
    .smp_i                         (smp_i),
    .smp_q                         (smp_q),
    .smp_valid                     (smp_valid),
    .clk_core                      (clk_core),
    .rst_core_n                    (rst_core_n),
    .pair_valid                    (),
    .pair_ready                    (pair_ready),
    .pair_data                     (),
    .pair_first                    (),
    .stop_req                      (stop_req),
    .stop_done                     (),
    .locked                        (),
    .all_stopped                   (all_stopped),
    .clk_cfg                       (clk_cfg),
    .rst_cfg_n                     (rst_cfg_n),
    .ring_in_valid                 (ring_in_valid),
    .ring_in_data                  (ring_in_data),
    .ring_out_valid                (),
    .ring_out_data                 (),
    .test_mode                     (test_mode),
    .scan_en                       (scan_en),
    .scan_in                       (scan_in),
    .scan_out                      (),
    .\u_ring_node.request          (request),
    .\u_ring_node.ack_cfg          (ack_cfg),
    .\u_ring_node.loaded_cfg       (loaded_cfg),
    .\u_ring_node.bundle_current   (bundle_current),
    .smp_rst_n                     (smp_rst_n),
    .\u_settings.request_seen      (request_seen),
    .ack                           (ack)
  );

  // RESETS
  // Every run starts in chip reset, which holds both domains (Specification,
  // Channel power). A ring reset comes only from the chip reset, which asserts
  // the sample reset with it (Interface specification, Resets by domain), and
  // test_mode is static (Interface specification, Top-level ports).
  reg started = 1'b0;
  reg cfg_released_before;
  reg test_mode_before;

  always @($global_clock) begin
    started <= 1'b1;
    cfg_released_before <= rst_cfg_n;
    test_mode_before <= test_mode;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_cfg_n);
      assume (!rst_smp_n);
    end else begin
      if (cfg_released_before && !rst_cfg_n) assume (!rst_smp_n);
      assume (test_mode == test_mode_before);
    end
  end

  // OFFERED SINCE RING RESET
  // Set at the clk_cfg edge at which the ring node captures a bundle.
  logic offered;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      offered <= 1'b0;
    end else if (!request && !ack_cfg && (!loaded_cfg || !bundle_current)) begin
      offered <= 1'b1;
    end
  end

  // READS
  // The ring node compares the offer only while idle with the bundle loaded,
  // and the sample side captures it while it sees the request unacknowledged.
  always @(*) begin
    if (rst_cfg_n && !request && !ack_cfg && loaded_cfg) compare_read: assert (offered);
    if (smp_rst_n && request_seen && !ack) capture_read: assert (offered);
    if (request) offer_held: assert (offered);
  end

endmodule
