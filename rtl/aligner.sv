// Corridor register, slot choice and bank writes of one channel.
module aligner
  import ditchling_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pair_valid,
  input  logic            pair_ready,
  input  logic [63:0]     pair_data,
  input  logic            pair_first,
  input  logic            stop_req,
  input  logic            discard,
  output logic            first_arrival,
  input  logic            assign_symbol,
  input  logic [7:0]      symbol_index,
  input  logic [1:0]      slot_free,
  output logic [1:0]      slot_pending,
  output logic [1:0][7:0] slot_index,
  output logic            wr_en,
  output logic [9:0]      wr_addr,
  output logic [31:0]     wr_even,
  output logic [31:0]     wr_odd,
  output logic            drop_toggle
);

  // CORRIDOR REGISTER
  logic        corridor_valid;
  logic        corridor_first;
  logic [63:0] corridor_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corridor_valid <= 1'b0;
      corridor_first <= 1'b0;
      corridor_data <= '0;
    end else begin
      corridor_valid <= pair_valid && pair_ready;
      if (pair_valid && pair_ready) begin
        corridor_first <= pair_first;
        corridor_data <= pair_data;
      end
    end
  end

  // SLOT CHOICE
  logic       writing;
  logic       write_slot;
  logic [8:0] pair_number;
  logic       target_slot;
  logic       begin_symbol;
  logic       drop;
  logic       next_pair;
  logic       last_pair;

  // No new symbol is taken once a stop is requested.
  assign first_arrival = corridor_valid && corridor_first && !stop_req;
  assign target_slot = symbol_index[0];
  assign begin_symbol = first_arrival && assign_symbol && !slot_pending[target_slot];
  assign drop = first_arrival && assign_symbol && slot_pending[target_slot];
  assign next_pair = corridor_valid && !corridor_first && writing;
  assign last_pair = next_pair && (pair_number == 9'(PAIRS_PER_SYMBOL - 1));

  // Any first pair ends the symbol in progress, whole or not.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_slot <= 1'b0;
      pair_number <= '0;
    end else if (discard) begin
      writing <= 1'b0;
    end else if (corridor_valid && corridor_first) begin
      writing <= begin_symbol;
      write_slot <= target_slot;
      pair_number <= 9'd1;
    end else if (next_pair) begin
      pair_number <= pair_number + 1'b1;
      if (last_pair) begin
        writing <= 1'b0;
      end
    end
  end

  // SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pending <= '0;
      slot_index <= '0;
      drop_toggle <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (last_pair && (write_slot == s[0])) begin
          slot_pending[s] <= 1'b1;
        end else if (slot_free[s]) begin
          slot_pending[s] <= 1'b0;
        end
        if (begin_symbol && (target_slot == s[0])) begin
          slot_index[s] <= symbol_index;
        end
      end
      if (drop) begin
        drop_toggle <= !drop_toggle;
      end
    end
  end

  // BANK WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_addr <= '0;
      wr_even <= '0;
      wr_odd <= '0;
    end else begin
      wr_en <= begin_symbol || next_pair;
      wr_addr <= begin_symbol ? {target_slot, 9'd0} : {write_slot, pair_number};
      wr_even <= corridor_data[31:0];
      wr_odd <= corridor_data[63:32];
    end
  end

  // CHECKS
  a_first_write: assert property (@(posedge clk) disable iff (!rst_n)
    begin_symbol |=> wr_en && (wr_addr == {$past(target_slot), 9'd0}));

endmodule
