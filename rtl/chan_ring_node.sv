// Register-ring node of a channel, with its settings and status registers.
module chan_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        all_stopped,     // clk_core
  input  logic        locked,          // clk_smp
  input  logic        settings_loaded, // clk_smp
  output logic        request,
  input  logic        ack,             // clk_smp
  output logic [8:0]  offer_prefix_len,
  output logic [3:0]  offer_thr,
  output logic [7:0]  offer_xthr,
  output logic [3:0]  offer_kp,
  output logic [3:0]  offer_ki
);

  import ditchling_pkg::*;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PREFIX_LEN = 8'h01;
  localparam logic [7:0] ADDR_PREFIX_ACTIVE = 8'h02;
  localparam logic [7:0] ADDR_THR = 8'h03;
  localparam logic [7:0] ADDR_XTHR = 8'h04;
  localparam logic [7:0] ADDR_GAINS = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;

  localparam logic [2:0] NODE_SELF = 3'd1;
  localparam logic [2:0] NODE_ALL = 3'd7;

  localparam logic [3:0] THR_RESET = 4'd12;
  localparam logic [7:0] XTHR_RESET = 8'(PREAMBLE_TAPS * 3 / 4);
  localparam logic [3:0] KP_RESET = 4'd2;
  localparam logic [3:0] KI_RESET = 4'd14;

  logic        all_stopped_cfg;
  logic        locked_cfg;
  logic        loaded_cfg;
  logic        ack_cfg;

  logic        data_next;              // next valid word is a data word
  logic        selected;
  logic        write_access;
  logic [7:0]  address;

  logic [8:0]  prefix_len;
  logic [8:0]  prefix_active;
  logic [3:0]  thr;
  logic [7:0]  xthr;
  logic [3:0]  kp;
  logic [3:0]  ki;

  logic [2:0]  node;
  logic [15:0] header_out;
  logic [15:0] read_value;
  logic        write_now;
  logic        read_now;
  logic        bundle_current;

  // CROSSINGS INTO CLK_CFG
  sync_bit u_all_stopped_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (all_stopped),
    .q     (all_stopped_cfg)
  );

  sync_bit u_locked_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (locked),
    .q     (locked_cfg)
  );

  sync_bit u_loaded_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_loaded),
    .q     (loaded_cfg)
  );

  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_cfg)
  );

  // HEADER DECODE
  assign node = ring_in_data[14:12];

  always_comb begin
    header_out = ring_in_data;
    if (node != 3'd0 && node != NODE_ALL) begin
      header_out[14:12] = node - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_next <= 1'b0;
      selected <= 1'b0;
      write_access <= 1'b0;
      address <= '0;
    end else if (ring_in_valid) begin
      data_next <= !data_next;
      if (!data_next) begin
        selected <= (node == NODE_SELF) || (node == NODE_ALL && ring_in_data[15]);
        write_access <= ring_in_data[15];
        address <= ring_in_data[7:0];
      end
    end
  end

  // REGISTER READ
  always_comb begin
    case (address)
      ADDR_ID:            read_value = CHANNEL_ID;
      ADDR_PREFIX_LEN:    read_value = 16'(prefix_len);
      ADDR_PREFIX_ACTIVE: read_value = 16'(prefix_active);
      ADDR_THR:           read_value = 16'(thr);
      ADDR_XTHR:          read_value = 16'(xthr);
      ADDR_GAINS:         read_value = {8'd0, ki, kp};
      ADDR_STATUS:        read_value = {14'd0, loaded_cfg, locked_cfg};
      default:            read_value = 16'd0;
    endcase
  end

  // RING OUTPUT
  assign write_now = ring_in_valid && data_next && selected && write_access;
  assign read_now = ring_in_valid && data_next && selected && !write_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (!data_next) begin
        ring_out_data <= header_out;
      end else if (read_now) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // REGISTER WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_len <= 9'(PREFIX_RESET);
      thr <= THR_RESET;
      xthr <= XTHR_RESET;
      kp <= KP_RESET;
      ki <= KI_RESET;
    end else if (write_now) begin
      case (address)
        ADDR_PREFIX_LEN: begin
          if (ring_in_data >= 16'(PREFIX_MIN) && ring_in_data <= 16'(PREFIX_MAX)) begin
            prefix_len <= ring_in_data[8:0];
          end
        end
        ADDR_THR: thr <= ring_in_data[3:0];
        ADDR_XTHR: xthr <= ring_in_data[7:0];
        ADDR_GAINS: begin
          kp <= ring_in_data[3:0];
          ki <= ring_in_data[7:4];
        end
        default: ;
      endcase
    end
  end

  // L changes in the channel only while every channel is stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_active <= 9'(PREFIX_RESET);
    end else if (all_stopped_cfg) begin
      prefix_active <= prefix_len;
    end
  end

  // SETTINGS HANDSHAKE
  // The request rises whenever the sample side lacks the current bundle, and
  // the offer is only captured while request and acknowledge are both low.
  assign bundle_current = (offer_prefix_len == prefix_active)
                       && (offer_thr == thr)
                       && (offer_xthr == xthr)
                       && (offer_kp == kp)
                       && (offer_ki == ki);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      offer_prefix_len <= 9'(PREFIX_RESET);
      offer_thr <= THR_RESET;
      offer_xthr <= XTHR_RESET;
      offer_kp <= KP_RESET;
      offer_ki <= KI_RESET;
    end else if (request) begin
      if (ack_cfg) begin
        request <= 1'b0;
      end
    end else if (!ack_cfg && (!loaded_cfg || !bundle_current)) begin
      request <= 1'b1;
      offer_prefix_len <= prefix_active;
      offer_thr <= thr;
      offer_xthr <= xthr;
      offer_kp <= kp;
      offer_ki <= ki;
    end
  end

endmodule
