// Renormalize shift of a block sum, from the sign changes of all lanes
module slice_block_shift
  import reduction_pkg::*;
(
  input  logic [LANES-1:0][16:0] sums,
  input  logic [7:0]             max_exponent,
  output logic                   overflow,
  output logic                   zero,
  output logic [3:0]             left_shift
);

  logic [15:0] changes;
  logic [LANES-1:0] signs;
  logic [3:0] redundant;
  logic [3:0] exponent_low;

  // Sign changes ORed over the lanes
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_change
    logic [LANES-1:0] column;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign column[lane] = sums[lane][bit_index + 1] ^ sums[lane][bit_index];
    end

    assign changes[bit_index] = |column;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sign
    assign signs[lane] = sums[lane][16];
  end

  // Some lane needs 17 bits
  assign overflow = changes[15];

  // No sign change and no negative lane
  assign zero = changes == 16'd0 && signs == '0;

  // Leading one of the changes, 15 when every lane is 0 or -1
  always_comb begin
    redundant = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (changes[bit_index]) begin
        redundant = 4'(14 - bit_index);
      end
    end
  end

  // Left shift limited by the exponent
  assign exponent_low = max_exponent[3:0];

  always_comb begin
    if (overflow) begin
      left_shift = 4'd0;
    end else if (max_exponent < {4'd0, redundant}) begin
      left_shift = exponent_low;
    end else begin
      left_shift = redundant;
    end
  end

endmodule
