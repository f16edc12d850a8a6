// Reduction slice: adds incoming blocks to the partial sums of its 256 entries.
// The entry is read from the SRAMs while the block waits in the input register, and
// the newest partial is taken from the result register or the read data. Both operands are aligned to the larger exponent, added in 17 bits
// and renormalized by one shift for the whole block, and the result is written back
// and, for a last block, driven to the outputs.
module reduction_slice
  import reduction_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0]       scan_out,
  input  logic                    in_valid,
  input  logic [7:0]              in_entry,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic [BLOCK_BITS-1:0]   in_block,
  output logic                    out_valid,
  output logic [PARTIAL_BITS-1:0] out_lanes,
  output logic [7:0]              out_exponent,
  output logic                    out_saturated
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset pin register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Stage valid bits
  logic s0_valid;
  logic read_valid;
  logic r1_valid;
  logic a1_valid;
  logic a2_valid;
  logic n1_valid;
  logic result_valid;
  logic result_loaded;
  logic hold_valid;
  logic hold_load;
  logic n1_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s0_valid <= 1'b0;
      read_valid <= 1'b0;
      r1_valid <= 1'b0;
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      n1_valid <= 1'b0;
      result_valid <= 1'b0;
      result_loaded <= 1'b0;
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
      read_valid <= s0_valid;
      r1_valid <= read_valid;
      a1_valid <= r1_valid;
      a2_valid <= a1_valid;
      n1_valid <= a2_valid;
      result_valid <= n1_valid;
      result_loaded <= result_loaded || n1_valid;
      out_valid <= n1_valid && n1_last;
      hold_valid <= hold_load;
    end
  end

  // S0: input register
  //
  // The register is loaded only with a valid block, so it still holds the block
  // in the read cycle that follows. Blocks arrive at least two cycles apart, and
  // R1 works from it while the SRAM data arrives.
  logic                  s0_clk;
  logic [7:0]            s0_entry;
  logic                  s0_first;
  logic                  s0_last;
  logic [BLOCK_BITS-1:0] s0_block;

  clock_gate u_s0_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_entry <= in_entry;
    s0_first <= in_first;
    s0_last <= in_last;
    s0_block <= in_block;
  end

  // Result and write-hold registers, loaded further down
  logic [LANES-1:0][15:0] result_lanes;
  logic [7:0]             result_exponent;
  logic                   result_saturated;
  logic [7:0]             result_entry;
  logic [LANES-1:0][15:0] hold_lanes;
  logic [7:0]             hold_exponent;
  logic                   hold_saturated;
  logic [7:0]             hold_entry;

  // SRAM port
  //
  // A read in S0 has priority. A result that meets it is parked for one cycle in
  // the write-hold register, which is written in the next cycle.
  logic                   ram_enable;
  logic                   ram_write;
  logic [7:0]             ram_address;
  logic [LANES-1:0][15:0] write_lanes;
  logic [7:0]             write_exponent;
  logic                   write_saturated;
  logic [LANES-1:0][15:0] read_lanes;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]            read_state;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ram_enable = s0_valid || hold_valid || result_valid;
  assign ram_write = !s0_valid && (hold_valid || result_valid);
  assign ram_address = s0_valid ? s0_entry : hold_valid ? hold_entry : result_entry;

  assign write_lanes = hold_valid ? hold_lanes : result_lanes;
  assign write_exponent = hold_valid ? hold_exponent : result_exponent;
  assign write_saturated = hold_valid ? hold_saturated : result_saturated;

  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_mantissa
    mantissa_sram u_mantissa_sram (
      .clk(clk),
      .enable(ram_enable),
      .write(ram_write),
      .address(ram_address),
      .write_data(write_lanes[8 * group +: 8]),
      .read_data(read_lanes[8 * group +: 8])
    );
  end

  state_sram u_state_sram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data({23'd0, write_saturated, write_exponent}),
    .read_data(read_state)
  );

  // R1: newest partial of the entry
  //
  // The result register keeps the last result until the next one, so while the
  // write-hold register is full it still holds the same partial. Forwarding from
  // the result register alone therefore covers every revisit five or more cycles
  // apart.
  logic                   forward_result;
  logic [LANES-1:0][15:0] partial_lanes;
  logic [7:0]             partial_exponent;
  logic                   partial_saturated;
  logic [7:0]             read_exponent;
  logic                   read_saturated;

  assign read_exponent = read_state[7:0];
  assign read_saturated = read_state[8];

  assign forward_result = result_loaded && result_entry == s0_entry;

  always_comb begin
    if (s0_first) begin
      partial_lanes = '0;
      partial_exponent = 8'd0;
      partial_saturated = 1'b0;
    end else if (forward_result) begin
      partial_lanes = result_lanes;
      partial_exponent = result_exponent;
      partial_saturated = result_saturated;
    end else begin
      partial_lanes = read_lanes;
      partial_exponent = read_exponent;
      partial_saturated = read_saturated;
    end
  end

  // S0: an all-zero block has exponent 0
  //
  // The zero detect over all mantissa bits runs while the block waits in S0 for
  // its read data, and its exponent is registered for R1, to keep the wide AND
  // out of R1's compare path.
  logic       block_zero;
  logic [7:0] block_exponent;

  assign block_zero = s0_block[MANTISSA_BITS-1:0] == '0;

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      block_exponent <= block_zero ? 8'd0 : s0_block[BLOCK_BITS-1:MANTISSA_BITS];
    end
  end

  // R1: exponent compare
  logic [7:0] max_exponent;
  logic [3:0] partial_shift;
  logic [3:0] block_shift;

  slice_exponent_compare u_exponent_compare (
    .partial_exponent(partial_exponent),
    .block_exponent(block_exponent),
    .max_exponent(max_exponent),
    .partial_shift(partial_shift),
    .block_shift(block_shift)
  );

  // R1 register
  logic                         r1_clk;
  logic [LANES-1:0][15:0]       r1_partial;
  logic [LANES-1:0][7:0]        r1_block;
  logic [LANE_GROUPS-1:0][3:0]  r1_partial_shift;
  logic [LANE_GROUPS-1:0][3:0]  r1_block_shift;
  logic [7:0]                   r1_max_exponent;
  logic                         r1_saturated;
  logic [7:0]                   r1_entry;
  logic                         r1_last;

  clock_gate u_r1_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_partial <= partial_lanes;
    r1_block <= s0_block[MANTISSA_BITS-1:0];
    r1_max_exponent <= max_exponent;
    r1_saturated <= partial_saturated;
    r1_entry <= s0_entry;
    r1_last <= s0_last;
  end

  // Each lane group gets its own copy of the align amounts, placed beside its
  // lanes. Keep stops synthesis from merging the copies into one register that
  // drives 512 shifter bits.
  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_r1_shift
    (* keep *)
    always_ff @(posedge r1_clk) begin
      r1_partial_shift[group] <= partial_shift;
      r1_block_shift[group] <= block_shift;
    end
  end

  // A1: align both operands
  logic [LANES-1:0][15:0] aligned_partial;
  logic [LANES-1:0][15:0] aligned_block;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_align
    logic signed [15:0] partial_operand;
    logic signed [15:0] block_operand;

    assign partial_operand = r1_partial[lane];
    assign block_operand = {r1_block[lane], 8'd0};

    assign aligned_partial[lane] = partial_operand >>> r1_partial_shift[lane / 8];
    assign aligned_block[lane] = block_operand >>> r1_block_shift[lane / 8];
  end

  // A1 register
  logic                   a1_clk;
  logic [LANES-1:0][15:0] a1_partial;
  logic [LANES-1:0][15:0] a1_block;
  logic [7:0]             a1_max_exponent;
  logic                   a1_saturated;
  logic [7:0]             a1_entry;
  logic                   a1_last;

  clock_gate u_a1_gate (
    .clk(clk),
    .enable(r1_valid),
    .test_enable(scan_en),
    .gated_clk(a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_partial <= aligned_partial;
    a1_block <= aligned_block;
    a1_max_exponent <= r1_max_exponent;
    a1_saturated <= r1_saturated;
    a1_entry <= r1_entry;
    a1_last <= r1_last;
  end

  // A2: 17-bit add
  logic [LANES-1:0][16:0] sums;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_add
    assign sums[lane] = {a1_partial[lane][15], a1_partial[lane]} + {a1_block[lane][15], a1_block[lane]};
  end

  // A2 register
  logic                   a2_clk;
  logic [LANES-1:0][16:0] a2_sum;
  logic [7:0]             a2_max_exponent;
  logic                   a2_saturated;
  logic [7:0]             a2_entry;
  logic                   a2_last;

  clock_gate u_a2_gate (
    .clk(clk),
    .enable(a1_valid),
    .test_enable(scan_en),
    .gated_clk(a2_clk)
  );

  always_ff @(posedge a2_clk) begin
    a2_sum <= sums;
    a2_max_exponent <= a1_max_exponent;
    a2_saturated <= a1_saturated;
    a2_entry <= a1_entry;
    a2_last <= a1_last;
  end

  // N1: block shift
  logic       overflow;
  logic       sum_zero;
  logic [3:0] left_shift;
  logic       exponent_full;

  slice_block_shift u_block_shift (
    .sums(a2_sum),
    .max_exponent(a2_max_exponent),
    .overflow(overflow),
    .zero(sum_zero),
    .left_shift(left_shift)
  );

  assign exponent_full = a2_max_exponent == 8'd255;

  // N1 register
  logic                        n1_clk;
  logic [LANES-1:0][16:0]      n1_sum;
  logic [LANE_GROUPS-1:0][3:0] n1_group_shift;
  logic [LANE_GROUPS-1:0]      n1_group_halve;
  logic [LANE_GROUPS-1:0]      n1_group_clamp;
  logic [3:0]                  n1_left_shift;
  logic                        n1_overflow;
  logic                        n1_zero;
  logic [7:0]                  n1_max_exponent;
  logic                        n1_saturated;
  logic [7:0]                  n1_entry;

  clock_gate u_n1_gate (
    .clk(clk),
    .enable(a2_valid),
    .test_enable(scan_en),
    .gated_clk(n1_clk)
  );

  always_ff @(posedge n1_clk) begin
    n1_sum <= a2_sum;
    n1_left_shift <= left_shift;
    n1_overflow <= overflow;
    n1_zero <= sum_zero;
    n1_max_exponent <= a2_max_exponent;
    n1_saturated <= a2_saturated;
    n1_entry <= a2_entry;
    n1_last <= a2_last;
  end

  // Shift controls, one copy for each lane group as in R1
  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_n1_shift
    (* keep *)
    always_ff @(posedge n1_clk) begin
      n1_group_shift[group] <= left_shift;
      n1_group_halve[group] <= overflow && !exponent_full;
      n1_group_clamp[group] <= overflow && exponent_full;
    end
  end

  // N2: renormalize the lanes
  logic [LANES-1:0][15:0] next_lanes;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_renormalize
    logic [16:0] sum;
    logic        outside;
    logic [15:0] clamped;
    logic [15:0] shifted;
    logic [15:0] kept;

    assign sum = n1_sum[lane];

    // Clamp to the 16-bit range at exponent 255
    assign outside = sum[16] != sum[15];
    assign clamped = {sum[16], {15{sum[15]}}};

    assign shifted = sum[15:0] << n1_group_shift[lane / 8];
    assign kept = n1_group_clamp[lane / 8] && outside ? clamped : shifted;
    assign next_lanes[lane] = n1_group_halve[lane / 8] ? sum[16:1] : kept;
  end

  // N2: exponent and sticky saturation flag
  logic       n1_exponent_full;
  logic [7:0] next_exponent;
  logic       next_saturated;

  assign n1_exponent_full = n1_max_exponent == 8'd255;

  always_comb begin
    if (n1_zero) begin
      next_exponent = 8'd0;
    end else if (n1_overflow && n1_exponent_full) begin
      next_exponent = 8'd255;
    end else if (n1_overflow) begin
      next_exponent = n1_max_exponent + 8'd1;
    end else begin
      next_exponent = n1_max_exponent - {4'd0, n1_left_shift};
    end
  end

  assign next_saturated = n1_saturated || (n1_overflow && n1_exponent_full);

  // Result register
  logic result_clk;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(n1_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_lanes <= next_lanes;
    result_exponent <= next_exponent;
    result_saturated <= next_saturated;
    result_entry <= n1_entry;
  end

  assign out_lanes = result_lanes;
  assign out_exponent = result_exponent;
  assign out_saturated = result_saturated;

  // Write-hold register
  logic hold_clk;

  assign hold_load = result_valid && s0_valid;

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_lanes <= result_lanes;
    hold_exponent <= result_exponent;
    hold_saturated <= result_saturated;
    hold_entry <= result_entry;
  end

  // Checks start with the first reset, since the state before it is arbitrary
  bit checks_enabled = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_enabled <= 1'b1;
    end
  end

  // Blocks at least two cycles apart, so the write-hold register always drains
  always @(posedge clk) begin
    if (checks_enabled && reset_n) begin
      assert (!(s0_valid && read_valid));
      assert (!(hold_valid && (s0_valid || result_valid)));
    end
  end

endmodule
