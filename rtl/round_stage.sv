// Round stage: rounds a slice's 16-bit result lanes to INT8 in two cycles
// A lane overflows when p/256 would round past 127. The first stage ORs the overflow
// over the lanes into one raise bit, and keeps the floor of p/256 and the round-up bits
// of p/256 and p/512 of every lane. The second stage rounds every lane from p/512 with
// the exponent raised by one when the block is raised, and from p/256 otherwise.
module round_stage
  import reduction_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  // Slice result
  input  logic                     slice_valid,
  input  logic [PARTIAL_BITS-1:0]  slice_lanes,
  input  logic [7:0]               slice_exponent,
  input  logic                     slice_saturated,

  // Rounded block
  output logic                     round_valid,
  output logic [MANTISSA_BITS-1:0] round_mantissa,
  output logic [7:0]               round_exponent,
  output logic                     round_saturated
);

  // Stage 1: raise bit, floors and round-up bits
  //
  // A floor of 127 is odd, so p/256 rounds past 127 exactly when the floor is 127
  // and bit 7 is set. Below exponent 255 the block is then raised, and at 255 such
  // a lane drops its round-up, which clamps it to 127.
  logic [LANES-1:0]      over;
  logic [LANES-1:0][7:0] floor;
  logic [LANES-1:0]      scaled_up;
  logic [LANES-1:0]      halved_up;
  logic                  raise;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] partial;

    assign partial = slice_lanes[16 * lane +: 16];
    assign floor[lane] = partial[15:8];
    assign over[lane] = partial[15:8] == 8'd127 && partial[7];

    // Round up above one half, and at one half to an even result
    assign scaled_up[lane] = partial[7] && (partial[6:0] != '0 || partial[8]) && !over[lane];
    assign halved_up[lane] = partial[8] && (partial[7:0] != '0 || partial[9]);
  end

  assign raise = slice_exponent != 8'd255 && over != '0;

  logic                  first_valid;
  logic                  first_clk;
  logic [LANES-1:0][7:0] first_floor;
  logic [LANES-1:0]      first_scaled_up;
  logic [LANES-1:0]      first_halved_up;
  logic                  first_raise;
  logic [7:0]            first_exponent;
  logic                  first_saturated;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= slice_valid;
    end
  end

  clock_gate u_first_gate (
    .clk(clk),
    .enable(slice_valid),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_floor <= floor;
    first_scaled_up <= scaled_up;
    first_halved_up <= halved_up;
    first_raise <= raise;
    first_exponent <= slice_exponent;
    first_saturated <= slice_saturated;
  end

  // Stage 2: rounded lanes
  logic [LANES-1:0][7:0] rounded;
  logic                  second_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_round
    logic [7:0] scaled_floor;
    logic [7:0] floor_used;
    logic       up_used;

    assign scaled_floor = first_floor[lane];
    assign floor_used = first_raise ? {scaled_floor[7], scaled_floor[7:1]} : scaled_floor;
    assign up_used = first_raise ? first_halved_up[lane] : first_scaled_up[lane];
    assign rounded[lane] = floor_used + 8'(up_used);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= first_valid;
    end
  end

  clock_gate u_second_gate (
    .clk(clk),
    .enable(first_valid),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    round_mantissa <= rounded;
    round_exponent <= first_exponent + 8'(first_raise);
    round_saturated <= first_saturated;
  end

endmodule
