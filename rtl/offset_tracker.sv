// Bond membership, index and offset of one channel's symbols.
module offset_tracker (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              first,
  input  logic              leave,
  input  logic              bond_empty,
  input  logic [7:0]        place_index,
  input  logic [7:0]        arrival_index,
  input  logic [16:0]       arrival_offset,
  input  logic              arrival_in_window,
  output logic              assign_symbol,
  output logic [7:0]        symbol_index,
  output logic              in_bond,
  output logic [17:0]       deviation
);

  logic [7:0]         next_index;
  logic signed [16:0] reference;
  logic signed [16:0] offset;
  logic signed [17:0] difference;
  logic               keeping;
  logic               joining;

  assign offset = signed'(arrival_offset);
  assign difference = offset - reference;

  // With the bond empty the symbol places the boundary itself, so its offset and
  // reference are 0.
  assign keeping = in_bond && arrival_in_window && (arrival_index == next_index);
  assign joining = !in_bond && (bond_empty || arrival_in_window);
  assign assign_symbol = first && (keeping || joining);
  assign symbol_index = bond_empty ? place_index : arrival_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_bond <= 1'b0;
      next_index <= '0;
      reference <= '0;
      deviation <= '0;
    end else if (leave) begin
      in_bond <= 1'b0;
    end else if (first) begin
      if (joining) begin
        in_bond <= 1'b1;
        next_index <= symbol_index + 1'b1;
        reference <= bond_empty ? 17'sd0 : offset;
        deviation <= '0;
      end else if (keeping) begin
        next_index <= next_index + 1'b1;
        deviation <= difference;
      end else begin
        in_bond <= 1'b0;
      end
    end
  end

endmodule
