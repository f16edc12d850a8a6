// Reference model of the reduction engine, used as the testbench scoreboard
package reduction_model;

  // Sizes
  localparam int LANES = 32;
  localparam int BLOCKS = 8;
  localparam int SLOTS = 128;
  localparam int WORKERS = 64;
  localparam int FLIT_BITS = 528;
  localparam int COUNTERS = 9;

  // A read of SATURATIONS may or may not see a result completed this many
  // cycles before it, and a COUNTER_CLEAR within this distance may or may not
  // remove it.
  localparam int SATURATION_WINDOW = 20;

  // Packet types
  localparam logic [3:0] TYPE_DATA = 4'd1;
  localparam logic [3:0] TYPE_WRITE = 4'd2;
  localparam logic [3:0] TYPE_READ = 4'd3;
  localparam logic [3:0] TYPE_RESULT = 4'd9;
  localparam logic [3:0] TYPE_RESPONSE = 4'd10;

  // Register addresses
  localparam logic [7:0] REG_WORKER_COUNT = 8'h00;
  localparam logic [7:0] REG_COUNTER_CLEAR = 8'h01;
  localparam logic [7:0] REG_SLOT_ABORT = 8'h02;
  localparam logic [7:0] REG_DATA_ACCEPTED = 8'h10;
  localparam logic [7:0] REG_RESULTS_SENT = 8'h11;
  localparam logic [7:0] REG_DUPLICATES = 8'h12;
  localparam logic [7:0] REG_OUT_OF_RANGE = 8'h13;
  localparam logic [7:0] REG_UNKNOWN_TYPES = 8'h14;
  localparam logic [7:0] REG_FRAMING_ERRORS = 8'h15;
  localparam logic [7:0] REG_SATURATIONS = 8'h16;
  localparam logic [7:0] REG_STALE = 8'h17;
  localparam logic [7:0] REG_ABORTS = 8'h18;

  typedef logic [FLIT_BITS-1:0] flit_t;

  typedef struct packed {
    logic [7:0] exponent;
    logic [LANES-1:0][7:0] mantissa;
  } block_t;

  typedef block_t [BLOCKS-1:0] blocks_t;

  typedef struct packed {
    logic saturated;
    logic [7:0] exponent;
    logic [LANES-1:0][15:0] mantissa;
  } partial_t;

  typedef enum int {
    FLIT_RESPONSE,
    FLIT_RESULT_HEADER,
    FLIT_RESULT_PAYLOAD
  } flit_kind_t;

  typedef struct {
    logic sop;
    flit_t data;
    flit_kind_t kind;
    int payload_index;
    longint trigger;
    bit value_is_range;
    longint value_low;
    longint value_high;
  } expected_t;

  typedef enum int {
    FRAMING_SKIP,
    FRAMING_HEADER,
    FRAMING_PAYLOAD
  } framing_t;

  // Flit fields
  function automatic flit_t header_flit(logic [3:0] kind, int slot, int worker, bit round,
                                        logic [7:0] address, logic [31:0] value);
    /*verilator no_inline_task*/
    flit_t flit = '0;
    flit[3:0] = kind;
    flit[10:4] = slot[6:0];
    flit[16:11] = worker[5:0];
    flit[17] = round;
    flit[31:24] = address;
    flit[63:32] = value;
    return flit;
  endfunction

  function automatic flit_t payload_flit(block_t block_a, block_t block_b);
    /*verilator no_inline_task*/
    return {block_b, block_a};
  endfunction

  function automatic block_t flit_block(flit_t flit, int half);
    /*verilator no_inline_task*/
    return half ? block_t'(flit[527:264]) : block_t'(flit[263:0]);
  endfunction

  function automatic int lane_value(block_t block, int lane);
    int value = $signed(block.mantissa[lane]);
    return value;
  endfunction

  function automatic string block_text(block_t block);
    /*verilator no_inline_task*/
    string text = $sformatf("e=%0d", block.exponent);
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" %0d", lane_value(block, lane))};
    return text;
  endfunction

  // Arithmetic
  function automatic int redundant_sign_bits(int value);
    int count = 0;
    for (int position = 14; position >= 0; position--) begin
      if (value[position] != value[15])
        break;
      count++;
    end
    return count;
  endfunction

  function automatic int shift_right(int value, int amount);
    return value >>> (amount > 31 ? 31 : amount);
  endfunction

  function automatic partial_t accumulate(partial_t partial, block_t block, bit first);
    /*verilator no_inline_task*/
    partial_t result;
    int sum[LANES];
    int block_exponent;
    int partial_exponent;
    int maximum;
    int fewest;
    int shift;
    bit zero_block = 1;
    bit wide = 0;
    bit all_zero = 1;

    // Zero
    if (first)
      partial = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (block.mantissa[lane] != 0)
        zero_block = 0;
    block_exponent = zero_block ? 0 : int'(block.exponent);
    partial_exponent = int'(partial.exponent);

    // Align and add
    maximum = partial_exponent > block_exponent ? partial_exponent : block_exponent;
    for (int lane = 0; lane < LANES; lane++) begin
      int incoming = lane_value(block, lane) * 256;
      int stored = $signed(partial.mantissa[lane]);
      sum[lane] = shift_right(incoming, maximum - block_exponent) +
                  shift_right(stored, maximum - partial_exponent);
      if (sum[lane] > 32767 || sum[lane] < -32768)
        wide = 1;
      if (sum[lane] != 0)
        all_zero = 0;
    end

    // Renormalize
    result.saturated = partial.saturated;
    if (wide && maximum < 255) begin
      result.exponent = 8'(maximum + 1);
      for (int lane = 0; lane < LANES; lane++)
        result.mantissa[lane] = 16'(sum[lane] >>> 1);
    end else if (wide) begin
      result.exponent = 8'd255;
      result.saturated = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        result.mantissa[lane] = 16'(sum[lane] > 32767 ? 32767 : (sum[lane] < -32768 ? -32768 : sum[lane]));
    end else if (all_zero) begin
      result.exponent = 8'd0;
      result.mantissa = '0;
    end else begin
      fewest = 15;
      for (int lane = 0; lane < LANES; lane++)
        if (redundant_sign_bits(sum[lane]) < fewest)
          fewest = redundant_sign_bits(sum[lane]);
      shift = fewest < maximum ? fewest : maximum;
      result.exponent = 8'(maximum - shift);
      for (int lane = 0; lane < LANES; lane++)
        result.mantissa[lane] = 16'(sum[lane] <<< shift);
    end
    return result;
  endfunction

  function automatic int round_even(int value, int shift);
    int quotient = value >>> shift;
    int remainder = value - (quotient <<< shift);
    int half = 1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  function automatic block_t round_partial(partial_t partial);
    /*verilator no_inline_task*/
    block_t block;
    int quotient[LANES];
    bit over = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      quotient[lane] = round_even($signed(partial.mantissa[lane]), 8);
      if (quotient[lane] > 127)
        over = 1;
    end
    block.exponent = partial.exponent;
    if (partial.exponent == 8'd255) begin
      for (int lane = 0; lane < LANES; lane++)
        block.mantissa[lane] = 8'(quotient[lane] > 127 ? 127 : quotient[lane]);
    end else if (over) begin
      block.exponent = partial.exponent + 8'd1;
      for (int lane = 0; lane < LANES; lane++)
        block.mantissa[lane] = 8'(round_even($signed(partial.mantissa[lane]), 9));
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        block.mantissa[lane] = 8'(quotient[lane]);
    end
    return block;
  endfunction

  // Engine as seen at its pins, one accepted flit at a time
  class engine_model;

    int worker_count;
    logic [WORKERS-1:0] bitmap[SLOTS];
    bit completed_valid[SLOTS];
    bit completed_round[SLOTS];
    partial_t partials[SLOTS][BLOCKS];
    logic [31:0] counters[COUNTERS];

    framing_t framing;
    int payload_index;
    flit_t packet_header;
    flit_t packet_payload[4];

    longint saturation_cycle[$];
    int saturation_blocks[$];
    longint clear_cycle[$];

    expected_t expected[$];

    // Last round that completed, for directed checks
    int results;
    int last_slot;
    bit last_round;
    block_t last_result[BLOCKS];

    // Events of the last accepted flit
    bit count_written;
    bit aborted;
    bit completed;

    function new();
      reset();
    endfunction

    function void reset();
      worker_count = WORKERS;
      for (int slot = 0; slot < SLOTS; slot++) begin
        bitmap[slot] = '0;
        completed_valid[slot] = 0;
        completed_round[slot] = 0;
      end
      foreach (counters[index])
        counters[index] = '0;
      framing = FRAMING_SKIP;
      payload_index = 0;
      saturation_cycle.delete();
      saturation_blocks.delete();
      clear_cycle.delete();
      expected.delete();
      count_written = 0;
      aborted = 0;
      completed = 0;
    endfunction

    function void count(logic [7:0] address);
      counters[address - REG_DATA_ACCEPTED] += 1;
    endfunction

    function logic [WORKERS-1:0] full_bitmap();
      return worker_count == WORKERS ? '1 : (64'd1 << worker_count) - 64'd1;
    endfunction

    function void accept(logic sop, flit_t flit, longint cycle);
      count_written = 0;
      aborted = 0;
      completed = 0;
      case (framing)
        FRAMING_SKIP: begin
          if (sop)
            parse_header(flit, cycle);
        end
        FRAMING_HEADER: begin
          if (sop) begin
            parse_header(flit, cycle);
          end else begin
            count(REG_FRAMING_ERRORS);
            framing = FRAMING_SKIP;
          end
        end
        FRAMING_PAYLOAD: begin
          if (sop) begin
            count(REG_FRAMING_ERRORS);
            parse_header(flit, cycle);
          end else begin
            packet_payload[payload_index] = flit;
            if (payload_index == 3) begin
              framing = FRAMING_HEADER;
              decide(cycle);
            end else begin
              payload_index++;
            end
          end
        end
      endcase
    endfunction

    function void parse_header(flit_t flit, longint cycle);
      case (flit[3:0])
        TYPE_DATA: begin
          packet_header = flit;
          payload_index = 0;
          framing = FRAMING_PAYLOAD;
        end
        TYPE_WRITE: begin
          write(flit[31:24], flit[63:32], cycle);
          framing = FRAMING_HEADER;
        end
        TYPE_READ: begin
          read(flit[31:24], cycle);
          framing = FRAMING_HEADER;
        end
        default: begin
          count(REG_UNKNOWN_TYPES);
          framing = FRAMING_SKIP;
        end
      endcase
    endfunction

    function void decide(longint cycle);
      int slot = packet_header[10:4];
      int worker = packet_header[16:11];
      bit round = packet_header[17];
      bit first;
      int saturated = 0;

      if (completed_valid[slot] && completed_round[slot] == round) begin
        count(REG_STALE);
        return;
      end
      if (worker >= worker_count) begin
        count(REG_OUT_OF_RANGE);
        return;
      end
      if (bitmap[slot][worker]) begin
        count(REG_DUPLICATES);
        return;
      end

      // Accepted
      first = bitmap[slot] == '0;
      bitmap[slot][worker] = 1'b1;
      for (int block = 0; block < BLOCKS; block++)
        partials[slot][block] = accumulate(partials[slot][block],
                                           flit_block(packet_payload[block / 2], block % 2), first);
      count(REG_DATA_ACCEPTED);
      if (bitmap[slot] != full_bitmap())
        return;

      // Last
      bitmap[slot] = '0;
      completed_valid[slot] = 1;
      completed_round[slot] = round;
      count(REG_RESULTS_SENT);
      completed = 1;
      results++;
      last_slot = slot;
      last_round = round;
      for (int block = 0; block < BLOCKS; block++) begin
        last_result[block] = round_partial(partials[slot][block]);
        if (partials[slot][block].saturated)
          saturated++;
      end
      if (saturated > 0) begin
        saturation_cycle.push_back(cycle);
        saturation_blocks.push_back(saturated);
      end
      push_expected(1'b1, header_flit(TYPE_RESULT, slot, 0, round, 8'd0, 32'd0),
                    FLIT_RESULT_HEADER, 0, cycle);
      for (int index = 0; index < 4; index++)
        push_expected(1'b0, payload_flit(last_result[2 * index], last_result[2 * index + 1]),
                      FLIT_RESULT_PAYLOAD, index, cycle);
    endfunction

    function void push_expected(logic sop, flit_t flit, flit_kind_t kind, int index, longint cycle);
      expected_t item;
      item.sop = sop;
      item.data = flit;
      item.kind = kind;
      item.payload_index = index;
      item.trigger = cycle;
      item.value_is_range = 0;
      item.value_low = 0;
      item.value_high = 0;
      expected.push_back(item);
    endfunction

    function void write(logic [7:0] address, logic [31:0] value, longint cycle);
      if (address == REG_WORKER_COUNT) begin
        if (value[6:0] >= 1 && value[6:0] <= WORKERS) begin
          worker_count = value[6:0];
          for (int slot = 0; slot < SLOTS; slot++) begin
            bitmap[slot] = '0;
            completed_valid[slot] = 0;
          end
          count_written = 1;
        end
      end else if (address == REG_SLOT_ABORT) begin
        // The last completed round stays, so a restart keeps its round bit
        bitmap[value[6:0]] = '0;
        count(REG_ABORTS);
        aborted = 1;
      end else if (address == REG_COUNTER_CLEAR) begin
        foreach (counters[index])
          counters[index] = '0;
        clear_cycle.push_back(cycle);
        // Saturations that surely landed before this clear are gone for good
        while (saturation_cycle.size() > 0 && saturation_cycle[0] + SATURATION_WINDOW < cycle) begin
          void'(saturation_cycle.pop_front());
          void'(saturation_blocks.pop_front());
        end
      end
    endfunction

    function void saturation_range(longint cycle, output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (saturation_cycle[index]) begin
        longint done = saturation_cycle[index];
        bit cleared_after = 0;
        bit cleared_late = 0;
        foreach (clear_cycle[clear]) begin
          if (clear_cycle[clear] > done && clear_cycle[clear] < cycle)
            cleared_after = 1;
          if (clear_cycle[clear] > done + SATURATION_WINDOW && clear_cycle[clear] < cycle)
            cleared_late = 1;
        end
        if (cycle - done > SATURATION_WINDOW && !cleared_after)
          low += saturation_blocks[index];
        if (!cleared_late)
          high += saturation_blocks[index];
      end
    endfunction

    function void read(logic [7:0] address, longint cycle);
      logic [31:0] value = '0;
      longint low;
      longint high;
      bit ranged = 0;
      expected_t item;

      if (address == REG_WORKER_COUNT)
        value = worker_count;
      else if (address == REG_SATURATIONS) begin
        saturation_range(cycle, low, high);
        value = 32'(high);
        ranged = low != high;
      end else if (address >= REG_DATA_ACCEPTED && address <= REG_ABORTS)
        value = counters[address - REG_DATA_ACCEPTED];

      item.sop = 1'b1;
      item.data = header_flit(TYPE_RESPONSE, 0, 0, 1'b0, address, value);
      item.kind = FLIT_RESPONSE;
      item.payload_index = 0;
      item.trigger = cycle;
      item.value_is_range = ranged;
      item.value_low = ranged ? low : value;
      item.value_high = ranged ? high : value;
      expected.push_back(item);
    endfunction

  endclass

endpackage
