// Ingress: input register, framing, packet buffer and release
// Every flit is captured at the pins and follows the framing state machine. The four
// payload flits of a data packet wait in the packet buffer until the packet is complete,
// and the packet then leaves through the deal register as a header slot and four payload
// slots in consecutive cycles. A read leaves as a single slot five cycles after it was in
// the input register, so that with back-to-back input no two packets' slots overlap.
module ingress
  import reduction_pkg::*;
(
  input  logic                  clk,
  input  logic                  pin_rst_n,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // Input port
  input  logic                  in_valid,
  input  logic                  in_sop,
  input  logic [FLIT_BITS-1:0]  in_data,
  output logic                  in_ready,

  // Input holds
  input  logic                  sweep_busy,
  input  logic                  count_write,
  input  logic                  fifo_drain,

  // Flit events
  output logic                  header_write,
  output logic                  header_read,
  output logic [7:0]            register_address,
  output logic [6:0]            register_value,
  output logic                  unknown_type,
  output logic                  framing_error,
  output logic                  bitmap_read,
  output logic                  packet_complete,

  // Data header fields
  output logic [6:0]            header_slot,
  output logic [5:0]            header_worker,
  output logic                  header_round,

  // Slot decision
  input  logic                  decision_accepted,
  input  logic                  decision_first,
  input  logic                  decision_last,

  // Sampled read
  input  logic                  response_valid,
  input  logic [7:0]            response_address,
  input  logic [31:0]           response_value,

  // Deal register
  output logic [SLICES-1:0]     deal_valid,
  output logic [7:0]            deal_entry,
  output logic                  deal_first,
  output logic                  deal_last,
  output logic [BLOCK_BITS-1:0] deal_block_a,
  output logic [BLOCK_BITS-1:0] deal_block_b,
  output logic                  deal_result_header,
  output logic                  deal_result_payload,
  output logic                  deal_response,
  output logic [39:0]           deal_fields
);

  // Input register
  //
  // in_valid and in_sop are captured as they are. A flit counts only if in_ready
  // was high in the cycle it was on the pins, which ready_seen remembers.
  logic                 input_valid;
  logic                 input_sop;
  logic                 ready_seen;
  logic                 input_clk;
  logic [FLIT_BITS-1:0] input_data;

  always_ff @(posedge clk) begin
    input_valid <= in_valid;
    input_sop <= in_sop;
    ready_seen <= in_ready;
  end

  clock_gate u_input_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= in_data;
  end

  // Ready
  //
  // The pin stage of the reset drops in_ready, so that it is low from the cycle
  // in which the core reset takes effect.
  always_ff @(posedge clk) begin
    in_ready <= pin_rst_n && core_rst_n && !sweep_busy && !count_write && !fifo_drain;
  end

  // Framing
  typedef enum logic [2:0] {
    FRAME_SKIP,
    FRAME_HEADER,
    FRAME_PAYLOAD0,
    FRAME_PAYLOAD1,
    FRAME_PAYLOAD2,
    FRAME_PAYLOAD3
  } frame_state_t;

  frame_state_t frame_state;
  frame_state_t frame_next;
  logic         flit_valid;
  logic         expect_payload;
  logic         header_flit;
  logic         payload_flit;
  logic [3:0]   packet_type;
  logic         header_data;

  assign flit_valid = input_valid && ready_seen;
  assign expect_payload = frame_state != FRAME_SKIP && frame_state != FRAME_HEADER;
  assign header_flit = flit_valid && input_sop;
  assign payload_flit = flit_valid && !input_sop && expect_payload;
  assign packet_type = input_data[TYPE_LSB +: 4];

  assign header_data = header_flit && packet_type == TYPE_DATA;
  assign header_write = header_flit && packet_type == TYPE_WRITE;
  assign header_read = header_flit && packet_type == TYPE_READ;
  assign unknown_type = header_flit && packet_type != TYPE_DATA && packet_type != TYPE_WRITE &&
                        packet_type != TYPE_READ;
  assign framing_error = flit_valid && (input_sop ? expect_payload : frame_state == FRAME_HEADER);

  // Payload flit k is stored in packet buffer entry k
  logic [3:0] payload_load;

  assign payload_load[0] = payload_flit && frame_state == FRAME_PAYLOAD0;
  assign payload_load[1] = payload_flit && frame_state == FRAME_PAYLOAD1;
  assign payload_load[2] = payload_flit && frame_state == FRAME_PAYLOAD2;
  assign payload_load[3] = payload_flit && frame_state == FRAME_PAYLOAD3;
  assign bitmap_read = payload_load[0];
  assign packet_complete = payload_load[3];

  assign register_address = input_data[ADDRESS_LSB +: 8];
  assign register_value = input_data[VALUE_LSB +: 7];

  always_comb begin
    frame_next = frame_state;
    if (header_data) begin
      frame_next = FRAME_PAYLOAD0;
    end else if (header_write || header_read) begin
      frame_next = FRAME_HEADER;
    end else if (unknown_type) begin
      frame_next = FRAME_SKIP;
    end else if (flit_valid) begin
      case (frame_state)
        FRAME_PAYLOAD0: frame_next = FRAME_PAYLOAD1;
        FRAME_PAYLOAD1: frame_next = FRAME_PAYLOAD2;
        FRAME_PAYLOAD2: frame_next = FRAME_PAYLOAD3;
        FRAME_PAYLOAD3: frame_next = FRAME_HEADER;
        default: frame_next = FRAME_SKIP;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_state <= FRAME_SKIP;
    end else begin
      frame_state <= frame_next;
    end
  end

  // Data header fields
  always_ff @(posedge clk) begin
    if (header_data) begin
      header_slot <= input_data[SLOT_LSB +: 7];
      header_worker <= input_data[WORKER_LSB +: 6];
      header_round <= input_data[ROUND_BIT];
    end
  end

  // Packet buffer
  logic [FLIT_BITS-1:0] packet_buffer [4];

  for (genvar flit = 0; flit < 4; flit++) begin : g_buffer
    logic                 buffer_clk;
    logic [FLIT_BITS-1:0] buffer_data;

    clock_gate u_buffer_gate (
      .clk(clk),
      .enable(payload_load[flit]),
      .test_enable(scan_en),
      .gated_clk(buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_data <= input_data;
    end

    assign packet_buffer[flit] = buffer_data;
  end

  // Release sequence
  //
  // The header slot is dealt in the cycle after the packet completes and the
  // payload slots follow. The packet's slot and decision are copied at
  // completion, because the next header and decision may arrive meanwhile.
  logic       release_active;
  logic [1:0] release_index;
  logic [6:0] release_slot;
  logic       release_accepted;
  logic       release_first;
  logic       release_last;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_active <= 1'b0;
      release_index <= '0;
    end else if (packet_complete) begin
      release_active <= 1'b1;
      release_index <= '0;
    end else if (release_active) begin
      release_active <= release_index != 2'd3;
      release_index <= release_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_complete) begin
      release_slot <= header_slot;
      release_accepted <= decision_accepted;
      release_first <= decision_first;
      release_last <= decision_last;
    end
  end

  // Read delay line, from the sampled value to the deal register
  logic [2:0]  response_line_valid;
  logic [39:0] response_line_fields [3];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      response_line_valid <= '0;
    end else begin
      response_line_valid <= {response_line_valid[1:0], response_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      response_line_fields[0] <= {response_value, response_address};
    end
    if (response_line_valid[0]) begin
      response_line_fields[1] <= response_line_fields[0];
    end
    if (response_line_valid[1]) begin
      response_line_fields[2] <= response_line_fields[1];
    end
  end

  // Deal register: slice controls
  logic deal_blocks;

  assign deal_blocks = release_active && release_accepted;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      deal_valid <= '0;
      deal_result_header <= 1'b0;
      deal_result_payload <= 1'b0;
      deal_response <= 1'b0;
    end else begin
      deal_valid <= deal_blocks ? (release_index[0] ? 4'b1100 : 4'b0011) : 4'b0000;
      deal_result_header <= packet_complete && decision_accepted && decision_last;
      deal_result_payload <= deal_blocks && release_last;
      deal_response <= response_line_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (release_active) begin
      deal_entry <= {release_slot, release_index[1]};
      deal_first <= release_first;
      deal_last <= release_last;
    end
  end

  // Deal register: blocks
  logic deal_clk;

  clock_gate u_deal_gate (
    .clk(clk),
    .enable(deal_blocks),
    .test_enable(scan_en),
    .gated_clk(deal_clk)
  );

  always_ff @(posedge deal_clk) begin
    {deal_block_b, deal_block_a} <= packet_buffer[release_index];
  end

  // Deal register: header delay line fields
  always_ff @(posedge clk) begin
    if (packet_complete) begin
      deal_fields <= {32'd0, header_round, header_slot};
    end else if (response_line_valid[2]) begin
      deal_fields <= response_line_fields[2];
    end
  end

  // Checks start with the first reset, since the state before it is arbitrary
  bit checks_enabled = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      checks_enabled <= 1'b1;
    end
  end

  // Release slots never overlap
  always_ff @(posedge clk) begin
    if (checks_enabled && core_rst_n) begin
      assert (!(packet_complete && release_active));
      assert (!(response_line_valid[2] && (packet_complete || release_active)));
    end
  end

endmodule
