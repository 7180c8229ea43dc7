// One alignment bank: a two-port SRAM and its read capture register.
module align_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_data;

  sram_2p_1024x32 u_sram (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (macro_data)
  );

  // The macro's data arrives late in the cycle, so the capture register loads
  // every cycle with no enable and nothing between it and the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= macro_data;
    end
  end

endmodule
