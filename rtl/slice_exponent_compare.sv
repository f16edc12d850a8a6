// Exponent compare and align amounts of the partial and the incoming block
module slice_exponent_compare (
  input  logic [7:0] partial_exponent,
  input  logic [7:0] block_exponent,
  output logic [7:0] max_exponent,
  output logic [3:0] partial_shift,
  output logic [3:0] block_shift
);

  logic [8:0] partial_lead;
  logic [7:0] block_lead;
  logic       block_larger;
  logic [3:0] partial_distance;
  logic [3:0] block_distance;

  // Both differences at once, the first with its borrow
  assign partial_lead = {1'b0, partial_exponent} - {1'b0, block_exponent};
  assign block_lead = block_exponent - partial_exponent;
  assign block_larger = partial_lead[8];

  assign max_exponent = block_larger ? block_exponent : partial_exponent;

  // Clamp at 15, which leaves only sign bits
  assign partial_distance = block_lead[7:4] != 4'd0 ? 4'd15 : block_lead[3:0];
  assign block_distance = partial_lead[7:4] != 4'd0 ? 4'd15 : partial_lead[3:0];

  // Only the operand with the smaller exponent moves
  assign partial_shift = block_larger ? partial_distance : 4'd0;
  assign block_shift = block_larger ? 4'd0 : block_distance;

endmodule
