// Reduction engine top level
// Ingress, the slot controller and the configuration registers decide each packet and
// deal its blocks to the four slices. Each slice's results are rounded under it, and
// egress merges them with the header delay line into output flits.
module reduction_engine
  import reduction_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [CHAINS-1:0]    scan_in,
  output logic [CHAINS-1:0]    scan_out,
  input  logic                 in_valid,
  input  logic                 in_sop,
  input  logic [FLIT_BITS-1:0] in_data,
  output logic                 in_ready,
  output logic                 out_valid,
  output logic                 out_sop,
  output logic [FLIT_BITS-1:0] out_data,
  input  logic                 out_ready
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Clock and reset
  logic core_clk;
  logic pin_rst_n;
  logic core_rst_n;

  clock_mux u_clock_mux (
    .clk(clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .core_clk(core_clk)
  );

  reset_pipeline u_reset_pipeline (
    .clk(core_clk),
    .rst_n(rst_n),
    .pin_rst_n(pin_rst_n),
    .core_rst_n(core_rst_n)
  );

  // Ingress
  logic                  sweep_busy;
  logic                  count_write;
  logic                  slot_abort;
  logic                  fifo_drain;
  logic                  header_write;
  logic                  header_read;
  logic [7:0]            register_address;
  logic [6:0]            register_value;
  logic                  unknown_type;
  logic                  framing_error;
  logic                  bitmap_read;
  logic                  packet_complete;
  logic [6:0]            header_slot;
  logic [5:0]            header_worker;
  logic                  header_round;
  logic                  decision_stale;
  logic                  decision_out_of_range;
  logic                  decision_duplicate;
  logic                  decision_accepted;
  logic                  decision_first;
  logic                  decision_last;
  logic                  response_valid;
  logic [7:0]            response_address;
  logic [31:0]           response_value;
  logic [SLICES-1:0]     deal_valid;
  logic [7:0]            deal_entry;
  logic                  deal_first;
  logic                  deal_last;
  logic [BLOCK_BITS-1:0] deal_block_a;
  logic [BLOCK_BITS-1:0] deal_block_b;
  logic                  deal_result_header;
  logic                  deal_result_payload;
  logic                  deal_response;
  logic [39:0]           deal_fields;

  ingress u_ingress (
    .clk(core_clk),
    .pin_rst_n(pin_rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_sop(in_sop),
    .in_data(in_data),
    .in_ready(in_ready),
    .sweep_busy(sweep_busy),
    .count_write(count_write),
    .fifo_drain(fifo_drain),
    .header_write(header_write),
    .header_read(header_read),
    .register_address(register_address),
    .register_value(register_value),
    .unknown_type(unknown_type),
    .framing_error(framing_error),
    .bitmap_read(bitmap_read),
    .packet_complete(packet_complete),
    .header_slot(header_slot),
    .header_worker(header_worker),
    .header_round(header_round),
    .decision_accepted(decision_accepted),
    .decision_first(decision_first),
    .decision_last(decision_last),
    .response_valid(response_valid),
    .response_address(response_address),
    .response_value(response_value),
    .deal_valid(deal_valid),
    .deal_entry(deal_entry),
    .deal_first(deal_first),
    .deal_last(deal_last),
    .deal_block_a(deal_block_a),
    .deal_block_b(deal_block_b),
    .deal_result_header(deal_result_header),
    .deal_result_payload(deal_result_payload),
    .deal_response(deal_response),
    .deal_fields(deal_fields)
  );

  // Slot controller
  logic [6:0] worker_count;

  slot_controller u_slot_controller (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .bitmap_read(bitmap_read),
    .packet_complete(packet_complete),
    .header_slot(header_slot),
    .header_worker(header_worker),
    .header_round(header_round),
    .worker_count(worker_count),
    .count_write(count_write),
    .slot_abort(slot_abort),
    .abort_value(register_value),
    .decision_stale(decision_stale),
    .decision_out_of_range(decision_out_of_range),
    .decision_duplicate(decision_duplicate),
    .decision_accepted(decision_accepted),
    .decision_first(decision_first),
    .decision_last(decision_last),
    .sweep_busy(sweep_busy)
  );

  // Configuration and counters
  logic [1:0] saturations;

  config_counters u_config_counters (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .header_write(header_write),
    .header_read(header_read),
    .register_address(register_address),
    .register_value(register_value),
    .unknown_type(unknown_type),
    .framing_error(framing_error),
    .packet_complete(packet_complete),
    .decision_stale(decision_stale),
    .decision_out_of_range(decision_out_of_range),
    .decision_duplicate(decision_duplicate),
    .decision_accepted(decision_accepted),
    .decision_last(decision_last),
    .saturations(saturations),
    .worker_count(worker_count),
    .count_write(count_write),
    .slot_abort(slot_abort),
    .response_valid(response_valid),
    .response_address(response_address),
    .response_value(response_value)
  );

  // Slices
  //
  // Block A goes west to slices 0 and 2, block B east to slices 1 and 3. The
  // scan inputs are tied here and connected when the chains are stitched.
  logic [SLICES-1:0]                   slice_valid;
  logic [SLICES-1:0][PARTIAL_BITS-1:0] slice_lanes;
  logic [SLICES-1:0][7:0]              slice_exponent;
  logic [SLICES-1:0]                   slice_saturated;
  logic [SLICES-1:0][CHAINS-1:0]       slice_scan_out;

  reduction_slice u_slice0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(slice_scan_out[0]),
    .in_valid(deal_valid[0]),
    .in_entry(deal_entry),
    .in_first(deal_first),
    .in_last(deal_last),
    .in_block(deal_block_a),
    .out_valid(slice_valid[0]),
    .out_lanes(slice_lanes[0]),
    .out_exponent(slice_exponent[0]),
    .out_saturated(slice_saturated[0])
  );

  reduction_slice u_slice1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(slice_scan_out[1]),
    .in_valid(deal_valid[1]),
    .in_entry(deal_entry),
    .in_first(deal_first),
    .in_last(deal_last),
    .in_block(deal_block_b),
    .out_valid(slice_valid[1]),
    .out_lanes(slice_lanes[1]),
    .out_exponent(slice_exponent[1]),
    .out_saturated(slice_saturated[1])
  );

  reduction_slice u_slice2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(slice_scan_out[2]),
    .in_valid(deal_valid[2]),
    .in_entry(deal_entry),
    .in_first(deal_first),
    .in_last(deal_last),
    .in_block(deal_block_a),
    .out_valid(slice_valid[2]),
    .out_lanes(slice_lanes[2]),
    .out_exponent(slice_exponent[2]),
    .out_saturated(slice_saturated[2])
  );

  reduction_slice u_slice3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(slice_scan_out[3]),
    .in_valid(deal_valid[3]),
    .in_entry(deal_entry),
    .in_first(deal_first),
    .in_last(deal_last),
    .in_block(deal_block_b),
    .out_valid(slice_valid[3]),
    .out_lanes(slice_lanes[3]),
    .out_exponent(slice_exponent[3]),
    .out_saturated(slice_saturated[3])
  );

  // Round stages, one under each slice
  logic [SLICES-1:0]                    round_valid;
  logic [SLICES-1:0][MANTISSA_BITS-1:0] round_mantissa;
  logic [SLICES-1:0][7:0]               round_exponent;
  logic [SLICES-1:0]                    round_saturated;

  round_stage u_round0 (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_valid(slice_valid[0]),
    .slice_lanes(slice_lanes[0]),
    .slice_exponent(slice_exponent[0]),
    .slice_saturated(slice_saturated[0]),
    .round_valid(round_valid[0]),
    .round_mantissa(round_mantissa[0]),
    .round_exponent(round_exponent[0]),
    .round_saturated(round_saturated[0])
  );

  round_stage u_round1 (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_valid(slice_valid[1]),
    .slice_lanes(slice_lanes[1]),
    .slice_exponent(slice_exponent[1]),
    .slice_saturated(slice_saturated[1]),
    .round_valid(round_valid[1]),
    .round_mantissa(round_mantissa[1]),
    .round_exponent(round_exponent[1]),
    .round_saturated(round_saturated[1])
  );

  round_stage u_round2 (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_valid(slice_valid[2]),
    .slice_lanes(slice_lanes[2]),
    .slice_exponent(slice_exponent[2]),
    .slice_saturated(slice_saturated[2]),
    .round_valid(round_valid[2]),
    .round_mantissa(round_mantissa[2]),
    .round_exponent(round_exponent[2]),
    .round_saturated(round_saturated[2])
  );

  round_stage u_round3 (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_valid(slice_valid[3]),
    .slice_lanes(slice_lanes[3]),
    .slice_exponent(slice_exponent[3]),
    .slice_saturated(slice_saturated[3]),
    .round_valid(round_valid[3]),
    .round_mantissa(round_mantissa[3]),
    .round_exponent(round_exponent[3]),
    .round_saturated(round_saturated[3])
  );

  // Egress
  egress u_egress (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .deal_result_header(deal_result_header),
    .deal_result_payload(deal_result_payload),
    .deal_response(deal_response),
    .deal_fields(deal_fields),
    .round_valid(round_valid),
    .round_mantissa(round_mantissa),
    .round_exponent(round_exponent),
    .round_saturated(round_saturated),
    .out_ready(out_ready),
    .out_valid(out_valid),
    .out_sop(out_sop),
    .out_data(out_data),
    .fifo_drain(fifo_drain),
    .saturations(saturations)
  );

endmodule
