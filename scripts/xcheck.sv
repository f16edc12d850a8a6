// Four-state reset bench: no control output may be unknown once reset has acted
`timescale 1ns / 1ps
module xcheck_bench;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_sop = 1'b0;
  logic [527:0] in_data = '0;
  logic         out_ready = 1'b1;
  logic         in_ready;
  logic         out_valid;
  logic         out_sop;
  logic [527:0] out_data;
  logic [7:0]   scan_out;

  reduction_engine dut (
    .clk(clk),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_sop(in_sop),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_ready(out_ready),
    .out_valid(out_valid),
    .out_sop(out_sop),
    .out_data(out_data)
  );

  always #5 clk = ~clk;

  // Checks
  // Reset clears in_ready two cycles after the pin and out_valid a cycle
  // later, so the outputs are judged from the third cycle of reset on, just
  // before each rising edge.
  int cycle = 0;
  int unknown = 0;
  int flits_out = 0;
  int packets_out = 0;
  bit ready_seen = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (cycle > 2) begin
      if ((^{in_ready, out_valid, out_sop}) === 1'bx) begin
        if (unknown < 5) begin
          $display("xcheck: cycle %0d: in_ready %b, out_valid %b, out_sop %b", cycle, in_ready,
                   out_valid, out_sop);
        end
        unknown++;
      end
      if (out_valid === 1'b1 && out_ready) begin
        flits_out++;
        packets_out += out_sop;
      end
      if (cycle > RESET_CYCLES && in_ready === 1'b1) begin
        ready_seen = 1'b1;
      end
    end
  end

  // Send a flit and hold it until the engine takes it
  task automatic send(bit sop, logic [527:0] data);
    @(negedge clk);
    in_valid = 1'b1;
    in_sop = sop;
    in_data = data;
    do @(posedge clk); while (in_ready !== 1'b1);
    @(negedge clk);
    in_valid = 1'b0;
    in_sop = 1'b0;
    in_data = '0;
  endtask

  // Traffic
  // After reset and the sweep: one worker per round, a data packet that
  // completes slot 5 at once, and a read of DATA_ACCEPTED, so that a result
  // and a response leave, with a short stretch of back-pressure.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (in_ready === 1'b1);
    send(1'b1, {464'b0, 32'd1, 8'h00, 20'b0, 4'd2});
    repeat (4) @(posedge clk);
    wait (in_ready === 1'b1);
    send(1'b1, {510'b0, 1'b0, 6'd0, 7'd5, 4'd1});
    for (int flit = 0; flit < 4; flit++) begin
      send(1'b0, {2{8'd3, {32{8'(flit + 1)}}}});
    end
    send(1'b1, {496'b0, 8'h10, 20'b0, 4'd3});
    @(posedge clk) #1 out_ready = 1'b0;
    repeat (6) @(posedge clk);
    #1 out_ready = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    if (unknown > 0) begin
      $display("xcheck: FAIL control outputs unknown in %0d cycles after reset", unknown);
      $fatal(1);
    end
    if (!ready_seen || packets_out != 2 || flits_out != 6) begin
      $display("xcheck: FAIL in_ready %0s after reset, %0d packets and %0d flits out, not 2 and 6",
               ready_seen ? "rose" : "stayed low", packets_out, flits_out);
      $fatal(1);
    end
    $display("xcheck: PASS in_ready, out_valid and out_sop known in all %0d cycles after reset, %0d packets out",
             cycle - 2, packets_out);
    $finish;
  end

endmodule
