// Channel partition: acquisition, prefix strip, pair FIFO, control and ring node.
module sync_channel (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        smp_valid,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        pair_valid,
  input  logic        pair_ready,
  output logic [63:0] pair_data,
  output logic        pair_first,
  input  logic        stop_req,
  output logic        stop_done,
  output logic        locked,
  input  logic        all_stopped,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        smp_rst_n;

  logic        settings_loaded;
  logic        request;
  logic        ack;
  logic [8:0]  offer_prefix_len;
  logic [3:0]  offer_thr;
  logic [7:0]  offer_xthr;
  logic [3:0]  offer_kp;
  logic [3:0]  offer_ki;
  logic [8:0]  prefix_len;
  logic [3:0]  thr;
  logic [7:0]  xthr;
  logic [3:0]  kp;
  logic [3:0]  ki;

  logic        in_valid;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic [11:0] in_index;

  logic        ac_valid;
  logic [11:0] ac_index;
  logic [24:0] ac_metric;
  logic [23:0] ac_energy_l;
  logic        ac_armed;
  logic        pd_valid;
  logic [11:0] pd_index;
  logic [24:0] pd_metric;
  logic        pd_armed;
  logic        peak_valid;
  logic [11:0] peak_index;
  logic        pre_valid;
  logic [11:0] pre_index;
  logic        sym_start;
  logic        locked_smp;

  logic        stopping;
  logic        cut;
  logic        busy;
  logic        write_valid;
  logic [63:0] write_pair;
  logic        write_first;

  // SAMPLE DOMAIN RESET
  reset_sync u_smp_reset_sync (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_n)
  );

  // REGISTER RING AND SETTINGS
  chan_ring_node u_ring_node (
    .clk              (clk_cfg),
    .rst_n            (rst_cfg_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .all_stopped      (all_stopped),
    .locked           (locked_smp),
    .settings_loaded  (settings_loaded),
    .request          (request),
    .ack              (ack),
    .offer_prefix_len (offer_prefix_len),
    .offer_thr        (offer_thr),
    .offer_xthr       (offer_xthr),
    .offer_kp         (offer_kp),
    .offer_ki         (offer_ki)
  );

  chan_settings u_settings (
    .clk              (clk_smp),
    .rst_n            (smp_rst_n),
    .request          (request),
    .offer_prefix_len (offer_prefix_len),
    .offer_thr        (offer_thr),
    .offer_xthr       (offer_xthr),
    .offer_kp         (offer_kp),
    .offer_ki         (offer_ki),
    .ack              (ack),
    .settings_loaded  (settings_loaded),
    .prefix_len       (prefix_len),
    .thr              (thr),
    .xthr             (xthr),
    .kp               (kp),
    .ki               (ki)
  );

  // ACQUISITION
  chan_input u_input (
    .clk             (clk_smp),
    .rst_n           (smp_rst_n),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_valid       (smp_valid),
    .settings_loaded (settings_loaded),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
    .in_index        (in_index)
  );

  cp_autocorr u_autocorr (
    .clk         (clk_smp),
    .rst_n       (smp_rst_n),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_index    (in_index),
    .prefix_len  (prefix_len),
    .ac_valid    (ac_valid),
    .ac_index    (ac_index),
    .ac_metric   (ac_metric),
    .ac_energy_l (ac_energy_l),
    .ac_armed    (ac_armed)
  );

  plateau_detect u_plateau (
    .clk         (clk_smp),
    .rst_n       (smp_rst_n),
    .ac_valid    (ac_valid),
    .ac_index    (ac_index),
    .ac_metric   (ac_metric),
    .ac_energy_l (ac_energy_l),
    .ac_armed    (ac_armed),
    .thr         (thr),
    .pd_valid    (pd_valid),
    .pd_index    (pd_index),
    .pd_metric   (pd_metric),
    .pd_armed    (pd_armed)
  );

  peak_detect u_peak (
    .clk        (clk_smp),
    .rst_n      (smp_rst_n),
    .pd_valid   (pd_valid),
    .pd_index   (pd_index),
    .pd_metric  (pd_metric),
    .pd_armed   (pd_armed),
    .peak_valid (peak_valid),
    .peak_index (peak_index)
  );

  preamble_xcorr u_xcorr (
    .clk        (clk_smp),
    .rst_n      (smp_rst_n),
    .in_valid   (in_valid),
    .in_i_sign  (in_i[15]),
    .in_q_sign  (in_q[15]),
    .in_index   (in_index),
    .xthr       (xthr),
    .prefix_len (prefix_len),
    .pre_valid  (pre_valid),
    .pre_index  (pre_index)
  );

  timing_flywheel u_flywheel (
    .clk        (clk_smp),
    .rst_n      (smp_rst_n),
    .in_valid   (in_valid),
    .in_index   (in_index),
    .prefix_len (prefix_len),
    .kp         (kp),
    .ki         (ki),
    .peak_valid (peak_valid),
    .peak_index (peak_index),
    .pre_valid  (pre_valid),
    .pre_index  (pre_index),
    .sym_start  (sym_start),
    .locked     (locked_smp)
  );

  // DATA PATH
  cp_strip u_strip (
    .clk         (clk_smp),
    .rst_n       (smp_rst_n),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .sym_start   (sym_start),
    .locked      (locked_smp),
    .prefix_len  (prefix_len),
    .stopping    (stopping),
    .cut         (cut),
    .write_valid (write_valid),
    .write_pair  (write_pair),
    .write_first (write_first),
    .busy        (busy)
  );

  pair_fifo u_fifo (
    .clk_smp     (clk_smp),
    .rst_smp_n   (smp_rst_n),
    .write_valid (write_valid),
    .write_pair  (write_pair),
    .write_first (write_first),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .pair_valid  (pair_valid),
    .pair_ready  (pair_ready),
    .pair_data   (pair_data),
    .pair_first  (pair_first)
  );

  // STOP AND STATUS
  chan_control u_control (
    .clk_smp     (clk_smp),
    .rst_smp_n   (smp_rst_n),
    .busy        (busy),
    .locked      (locked_smp),
    .stopping    (stopping),
    .cut         (cut),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .stop_req    (stop_req),
    .stop_done   (stop_done),
    .locked_core (locked)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
