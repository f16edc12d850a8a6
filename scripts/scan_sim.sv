// Scan shift bench: flushes 0s, 1s and 0011 through the eight chains of a netlist
module scan_sim_bench;

  localparam int CHAINS = 8;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SLICE
  reduction_slice dut (
    .clk(shift_clock),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_entry('0),
    .in_first(1'b0),
    .in_last(1'b0),
    .in_block('0),
    .out_valid(),
    .out_lanes(),
    .out_exponent(),
    .out_saturated()
  );
`else
  reduction_engine dut (
    .clk(1'b0),
    .scan_clk(shift_clock),
    .rst_n(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_sop(1'b0),
    .in_data('0),
    .in_ready(),
    .out_ready(1'b0),
    .out_valid(),
    .out_sop(),
    .out_data()
  );
`endif

  int length [CHAINS];
  bit parity [CHAINS];
  int pattern_cycles;

  // Bit fed to a chain in a cycle: a block of 0s, a block of 1s, a block
  // of 0011, then 0s until the last block is out. Odd chains take the
  // complement, so that chains that touch each other are seen.
  function automatic bit stimulus(int chain, int cycle);
    bit value;
    case (cycle / pattern_cycles)
      0: value = 1'b0;
      1: value = 1'b1;
      2: value = ((cycle + chain) % 4) >= 2;
      default: value = 1'b0;
    endcase
    return value ^ chain[0];
  endfunction

  initial begin
    int longest;
    int shortest;
    int cycles;
    int errors [CHAINS];
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_length;
      int chain_parity;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length)
          || !$value$plusargs($sformatf("parity%0d=%%d", chain), chain_parity)) begin
        $fatal(1, "scan_sim: no length or parity given for chain %0d", chain);
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
      errors[chain] = 0;
      if (chain == 0 || length[chain] > longest) begin
        longest = length[chain];
      end
      if (chain == 0 || length[chain] < shortest) begin
        shortest = length[chain];
      end
    end
    pattern_cycles = (longest + 3) / 4 * 4;
    cycles = 3 * pattern_cycles + longest;

    // Shift
    // The input is set and the output read late in each cycle, after the
    // slices' lockup latches have opened on the falling edge. The bit read
    // in a cycle entered length - 1 cycles before, inverted once by each
    // flop.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      #2 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        bit expected;
        entered = cycle - length[chain] + 1;
        if (entered < 0) begin
          continue;
        end
        expected = stimulus(chain, entered) ^ parity[chain];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 5) begin
            $display("scan_sim: chain %0d, cycle %0d: bit of cycle %0d read as %b, expected %b",
                     chain, cycle, entered, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0) begin
        $display("scan_sim: FAIL chain %0d of %0d flops: %0d bits wrong", chain, length[chain],
                 errors[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $fatal(1, "scan_sim: %0d of %0d chains failed", failed, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_sim: chain %0d shifted through %0d flops, parity %0d", chain, length[chain],
               parity[chain]);
    end
    $display("scan_sim: PASS %0d chains of %0d to %0d flops, %0d shift cycles", CHAINS,
             shortest, longest, cycles);
    $finish;
  end

endmodule
