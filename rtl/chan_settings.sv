// Sample side of the settings handshake: loads the bundle offered by the ring node.
module chan_settings (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request,          // clk_cfg
  input  logic [8:0] offer_prefix_len,
  input  logic [3:0] offer_thr,
  input  logic [7:0] offer_xthr,
  input  logic [3:0] offer_kp,
  input  logic [3:0] offer_ki,
  output logic       ack,
  output logic       settings_loaded,
  output logic [8:0] prefix_len,
  output logic [3:0] thr,
  output logic [7:0] xthr,
  output logic [3:0] kp,
  output logic [3:0] ki
);

  import ditchling_pkg::*;

  localparam logic [3:0] THR_RESET = 4'd12;
  localparam logic [7:0] XTHR_RESET = 8'(PREAMBLE_TAPS * 3 / 4);
  localparam logic [3:0] KP_RESET = 4'd2;
  localparam logic [3:0] KI_RESET = 4'd14;

  logic request_seen;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The offered bundle is held still from the request's rise until the
  // acknowledge returns, so it is sampled here without its own synchronizers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      settings_loaded <= 1'b0;
      prefix_len <= 9'(PREFIX_RESET);
      thr <= THR_RESET;
      xthr <= XTHR_RESET;
      kp <= KP_RESET;
      ki <= KI_RESET;
    end else if (request_seen && !ack) begin
      ack <= 1'b1;
      settings_loaded <= 1'b1;
      prefix_len <= offer_prefix_len;
      thr <= offer_thr;
      xthr <= offer_xthr;
      kp <= offer_kp;
      ki <= offer_ki;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

endmodule
