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
  // the outputs are left undriven, so the proofs take them as free
endmodule

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
  // the kit's gate cell is left out, and gclk with it
endmodule
