// Result FIFO with bypass, skid register and the output register
// A flit from the merge stage goes straight to the output register when the FIFO is
// empty and the output register can advance, and is written to the SRAMs otherwise.
// Reads are issued only in cycles without a write, and land in the output register or,
// when it cannot take them, in a two-entry skid register, so the FIFO drains at one
// flit per cycle. Once a flit has been written, drain holds the input off until the
// FIFO is empty again.
module result_fifo
  import reduction_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // Merge stage
  input  logic                 merge_valid,
  input  logic                 merge_sop,
  input  logic [FLIT_BITS-1:0] merge_data,

  // Output port
  input  logic                 out_ready,
  output logic                 out_valid,
  output logic                 out_sop,
  output logic [FLIT_BITS-1:0] out_data,

  output logic                 drain
);

  localparam int DEPTH = 64;
  localparam int SIDE_BITS = 17;

  // Occupancy
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] stored_count;
  logic       read_in_flight;
  logic [1:0] skid_count;
  logic       skid_head;
  logic       fifo_empty;
  logic       advance;
  logic       bypass;
  logic       sram_write;
  logic       sram_read;
  logic       skid_push;
  logic       skid_pop;
  logic       skid_tail;

  assign fifo_empty = stored_count == '0 && skid_count == '0 && !read_in_flight;
  assign advance = !out_valid || out_ready;
  assign bypass = merge_valid && fifo_empty && advance;
  assign sram_write = merge_valid && !bypass;

  // The read decision uses registered state alone. A stored flit rules out the
  // bypass, so any merge flit is a write in this cycle.
  assign sram_read = !merge_valid && stored_count != '0 &&
                     (skid_count == '0 || (skid_count == 2'd1 && !read_in_flight));

  // out_ready reaches the count and the write pointer at the last select only
  logic [6:0] count_after_read;

  assign count_after_read = stored_count - 7'(sram_read);

  assign skid_pop = advance && skid_count != '0;
  assign skid_push = read_in_flight && !(advance && skid_count == '0);
  assign skid_tail = skid_head ^ skid_count[0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      read_in_flight <= 1'b0;
      skid_count <= '0;
      skid_head <= 1'b0;
      drain <= 1'b0;
    end else begin
      write_pointer <= sram_write ? write_pointer + 6'd1 : write_pointer;
      read_pointer <= read_pointer + 6'(sram_read);
      stored_count <= sram_write ? count_after_read + 7'd1 : count_after_read;
      read_in_flight <= sram_read;
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      skid_head <= skid_head ^ skid_pop;
      drain <= sram_write || (drain && !fifo_empty);
    end
  end

  // SRAMs: half A and half B mantissas, or the header in half A
  logic [5:0]               sram_address;
  logic [MANTISSA_BITS-1:0] read_half_a;
  logic [MANTISSA_BITS-1:0] read_half_b;

  // A merge flit that takes the bypass leaves the SRAMs disabled, so the
  // address can follow merge_valid and stay clear of out_ready.
  assign sram_address = merge_valid ? write_pointer : read_pointer;

  fifo_sram u_half_a_sram (
    .clk(clk),
    .enable(sram_write || sram_read),
    .write(sram_write),
    .address(sram_address),
    .write_data(merge_data[0 +: MANTISSA_BITS]),
    .read_data(read_half_a)
  );

  fifo_sram u_half_b_sram (
    .clk(clk),
    .enable(sram_write || sram_read),
    .write(sram_write),
    .address(sram_address),
    .write_data(merge_data[BLOCK_BITS +: MANTISSA_BITS]),
    .read_data(read_half_b)
  );

  // Exponents and sop beside the SRAMs: exponent B, exponent A, sop
  //
  // Every merge flit loads the entry at the write pointer, also one that takes
  // the bypass, so that the 64 clock gates need no out_ready. A bypassed flit
  // leaves the pointer where it is and the entry stays free.
  logic [SIDE_BITS-1:0] merge_side;
  logic [SIDE_BITS-1:0] side_entry [DEPTH];
  logic [SIDE_BITS-1:0] flight_side;
  logic                 flight_clk;

  assign merge_side = {merge_data[FLIT_BITS-1 -: 8], merge_data[MANTISSA_BITS +: 8], merge_sop};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_side
    logic                 side_clk;
    logic [SIDE_BITS-1:0] side;

    clock_gate u_side_gate (
      .clk(clk),
      .enable(merge_valid && write_pointer == 6'(entry)),
      .test_enable(scan_en),
      .gated_clk(side_clk)
    );

    always_ff @(posedge side_clk) begin
      side <= merge_side;
    end

    assign side_entry[entry] = side;
  end

  clock_gate u_flight_gate (
    .clk(clk),
    .enable(sram_read),
    .test_enable(scan_en),
    .gated_clk(flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_side <= side_entry[read_pointer];
  end

  // Flit read from the SRAMs in this cycle
  logic [FLIT_BITS-1:0] flight_data;
  logic                 flight_sop;

  assign flight_data = {flight_side[16:9], read_half_b, flight_side[8:1], read_half_a};
  assign flight_sop = flight_side[0];

  // Skid register
  logic [FLIT_BITS-1:0] skid_data [2];
  logic                 skid_sop [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    logic                 skid_clk;
    logic [FLIT_BITS-1:0] data;
    logic                 sop;

    clock_gate u_skid_gate (
      .clk(clk),
      .enable(skid_push && skid_tail == 1'(slot)),
      .test_enable(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      data <= flight_data;
      sop <= flight_sop;
    end

    assign skid_data[slot] = data;
    assign skid_sop[slot] = sop;
  end

  // Output register
  //
  // The source is chosen from registered state: the skid register first, then
  // the flit read in this cycle, then the bypass. out_ready only enables.
  logic                 output_load;
  logic                 output_clk;
  logic [FLIT_BITS-1:0] next_data;
  logic                 next_sop;

  assign output_load = advance &&
                       (skid_count != '0 || read_in_flight || (merge_valid && fifo_empty));

  always_comb begin
    if (skid_count != '0) begin
      next_data = skid_data[skid_head];
      next_sop = skid_sop[skid_head];
    end else if (read_in_flight) begin
      next_data = flight_data;
      next_sop = flight_sop;
    end else begin
      next_data = merge_data;
      next_sop = merge_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= output_load;
      end
      if (output_load) begin
        out_sop <= next_sop;
      end
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= next_data;
  end

  // Checks start with the first reset, since the state before it is arbitrary
  bit checks_enabled = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      checks_enabled <= 1'b1;
    end
  end

  // Capacity
  always_ff @(posedge clk) begin
    if (checks_enabled && core_rst_n) begin
      assert (!(sram_write && stored_count == 7'(DEPTH)));
      assert (!(skid_push && skid_count == 2'd2));
      assert (skid_count != 2'd3);
    end
  end

endmodule
