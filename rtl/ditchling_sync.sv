// Four-channel bonded symbol synchronizer, top level.
module ditchling_sync (
  input  logic         clk_smp0,
  input  logic         clk_smp1,
  input  logic         clk_smp2,
  input  logic         clk_smp3,
  input  logic [15:0]  smp0_i,
  input  logic [15:0]  smp0_q,
  input  logic         smp0_valid,
  input  logic [15:0]  smp1_i,
  input  logic [15:0]  smp1_q,
  input  logic         smp1_valid,
  input  logic [15:0]  smp2_i,
  input  logic [15:0]  smp2_q,
  input  logic         smp2_valid,
  input  logic [15:0]  smp3_i,
  input  logic [15:0]  smp3_q,
  input  logic         smp3_valid,
  input  logic         clk_core,
  output logic [255:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [3:0]   out_mask,
  output logic [7:0]   out_symbol,
  input  logic         clk_cfg,
  input  logic         rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic [3:0]   pm_req,
  output logic [3:0]   pm_ack,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [43:0]  scan_in,
  output logic [43:0]  scan_out
);

  // RESETS
  logic       rst_core_n;
  logic       rst_cfg_n;
  logic [3:0] rst_gate_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cfg_n)
  );

  reset_sync u_gate_reset0 (
    .clk       (clk_smp0),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_gate_n[0])
  );

  reset_sync u_gate_reset1 (
    .clk       (clk_smp1),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_gate_n[1])
  );

  reset_sync u_gate_reset2 (
    .clk       (clk_smp2),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_gate_n[2])
  );

  reset_sync u_gate_reset3 (
    .clk       (clk_smp3),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_gate_n[3])
  );

  // CHANNEL SIGNALS
  logic [3:0]        gclk_smp;
  logic [3:0]        gate_enable;
  logic [3:0]        gate_open;
  logic [3:0]        run_request;
  logic [3:0]        stop_req;
  logic [3:0]        stop_done;
  logic [3:0]        stopped;
  logic [3:0]        discard;
  logic [3:0]        chan_rst_core_n;
  logic [3:0]        chan_rst_smp_n;
  logic [3:0]        pair_valid;
  logic [3:0]        pair_ready;
  logic [3:0][63:0]  pair_data;
  logic [3:0]        pair_first;
  logic [3:0]        locked;
  logic              all_stopped;
  logic [4:0]        ring_valid;
  logic [4:0][15:0]  ring_data;

  // BOND SIGNALS
  logic [8:0]        prefix_core;
  logic [3:0]        steer_core;
  logic              bond_empty;
  logic [7:0]        place_index;
  logic [7:0]        arrival_index;
  logic [16:0]       arrival_offset;
  logic              arrival_in_window;
  logic              boundary;
  logic              boundary_placed;
  logic [3:0]        first_arrival;
  logic [3:0]        assign_symbol;
  logic [3:0][7:0]   symbol_index;
  logic [3:0]        in_bond;
  logic [3:0][17:0]  deviation;
  logic [3:0]        drop_toggle;

  // BANK SIGNALS
  logic [3:0][1:0]      slot_free;
  logic [3:0][1:0]      slot_pending;
  logic [3:0][1:0][7:0] slot_index;
  logic [3:0]           bank_wr_en;
  logic [3:0][9:0]      bank_wr_addr;
  logic [3:0][31:0]     bank_wr_even;
  logic [3:0][31:0]     bank_wr_odd;
  logic [3:0]           bank_rd_en;
  logic [9:0]           bank_rd_addr;
  logic [3:0][63:0]     bank_rd_data;
  logic                 reading;

  // The channels see all_stopped from a register, never from a decode that
  // could glitch while one channel stops and another starts.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      all_stopped <= 1'b1;
    end else begin
      all_stopped <= (stopped == 4'hF);
    end
  end

  // CHANNEL 0
  channel_power u_power0 (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .chip_rst_n      (rst_n),
    .test_mode       (test_mode),
    .pm_req          (pm_req[0]),
    .pm_ack          (pm_ack[0]),
    .gate_open       (gate_open[0]),
    .run_request     (run_request[0]),
    .stop_req        (stop_req[0]),
    .stop_done       (stop_done[0]),
    .pair_valid      (pair_valid[0]),
    .pair_ready      (pair_ready[0]),
    .discard         (discard[0]),
    .stopped         (stopped[0]),
    .chan_rst_core_n (chan_rst_core_n[0]),
    .chan_rst_smp_n  (chan_rst_smp_n[0])
  );

  gate_control u_gate0 (
    .clk         (clk_smp0),
    .rst_n       (rst_gate_n[0]),
    .run_request (run_request[0]),
    .gate_enable (gate_enable[0]),
    .gate_open   (gate_open[0])
  );

  clock_gate u_clock_gate0 (
    .clk         (clk_smp0),
    .enable      (gate_enable[0]),
    .test_enable (test_mode),
    .gclk        (gclk_smp[0])
  );

  sync_channel u_channel0 (
    .clk_smp        (gclk_smp[0]),
    .rst_smp_n      (chan_rst_smp_n[0]),
    .smp_i          (smp0_i),
    .smp_q          (smp0_q),
    .smp_valid      (smp0_valid),
    .clk_core       (clk_core),
    .rst_core_n     (chan_rst_core_n[0]),
    .pair_valid     (pair_valid[0]),
    .pair_ready     (pair_ready[0]),
    .pair_data      (pair_data[0]),
    .pair_first     (pair_first[0]),
    .stop_req       (stop_req[0]),
    .stop_done      (stop_done[0]),
    .locked         (locked[0]),
    .all_stopped    (all_stopped),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:12]),
    .scan_out       (scan_out[19:12])
  );

  offset_tracker u_offset0 (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .first             (first_arrival[0]),
    .leave             (discard[0]),
    .bond_empty        (bond_empty),
    .place_index       (place_index),
    .arrival_index     (arrival_index),
    .arrival_offset    (arrival_offset),
    .arrival_in_window (arrival_in_window),
    .assign_symbol     (assign_symbol[0]),
    .symbol_index      (symbol_index[0]),
    .in_bond           (in_bond[0]),
    .deviation         (deviation[0])
  );

  aligner u_aligner0 (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .pair_valid    (pair_valid[0]),
    .pair_ready    (pair_ready[0]),
    .pair_data     (pair_data[0]),
    .pair_first    (pair_first[0]),
    .stop_req      (stop_req[0]),
    .discard       (discard[0]),
    .first_arrival (first_arrival[0]),
    .assign_symbol (assign_symbol[0]),
    .symbol_index  (symbol_index[0]),
    .slot_free     (slot_free[0]),
    .slot_pending  (slot_pending[0]),
    .slot_index    (slot_index[0]),
    .wr_en         (bank_wr_en[0]),
    .wr_addr       (bank_wr_addr[0]),
    .wr_even       (bank_wr_even[0]),
    .wr_odd        (bank_wr_odd[0]),
    .drop_toggle   (drop_toggle[0])
  );

  align_bank u_bank_even0 (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (bank_wr_addr[0]),
    .wr_data (bank_wr_even[0]),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[0][31:0])
  );

  align_bank u_bank_odd0 (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (bank_wr_addr[0]),
    .wr_data (bank_wr_odd[0]),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[0][63:32])
  );

  // CHANNEL 1
  channel_power u_power1 (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .chip_rst_n      (rst_n),
    .test_mode       (test_mode),
    .pm_req          (pm_req[1]),
    .pm_ack          (pm_ack[1]),
    .gate_open       (gate_open[1]),
    .run_request     (run_request[1]),
    .stop_req        (stop_req[1]),
    .stop_done       (stop_done[1]),
    .pair_valid      (pair_valid[1]),
    .pair_ready      (pair_ready[1]),
    .discard         (discard[1]),
    .stopped         (stopped[1]),
    .chan_rst_core_n (chan_rst_core_n[1]),
    .chan_rst_smp_n  (chan_rst_smp_n[1])
  );

  gate_control u_gate1 (
    .clk         (clk_smp1),
    .rst_n       (rst_gate_n[1]),
    .run_request (run_request[1]),
    .gate_enable (gate_enable[1]),
    .gate_open   (gate_open[1])
  );

  clock_gate u_clock_gate1 (
    .clk         (clk_smp1),
    .enable      (gate_enable[1]),
    .test_enable (test_mode),
    .gclk        (gclk_smp[1])
  );

  sync_channel u_channel1 (
    .clk_smp        (gclk_smp[1]),
    .rst_smp_n      (chan_rst_smp_n[1]),
    .smp_i          (smp1_i),
    .smp_q          (smp1_q),
    .smp_valid      (smp1_valid),
    .clk_core       (clk_core),
    .rst_core_n     (chan_rst_core_n[1]),
    .pair_valid     (pair_valid[1]),
    .pair_ready     (pair_ready[1]),
    .pair_data      (pair_data[1]),
    .pair_first     (pair_first[1]),
    .stop_req       (stop_req[1]),
    .stop_done      (stop_done[1]),
    .locked         (locked[1]),
    .all_stopped    (all_stopped),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:20]),
    .scan_out       (scan_out[27:20])
  );

  offset_tracker u_offset1 (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .first             (first_arrival[1]),
    .leave             (discard[1]),
    .bond_empty        (bond_empty),
    .place_index       (place_index),
    .arrival_index     (arrival_index),
    .arrival_offset    (arrival_offset),
    .arrival_in_window (arrival_in_window),
    .assign_symbol     (assign_symbol[1]),
    .symbol_index      (symbol_index[1]),
    .in_bond           (in_bond[1]),
    .deviation         (deviation[1])
  );

  aligner u_aligner1 (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .pair_valid    (pair_valid[1]),
    .pair_ready    (pair_ready[1]),
    .pair_data     (pair_data[1]),
    .pair_first    (pair_first[1]),
    .stop_req      (stop_req[1]),
    .discard       (discard[1]),
    .first_arrival (first_arrival[1]),
    .assign_symbol (assign_symbol[1]),
    .symbol_index  (symbol_index[1]),
    .slot_free     (slot_free[1]),
    .slot_pending  (slot_pending[1]),
    .slot_index    (slot_index[1]),
    .wr_en         (bank_wr_en[1]),
    .wr_addr       (bank_wr_addr[1]),
    .wr_even       (bank_wr_even[1]),
    .wr_odd        (bank_wr_odd[1]),
    .drop_toggle   (drop_toggle[1])
  );

  align_bank u_bank_even1 (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (bank_wr_addr[1]),
    .wr_data (bank_wr_even[1]),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[1][31:0])
  );

  align_bank u_bank_odd1 (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (bank_wr_addr[1]),
    .wr_data (bank_wr_odd[1]),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[1][63:32])
  );

  // CHANNEL 2
  channel_power u_power2 (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .chip_rst_n      (rst_n),
    .test_mode       (test_mode),
    .pm_req          (pm_req[2]),
    .pm_ack          (pm_ack[2]),
    .gate_open       (gate_open[2]),
    .run_request     (run_request[2]),
    .stop_req        (stop_req[2]),
    .stop_done       (stop_done[2]),
    .pair_valid      (pair_valid[2]),
    .pair_ready      (pair_ready[2]),
    .discard         (discard[2]),
    .stopped         (stopped[2]),
    .chan_rst_core_n (chan_rst_core_n[2]),
    .chan_rst_smp_n  (chan_rst_smp_n[2])
  );

  gate_control u_gate2 (
    .clk         (clk_smp2),
    .rst_n       (rst_gate_n[2]),
    .run_request (run_request[2]),
    .gate_enable (gate_enable[2]),
    .gate_open   (gate_open[2])
  );

  clock_gate u_clock_gate2 (
    .clk         (clk_smp2),
    .enable      (gate_enable[2]),
    .test_enable (test_mode),
    .gclk        (gclk_smp[2])
  );

  sync_channel u_channel2 (
    .clk_smp        (gclk_smp[2]),
    .rst_smp_n      (chan_rst_smp_n[2]),
    .smp_i          (smp2_i),
    .smp_q          (smp2_q),
    .smp_valid      (smp2_valid),
    .clk_core       (clk_core),
    .rst_core_n     (chan_rst_core_n[2]),
    .pair_valid     (pair_valid[2]),
    .pair_ready     (pair_ready[2]),
    .pair_data      (pair_data[2]),
    .pair_first     (pair_first[2]),
    .stop_req       (stop_req[2]),
    .stop_done      (stop_done[2]),
    .locked         (locked[2]),
    .all_stopped    (all_stopped),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:28]),
    .scan_out       (scan_out[35:28])
  );

  offset_tracker u_offset2 (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .first             (first_arrival[2]),
    .leave             (discard[2]),
    .bond_empty        (bond_empty),
    .place_index       (place_index),
    .arrival_index     (arrival_index),
    .arrival_offset    (arrival_offset),
    .arrival_in_window (arrival_in_window),
    .assign_symbol     (assign_symbol[2]),
    .symbol_index      (symbol_index[2]),
    .in_bond           (in_bond[2]),
    .deviation         (deviation[2])
  );

  aligner u_aligner2 (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .pair_valid    (pair_valid[2]),
    .pair_ready    (pair_ready[2]),
    .pair_data     (pair_data[2]),
    .pair_first    (pair_first[2]),
    .stop_req      (stop_req[2]),
    .discard       (discard[2]),
    .first_arrival (first_arrival[2]),
    .assign_symbol (assign_symbol[2]),
    .symbol_index  (symbol_index[2]),
    .slot_free     (slot_free[2]),
    .slot_pending  (slot_pending[2]),
    .slot_index    (slot_index[2]),
    .wr_en         (bank_wr_en[2]),
    .wr_addr       (bank_wr_addr[2]),
    .wr_even       (bank_wr_even[2]),
    .wr_odd        (bank_wr_odd[2]),
    .drop_toggle   (drop_toggle[2])
  );

  align_bank u_bank_even2 (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .wr_en   (bank_wr_en[2]),
    .wr_addr (bank_wr_addr[2]),
    .wr_data (bank_wr_even[2]),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[2][31:0])
  );

  align_bank u_bank_odd2 (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .wr_en   (bank_wr_en[2]),
    .wr_addr (bank_wr_addr[2]),
    .wr_data (bank_wr_odd[2]),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[2][63:32])
  );

  // CHANNEL 3
  channel_power u_power3 (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .chip_rst_n      (rst_n),
    .test_mode       (test_mode),
    .pm_req          (pm_req[3]),
    .pm_ack          (pm_ack[3]),
    .gate_open       (gate_open[3]),
    .run_request     (run_request[3]),
    .stop_req        (stop_req[3]),
    .stop_done       (stop_done[3]),
    .pair_valid      (pair_valid[3]),
    .pair_ready      (pair_ready[3]),
    .discard         (discard[3]),
    .stopped         (stopped[3]),
    .chan_rst_core_n (chan_rst_core_n[3]),
    .chan_rst_smp_n  (chan_rst_smp_n[3])
  );

  gate_control u_gate3 (
    .clk         (clk_smp3),
    .rst_n       (rst_gate_n[3]),
    .run_request (run_request[3]),
    .gate_enable (gate_enable[3]),
    .gate_open   (gate_open[3])
  );

  clock_gate u_clock_gate3 (
    .clk         (clk_smp3),
    .enable      (gate_enable[3]),
    .test_enable (test_mode),
    .gclk        (gclk_smp[3])
  );

  sync_channel u_channel3 (
    .clk_smp        (gclk_smp[3]),
    .rst_smp_n      (chan_rst_smp_n[3]),
    .smp_i          (smp3_i),
    .smp_q          (smp3_q),
    .smp_valid      (smp3_valid),
    .clk_core       (clk_core),
    .rst_core_n     (chan_rst_core_n[3]),
    .pair_valid     (pair_valid[3]),
    .pair_ready     (pair_ready[3]),
    .pair_data      (pair_data[3]),
    .pair_first     (pair_first[3]),
    .stop_req       (stop_req[3]),
    .stop_done      (stop_done[3]),
    .locked         (locked[3]),
    .all_stopped    (all_stopped),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[43:36]),
    .scan_out       (scan_out[43:36])
  );

  offset_tracker u_offset3 (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .first             (first_arrival[3]),
    .leave             (discard[3]),
    .bond_empty        (bond_empty),
    .place_index       (place_index),
    .arrival_index     (arrival_index),
    .arrival_offset    (arrival_offset),
    .arrival_in_window (arrival_in_window),
    .assign_symbol     (assign_symbol[3]),
    .symbol_index      (symbol_index[3]),
    .in_bond           (in_bond[3]),
    .deviation         (deviation[3])
  );

  aligner u_aligner3 (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .pair_valid    (pair_valid[3]),
    .pair_ready    (pair_ready[3]),
    .pair_data     (pair_data[3]),
    .pair_first    (pair_first[3]),
    .stop_req      (stop_req[3]),
    .discard       (discard[3]),
    .first_arrival (first_arrival[3]),
    .assign_symbol (assign_symbol[3]),
    .symbol_index  (symbol_index[3]),
    .slot_free     (slot_free[3]),
    .slot_pending  (slot_pending[3]),
    .slot_index    (slot_index[3]),
    .wr_en         (bank_wr_en[3]),
    .wr_addr       (bank_wr_addr[3]),
    .wr_even       (bank_wr_even[3]),
    .wr_odd        (bank_wr_odd[3]),
    .drop_toggle   (drop_toggle[3])
  );

  align_bank u_bank_even3 (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .wr_en   (bank_wr_en[3]),
    .wr_addr (bank_wr_addr[3]),
    .wr_data (bank_wr_even[3]),
    .rd_en   (bank_rd_en[3]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[3][31:0])
  );

  align_bank u_bank_odd3 (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .wr_en   (bank_wr_en[3]),
    .wr_addr (bank_wr_addr[3]),
    .wr_data (bank_wr_odd[3]),
    .rd_en   (bank_rd_en[3]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[3][63:32])
  );

  assign scan_out[11:0] = 12'd0;

  // BOND
  symbol_counter u_symbol_counter (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .prefix_len        (prefix_core),
    .steer             (steer_core),
    .first_arrival     (first_arrival),
    .in_bond           (in_bond),
    .deviation         (deviation),
    .bond_empty        (bond_empty),
    .place_index       (place_index),
    .arrival_index     (arrival_index),
    .arrival_offset    (arrival_offset),
    .arrival_in_window (arrival_in_window),
    .boundary          (boundary),
    .boundary_placed   (boundary_placed)
  );

  readout u_readout (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .prefix_len      (prefix_core),
    .boundary        (boundary),
    .boundary_placed (boundary_placed),
    .slot_pending    (slot_pending),
    .slot_index      (slot_index),
    .slot_free       (slot_free),
    .rd_en           (bank_rd_en),
    .rd_addr         (bank_rd_addr),
    .rd_data         (bank_rd_data),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_mask        (out_mask),
    .out_symbol      (out_symbol),
    .reading         (reading)
  );

  // REGISTER RING
  ring_node u_ring_node (
    .clk                (clk_cfg),
    .rst_n              (rst_cfg_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .channels_in_valid  (ring_valid[0]),
    .channels_in_data   (ring_data[0]),
    .channels_out_valid (ring_valid[4]),
    .channels_out_data  (ring_data[4]),
    .all_stopped        (all_stopped),
    .in_bond            (in_bond),
    .pm_ack             (pm_ack),
    .locked             (locked),
    .drop_toggle        (drop_toggle),
    .prefix_core        (prefix_core),
    .steer_core         (steer_core)
  );

  // CHECKS
  for (genvar c = 0; c < 4; c++) begin : g_check
    a_no_write_on_read: assert property (@(posedge clk_core) disable iff (!rst_core_n)
      !(bank_wr_en[c] && reading && out_mask[c] && (bank_wr_addr[c][9] == out_symbol[0])));
  end

endmodule
