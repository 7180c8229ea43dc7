// Top register ring node, first and last on the ring.
module ring_node
  import ditchling_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        channels_in_valid,
  output logic [15:0] channels_in_data,
  input  logic        channels_out_valid,
  input  logic [15:0] channels_out_data,
  input  logic        all_stopped,
  input  logic [3:0]  in_bond,
  input  logic [3:0]  pm_ack,
  input  logic [3:0]  locked,
  input  logic [3:0]  drop_toggle,
  output logic [8:0]  prefix_core,
  output logic [3:0]  steer_core
);

  localparam logic [2:0] NODE_TOP = 3'd0;
  localparam logic [2:0] NODE_ALL = 3'd7;
  localparam logic [3:0] STEER_RESET = 4'd4;

  // STATUS FROM CLK_CORE
  logic       stopped_cfg;
  logic [3:0] in_bond_cfg;
  logic [3:0] pm_ack_cfg;
  logic [3:0] locked_cfg;
  logic [3:0] drop_seen;
  logic [3:0] drop_taken;
  logic [3:0] drop_event;

  sync_bit u_stopped_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (all_stopped),
    .q     (stopped_cfg)
  );

  for (genvar c = 0; c < 4; c++) begin : g_status
    sync_bit u_bond_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (in_bond[c]),
      .q     (in_bond_cfg[c])
    );
    sync_bit u_ack_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (pm_ack[c]),
      .q     (pm_ack_cfg[c])
    );
    sync_bit u_locked_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (locked[c]),
      .q     (locked_cfg[c])
    );
    // A drop toggles its bit in clk_core; drops are a symbol apart, far slower
    // than the synchronizer.
    sync_bit u_drop_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (drop_toggle[c]),
      .q     (drop_seen[c])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_taken <= '0;
    end else begin
      drop_taken <= drop_seen;
    end
  end

  assign drop_event = drop_seen ^ drop_taken;

  // FRAME
  logic       data_word;
  logic       header_write;
  logic [2:0] header_node;
  logic [7:0] header_address;
  logic       write_strobe;
  logic       read_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_word <= 1'b0;
      header_write <= 1'b0;
      header_node <= '0;
      header_address <= '0;
    end else if (ring_in_valid) begin
      data_word <= !data_word;
      if (!data_word) begin
        header_write <= ring_in_data[15];
        header_node <= ring_in_data[14:12];
        header_address <= ring_in_data[7:0];
      end
    end
  end

  assign write_strobe = ring_in_valid && data_word && header_write
                     && ((header_node == NODE_TOP) || (header_node == NODE_ALL));
  assign read_strobe = ring_in_valid && data_word && !header_write && (header_node == NODE_TOP);

  // REGISTERS
  logic [8:0]       prefix_len;
  logic [8:0]       prefix_active;
  logic [3:0]       steer;
  logic [3:0][15:0] drops;
  logic [15:0]      read_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_len <= 9'(PREFIX_RESET);
      prefix_active <= 9'(PREFIX_RESET);
      steer <= STEER_RESET;
    end else begin
      if (write_strobe && (header_address == 8'h01)
          && (ring_in_data >= 16'(PREFIX_MIN)) && (ring_in_data <= 16'(PREFIX_MAX))) begin
        prefix_len <= ring_in_data[8:0];
      end
      if (write_strobe && (header_address == 8'h04)) begin
        steer <= ring_in_data[3:0];
      end
      if (stopped_cfg) begin
        prefix_active <= prefix_len;
      end
    end
  end

  // A write clears a drop counter; a drop in the same cycle still counts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (write_strobe && (header_address == 8'(8 + c))) begin
          drops[c] <= 16'(drop_event[c]);
        end else if (drop_event[c] && (drops[c] != 16'hFFFF)) begin
          drops[c] <= drops[c] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    case (header_address)
      8'h00: read_value = TOP_ID;
      8'h01: read_value = 16'(prefix_len);
      8'h02: read_value = 16'(prefix_active);
      8'h03: read_value = {4'd0, locked_cfg, pm_ack_cfg, in_bond_cfg};
      8'h04: read_value = 16'(steer);
      8'h08: read_value = drops[0];
      8'h09: read_value = drops[1];
      8'h0A: read_value = drops[2];
      8'h0B: read_value = drops[3];
      default: read_value = '0;
    endcase
  end

  // RING STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channels_in_valid <= 1'b0;
      channels_in_data <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      channels_in_valid <= ring_in_valid;
      channels_in_data <= read_strobe ? read_value : ring_in_data;
      ring_out_valid <= channels_out_valid;
      ring_out_data <= channels_out_data;
    end
  end

  // SETTINGS INTO CLK_CORE
  // The prefix length and steer cross as one bundle by a four-phase handshake:
  // the bundle is held while the request is high and loaded in clk_core only on
  // the synchronized request. The prefix length in it changes only while every
  // channel is stopped, and a restarted channel sends its first pair more than a
  // symbol later, long after the few cycles that the handshake takes.
  logic [8:0] bundle_prefix;
  logic [3:0] bundle_steer;
  logic       bundle_request;
  logic       bundle_ack;
  logic       ack_cfg;
  logic       request_core;

  sync_bit u_bundle_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bundle_ack),
    .q     (ack_cfg)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bundle_prefix <= 9'(PREFIX_RESET);
      bundle_steer <= STEER_RESET;
      bundle_request <= 1'b0;
    end else if (bundle_request) begin
      if (ack_cfg) begin
        bundle_request <= 1'b0;
      end
    end else if (!ack_cfg && ({bundle_prefix, bundle_steer} != {prefix_active, steer})) begin
      bundle_prefix <= prefix_active;
      bundle_steer <= steer;
      bundle_request <= 1'b1;
    end
  end

  sync_bit u_bundle_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (bundle_request),
    .q     (request_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bundle_ack <= 1'b0;
      prefix_core <= 9'(PREFIX_RESET);
      steer_core <= STEER_RESET;
    end else begin
      bundle_ack <= request_core;
      if (request_core && !bundle_ack) begin
        prefix_core <= bundle_prefix;
        steer_core <= bundle_steer;
      end
    end
  end

endmodule
