// Additive read terms of ECO 1, placed in front of the ring node's output registers.
module ring_read_terms (
  input  logic [15:0] released_data,   // next state of ring_out_data in release 1.1
  input  logic        ring_in_valid,
  input  logic        data_next,
  input  logic        selected,
  input  logic        write_access,
  input  logic [7:0]  address,
  input  logic [15:0] losses,
  output logic [15:0] data
);

  logic read_now;
  logic read_id;
  logic read_losses;

  // A read of 0x00 returned 0x5C01 and a read of 0x07 returned 0 in release 1.1, so the new values are that data
  // with the differences flipped in.
  assign read_now = ring_in_valid && data_next && selected && !write_access;
  assign read_id = read_now && (address == 8'h00);
  assign read_losses = read_now && (address == 8'h07);

  assign data = released_data ^ ({16{read_losses}} & losses) ^ {14'd0, read_id, read_id};

endmodule
