// Egress: header delay line, merge stage and result FIFO
// Every slot of the deal register travels down the header delay line and reaches the
// merge stage ten cycles later, together with the rounded blocks that the slices made
// of it. The merge stage forms one output flit from the two halves, a result header or
// a read response, and hands it to the result FIFO.
module egress
  import reduction_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst_n,
  input  logic                                 scan_en,

  // Deal register
  input  logic                                 deal_result_header,
  input  logic                                 deal_result_payload,
  input  logic                                 deal_response,
  input  logic [39:0]                          deal_fields,

  // Round stages
  input  logic [SLICES-1:0]                    round_valid,
  input  logic [SLICES-1:0][MANTISSA_BITS-1:0] round_mantissa,
  input  logic [SLICES-1:0][7:0]               round_exponent,
  input  logic [SLICES-1:0]                    round_saturated,

  // Output port
  input  logic                                 out_ready,
  output logic                                 out_valid,
  output logic                                 out_sop,
  output logic [FLIT_BITS-1:0]                 out_data,

  output logic                                 fifo_drain,
  output logic [1:0]                           saturations
);

  // Header delay line
  //
  // Stage s holds the slot dealt s cycles earlier. The slice takes seven cycles
  // and the round stage two, so stage 9 meets the round stage outputs.
  localparam int LINE_STAGES = 9;

  logic [LINE_STAGES:1] line_header;
  logic [LINE_STAGES:1] line_payload;
  logic [LINE_STAGES:1] line_response;
  logic [39:0]          line_fields [1:LINE_STAGES];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      line_header <= '0;
      line_payload <= '0;
      line_response <= '0;
    end else begin
      line_header <= {line_header[LINE_STAGES-1:1], deal_result_header};
      line_payload <= {line_payload[LINE_STAGES-1:1], deal_result_payload};
      line_response <= {line_response[LINE_STAGES-1:1], deal_response};
    end
  end

  for (genvar stage = 1; stage <= LINE_STAGES; stage++) begin : g_line
    logic        fields_load;
    logic [39:0] fields_in;
    logic        fields_clk;
    logic [39:0] fields;

    if (stage == 1) begin : g_deal
      assign fields_load = deal_result_header || deal_response;
      assign fields_in = deal_fields;
    end else begin : g_stage
      assign fields_load = line_header[stage-1] || line_response[stage-1];
      assign fields_in = line_fields[stage-1];
    end

    clock_gate u_fields_gate (
      .clk(clk),
      .enable(fields_load),
      .test_enable(scan_en),
      .gated_clk(fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      fields <= fields_in;
    end

    assign line_fields[stage] = fields;
  end

  // Merge
  //
  // Slices 0 and 2 fill half A and slices 1 and 3 half B. A slice pair never
  // emits in the same cycle, so the halves are ORed from valid-masked inputs.
  logic                  last_header;
  logic                  last_payload;
  logic                  last_response;
  logic [39:0]           last_fields;
  logic [BLOCK_BITS-1:0] half_a;
  logic [BLOCK_BITS-1:0] half_b;
  logic [63:0]           header_bits;
  logic                  merge_load;

  assign last_header = line_header[LINE_STAGES];
  assign last_payload = line_payload[LINE_STAGES];
  assign last_response = line_response[LINE_STAGES];
  assign last_fields = line_fields[LINE_STAGES];
  assign merge_load = last_header || last_payload || last_response;

  assign half_a = ({BLOCK_BITS{round_valid[0]}} & {round_exponent[0], round_mantissa[0]}) |
                  ({BLOCK_BITS{round_valid[2]}} & {round_exponent[2], round_mantissa[2]});
  assign half_b = ({BLOCK_BITS{round_valid[1]}} & {round_exponent[1], round_mantissa[1]}) |
                  ({BLOCK_BITS{round_valid[3]}} & {round_exponent[3], round_mantissa[3]});

  // Result header: type, slot and round. Response: type, address and value.
  always_comb begin
    header_bits = '0;
    if (last_header) begin
      header_bits[TYPE_LSB +: 4] = TYPE_RESULT;
      header_bits[SLOT_LSB +: 7] = last_fields[6:0];
      header_bits[ROUND_BIT] = last_fields[7];
    end
    if (last_response) begin
      header_bits[TYPE_LSB +: 4] = TYPE_RESPONSE;
      header_bits[ADDRESS_LSB +: 8] = last_fields[7:0];
      header_bits[VALUE_LSB +: 32] = last_fields[39:8];
    end
  end

  logic                 merge_valid;
  logic                 merge_sop;
  logic                 merge_clk;
  logic [FLIT_BITS-1:0] merge_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= merge_load;
    end
  end

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_load),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_sop <= !last_payload;
    merge_data <= {half_b, half_a | BLOCK_BITS'(header_bits)};
  end

  // Saturated blocks, counted one cycle after they leave the round stages
  logic [SLICES-1:0] saturated;

  assign saturated = round_valid & round_saturated;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      saturations <= '0;
    end else begin
      saturations <= 2'(saturated[0] || saturated[2]) + 2'(saturated[1] || saturated[3]);
    end
  end

  // Checks start with the first reset, since the state before it is arbitrary
  bit checks_enabled = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      checks_enabled <= 1'b1;
    end
  end

  // Round stage outputs arrive exactly with the payload slots of the line
  always_ff @(posedge clk) begin
    if (checks_enabled && core_rst_n) begin
      assert (last_payload ? round_valid == 4'b0011 || round_valid == 4'b1100 :
                             round_valid == 4'b0000);
    end
  end

  result_fifo u_result_fifo (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .merge_valid(merge_valid),
    .merge_sop(merge_sop),
    .merge_data(merge_data),
    .out_ready(out_ready),
    .out_valid(out_valid),
    .out_sop(out_sop),
    .out_data(out_data),
    .drain(fifo_drain)
  );

endmodule
