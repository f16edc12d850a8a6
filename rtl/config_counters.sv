// Configuration registers and event counters
// A write takes effect, and a read samples its value, while the packet is in the
// input register. Every counter but the saturations counts at that same point in
// the stream, so a read sees exactly the packets ahead of it. A slot abort is
// decoded here and carried out by the slot controller in the next cycle.
module config_counters
  import reduction_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Flit events
  input  logic        header_write,
  input  logic        header_read,
  input  logic [7:0]  register_address,
  input  logic [6:0]  register_value,
  input  logic        unknown_type,
  input  logic        framing_error,
  input  logic        packet_complete,

  // Slot decision
  input  logic        decision_stale,
  input  logic        decision_out_of_range,
  input  logic        decision_duplicate,
  input  logic        decision_accepted,
  input  logic        decision_last,

  // Saturated result blocks leaving the round stages
  input  logic [1:0]  saturations,

  output logic [6:0]  worker_count,
  output logic        count_write,
  output logic        slot_abort,

  // Sampled read
  output logic        response_valid,
  output logic [7:0]  response_address,
  output logic [31:0] response_value
);

  // Worker count
  assign count_write = header_write && register_address == REG_WORKER_COUNT &&
                       register_value >= 7'd1 && register_value <= 7'(WORKERS);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      worker_count <= 7'(WORKERS);
    end else if (count_write) begin
      worker_count <= register_value;
    end
  end

  // Counters, in register address order from DATA_ACCEPTED
  localparam int COUNTERS = 8;

  logic        counter_clear;
  logic [31:0] counter [COUNTERS];
  logic [1:0]  increment [COUNTERS];

  assign counter_clear = header_write && register_address == REG_COUNTER_CLEAR;

  assign increment[0] = {1'b0, packet_complete && decision_accepted};
  assign increment[1] = {1'b0, packet_complete && decision_accepted && decision_last};
  assign increment[2] = {1'b0, packet_complete && decision_duplicate};
  assign increment[3] = {1'b0, packet_complete && decision_out_of_range};
  assign increment[4] = {1'b0, unknown_type};
  assign increment[5] = {1'b0, framing_error};
  assign increment[6] = saturations;
  assign increment[7] = {1'b0, packet_complete && decision_stale};

  // Each counter is clocked only when it counts, clears or resets.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_load;
    logic        counter_clk;
    logic [31:0] count;

    assign counter_load = !core_rst_n || counter_clear || increment[index] != 2'd0;

    clock_gate u_counter_gate (
      .clk(clk),
      .enable(counter_load),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n || counter_clear) begin
        count <= '0;
      end else begin
        count <= count + 32'(increment[index]);
      end
    end

    assign counter[index] = count;
  end

  // Slot aborts
  //
  // The abort counter is clocked only when it counts, clears or resets, so a
  // count that is neither cleared nor reset goes up by one.
  logic        abort_load;
  logic        abort_clk;
  logic [31:0] abort_count;

  assign slot_abort = header_write && register_address == REG_SLOT_ABORT;
  assign abort_load = !core_rst_n || counter_clear || slot_abort;

  clock_gate u_abort_gate (
    .clk(clk),
    .enable(abort_load),
    .test_enable(scan_en),
    .gated_clk(abort_clk)
  );

  always_ff @(posedge abort_clk) begin
    if (!core_rst_n || counter_clear) begin
      abort_count <= '0;
    end else begin
      abort_count <= abort_count + 32'd1;
    end
  end

  // Read value
  //
  // A read that breaks a data packet counts that framing error in the same
  // cycle, and the broken packet is ahead of the read in the stream, so the
  // read returns the count with this cycle's increment added.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (register_address == REG_WORKER_COUNT) begin
      read_value = {25'd0, worker_count};
    end else if (register_address[7:3] == REG_DATA_ACCEPTED[7:3]) begin
      read_value = counter[register_address[2:0]] + 32'(increment[register_address[2:0]]);
    end else if (register_address == REG_ABORTS) begin
      read_value = abort_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= header_read;
    end
  end

  always_ff @(posedge clk) begin
    if (header_read) begin
      response_address <= register_address;
      response_value <= read_value;
    end
  end

endmodule
