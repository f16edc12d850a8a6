// Top-level testbench of the reduction engine

// Stimulus and case-file reading. The source is a class because Verilator
// inlines every module task at each call, which made the bench too slow to
// compile.
package reduction_bench;

  import reduction_model::*;

  typedef struct {
    logic sop;
    flit_t data;
    int gap;
  } source_t;

  typedef struct {
    int slots;
    int first_slot;
    int gap_percent;
    int longest_gap;
    int duplicate_percent;
    int range_percent;
    int stale_percent;
    int control_percent;
    int count_percent;
    int broken_percent;
    int noise_percent;
    int odd_percent;
    int abort_percent;
  } traffic_t;

  typedef string words_t[$];

  // Data
  function automatic flit_t random_flit();
    /*verilator no_inline_task*/
    flit_t flit;
    for (int word = 0; word < (FLIT_BITS + 31) / 32; word++)
      flit[32 * word +: 32] = $urandom;
    return flit;
  endfunction

  function automatic block_t fill_block(int exponent, int value);
    /*verilator no_inline_task*/
    block_t block;
    block.exponent = 8'(exponent);
    for (int lane = 0; lane < LANES; lane++)
      block.mantissa[lane] = 8'(value);
    return block;
  endfunction

  function automatic block_t lane_block(int exponent, int lane0, int lane1 = 0);
    /*verilator no_inline_task*/
    block_t block = '0;
    block.exponent = 8'(exponent);
    block.mantissa[0] = 8'(lane0);
    block.mantissa[1] = 8'(lane1);
    return block;
  endfunction

  function automatic blocks_t same_blocks(block_t block);
    /*verilator no_inline_task*/
    blocks_t blocks;
    for (int index = 0; index < BLOCKS; index++)
      blocks[index] = block;
    return blocks;
  endfunction

  function automatic block_t random_block(int exponent, int bound);
    /*verilator no_inline_task*/
    block_t block;
    block.exponent = 8'(exponent);
    for (int lane = 0; lane < LANES; lane++)
      block.mantissa[lane] = 8'(int'($urandom_range(2 * bound)) - bound);
    if ($urandom_range(15) == 0)
      block.mantissa[$urandom_range(LANES - 1)] = 8'h80;
    return block;
  endfunction

  function automatic int clamp_exponent(int exponent);
    return exponent < 0 ? 0 : (exponent > 255 ? 255 : exponent);
  endfunction

  // Gradient-like blocks around an exponent, with rare zero blocks and outliers
  function automatic blocks_t random_blocks(int center, int spread, int odd_percent = 0);
    /*verilator no_inline_task*/
    blocks_t blocks;
    int bounds[4] = '{127, 100, 40, 6};
    for (int index = 0; index < BLOCKS; index++) begin
      int exponent = clamp_exponent(center + index + int'($urandom_range(2 * spread)) - spread);
      int pick = $urandom_range(99);
      if (pick < odd_percent / 2)
        blocks[index] = fill_block($urandom_range(255), 0);
      else if (pick < odd_percent)
        blocks[index] = random_block($urandom_range(3) == 0 ? 255 : int'($urandom_range(255)),
                                     bounds[$urandom_range(3)]);
      else
        blocks[index] = random_block(exponent, bounds[$urandom_range(3)]);
    end
    return blocks;
  endfunction

  // Unnamed header bits, which ingress must ignore
  function automatic flit_t with_unnamed_bits(flit_t flit);
    /*verilator no_inline_task*/
    flit_t noise = random_flit();
    flit_t named = '0;
    named[3:0] = '1;
    case (flit[3:0])
      TYPE_DATA: named[17:4] = '1;
      TYPE_WRITE: named[63:24] = '1;
      TYPE_READ: named[31:24] = '1;
      default: ;
    endcase
    return (flit & named) | (noise & ~named);
  endfunction

  function automatic int random_gap(int percent, int longest);
    /*verilator no_inline_task*/
    return int'($urandom_range(99)) < percent ? int'($urandom_range(longest, 1)) : 0;
  endfunction

  function automatic traffic_t plain_traffic(int slots);
    /*verilator no_inline_task*/
    traffic_t traffic;
    traffic.slots = slots;
    traffic.first_slot = $urandom_range(SLOTS - slots);
    traffic.gap_percent = 0;
    traffic.longest_gap = 0;
    traffic.duplicate_percent = 0;
    traffic.range_percent = 0;
    traffic.stale_percent = 0;
    traffic.control_percent = 0;
    traffic.count_percent = 0;
    traffic.broken_percent = 0;
    traffic.noise_percent = 0;
    traffic.odd_percent = 0;
    traffic.abort_percent = 0;
    return traffic;
  endfunction

  // Case-file words
  function automatic bit parse_number(string text, output longint value);
    /*verilator no_inline_task*/
    bit negative = 0;
    value = 0;
    if (text.len() == 0)
      return 0;
    if (text.getc(0) == "-") begin
      negative = 1;
      text = text.substr(1, text.len() - 1);
    end
    if (text.len() > 2 && text.substr(0, 1) == "0x") begin
      text = text.substr(2, text.len() - 1);
      for (int index = 0; index < text.len(); index++) begin
        byte character = text.getc(index);
        if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
              (character >= "A" && character <= "F")))
          return 0;
      end
      value = text.atohex();
    end else begin
      if (text.len() == 0)
        return 0;
      for (int index = 0; index < text.len(); index++)
        if (text.getc(index) < "0" || text.getc(index) > "9")
          return 0;
      value = text.atoi();
    end
    if (negative)
      value = -value;
    return 1;
  endfunction

  function automatic words_t split_words(string line);
    /*verilator no_inline_task*/
    words_t words;
    string word = "";
    for (int index = 0; index < line.len(); index++) begin
      byte character = line.getc(index);
      if (character == "#")
        break;
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, $sformatf("%c", character)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
    return words;
  endfunction

  // EXPONENT:V0,V1,... gives lanes from 0 (the rest 0); EXPONENT:*V fills every lane
  function automatic bit parse_block(string text, output block_t block);
    /*verilator no_inline_task*/
    int colon = -1;
    longint value;
    string lanes;
    string part = "";
    int lane = 0;
    block = '0;
    for (int index = 0; index < text.len(); index++)
      if (text.getc(index) == ":")
        colon = index;
    if (colon < 1 || colon == text.len() - 1)
      return 0;
    if (!parse_number(text.substr(0, colon - 1), value) || value < 0 || value > 255)
      return 0;
    block.exponent = 8'(value);
    lanes = text.substr(colon + 1, text.len() - 1);
    if (lanes.getc(0) == "*") begin
      if (!parse_number(lanes.substr(1, lanes.len() - 1), value) || value < -128 || value > 127)
        return 0;
      for (int index = 0; index < LANES; index++)
        block.mantissa[index] = 8'(value);
      return 1;
    end
    lanes = {lanes, ","};
    for (int index = 0; index < lanes.len(); index++) begin
      if (lanes.getc(index) == ",") begin
        if (lane >= LANES || !parse_number(part, value) || value < -128 || value > 127)
          return 0;
        block.mantissa[lane] = 8'(value);
        lane++;
        part = "";
      end else begin
        part = {part, $sformatf("%c", lanes.getc(index))};
      end
    end
    return 1;
  endfunction

  // Blocks 0 to 7 from the words after FIRST; a missing block repeats the last one
  function automatic bit parse_blocks(words_t words, int first, output blocks_t blocks);
    /*verilator no_inline_task*/
    block_t block = '0;
    blocks = '0;
    if (words.size() <= first || words.size() > first + BLOCKS)
      return 0;
    for (int index = 0; index < BLOCKS; index++) begin
      if (first + index < words.size())
        if (!parse_block(words[first + index], block))
          return 0;
      blocks[index] = block;
    end
    return 1;
  endfunction

  // Messages
  function automatic string expected_text(expected_t item);
    /*verilator no_inline_task*/
    case (item.kind)
      FLIT_RESPONSE:
        return $sformatf("response address 0x%02h value %0d..%0d", item.data[31:24],
                         item.value_low, item.value_high);
      FLIT_RESULT_HEADER:
        return $sformatf("result header slot %0d round %0d", item.data[10:4], item.data[17]);
      default:
        return $sformatf("result payload %0d (accepted at cycle %0d)", item.payload_index, item.trigger);
    endcase
  endfunction

  function automatic string flit_mismatch(expected_t item, logic sop, flit_t data);
    /*verilator no_inline_task*/
    flit_t mask = '1;
    if (sop !== item.sop)
      return $sformatf("out_sop %b, expected %b", sop, item.sop);
    if (item.value_is_range) begin
      mask[63:32] = '0;
      if ((data & mask) !== (item.data & mask))
        return $sformatf("response header 0x%016h", data[63:0]);
      if (data[63:32] < item.value_low || data[63:32] > item.value_high)
        return $sformatf("value %0d outside %0d..%0d", data[63:32], item.value_low, item.value_high);
      return "";
    end
    if (data === item.data)
      return "";
    if (item.kind != FLIT_RESULT_PAYLOAD)
      return $sformatf("header 0x%016h, expected 0x%016h (upper bits %s)", data[63:0], item.data[63:0],
                       data[527:64] === '0 ? "zero" : "not zero");
    for (int half = 0; half < 2; half++) begin
      block_t seen = flit_block(data, half);
      block_t wanted = flit_block(item.data, half);
      if (seen !== wanted)
        return $sformatf("block %0d: %s, expected %s", 2 * item.payload_index + half,
                         block_text(seen), block_text(wanted));
    end
    return "data";
  endfunction

  // Flits offered to the engine, and the workers behind them
  class traffic_source;

    source_t queue[$];
    int count;
    bit worker_round[SLOTS];
    logic [WORKERS-1:0] sent[SLOTS];
    bit completed_once[SLOTS];
    int rounds_completed = 0;

    function new();
      foreach (worker_round[slot])
        worker_round[slot] = 0;
      forget();
    endfunction

    function void forget();
      count = WORKERS;
      for (int slot = 0; slot < SLOTS; slot++) begin
        sent[slot] = '0;
        completed_once[slot] = 0;
      end
    endfunction

    function void count_written(int value);
      if (value < 1 || value > WORKERS)
        return;
      count = value;
      for (int slot = 0; slot < SLOTS; slot++) begin
        sent[slot] = '0;
        completed_once[slot] = 0;
      end
    endfunction

    // Packets
    function void push_flit(logic sop, flit_t data, int gap = 0);
      source_t entry;
      entry.sop = sop;
      entry.data = data;
      entry.gap = gap;
      queue.push_back(entry);
    endfunction

    function void send_data(int slot, int worker, bit round, blocks_t blocks, int gap = 0,
                            int inner_percent = 0, int inner_longest = 0, int flits = 5);
      push_flit(1'b1, header_flit(TYPE_DATA, slot, worker, round, 8'd0, 32'd0), gap);
      for (int index = 0; index < flits - 1; index++)
        push_flit(1'b0, payload_flit(blocks[2 * index], blocks[2 * index + 1]),
                  random_gap(inner_percent, inner_longest));
    endfunction

    function void send_write(logic [7:0] address, logic [31:0] value, int gap = 0);
      push_flit(1'b1, header_flit(TYPE_WRITE, 0, 0, 1'b0, address, value), gap);
    endfunction

    function void send_read(logic [7:0] address, int gap = 0);
      push_flit(1'b1, header_flit(TYPE_READ, 0, 0, 1'b0, address, 32'd0), gap);
    endfunction

    function void read_counters(int gap = 0);
      send_read(REG_WORKER_COUNT, gap);
      for (int address = REG_DATA_ACCEPTED; address <= REG_ABORTS; address++)
        send_read(8'(address));
    endfunction

    // The open round of SLOT ends, and the workers restart it with the same round bit
    function void send_abort(int slot, int gap = 0, bit noise = 0, logic [24:0] upper = '0);
      flit_t header = header_flit(TYPE_WRITE, 0, 0, 1'b0, REG_SLOT_ABORT, {upper, 7'(slot)});
      if (noise)
        header = with_unnamed_bits(header);
      push_flit(1'b1, header, gap);
      sent[slot] = '0;
    endfunction

    function void set_count(int value, int gap = 0);
      send_write(REG_WORKER_COUNT, value, gap);
      count_written(value);
    endfunction

    // One packet of the open round, or of a new round after the last one
    function void send_member(int slot, blocks_t blocks, int gap = 0, int inner_percent = 0,
                              int inner_longest = 0);
      int worker = $urandom_range(count - 1);
      while (sent[slot][worker])
        worker = (worker + 1) % count;
      send_worker(slot, worker, blocks, gap, inner_percent, inner_longest);
    endfunction

    // The packet of one given worker, in the open round
    function void send_worker(int slot, int worker, blocks_t blocks, int gap = 0, int inner_percent = 0,
                              int inner_longest = 0);
      bit round = worker_round[slot];
      sent[slot][worker] = 1'b1;
      if (sent[slot] == ((count == WORKERS) ? '1 : (64'd1 << count) - 64'd1)) begin
        sent[slot] = '0;
        completed_once[slot] = 1;
        worker_round[slot] = !worker_round[slot];
        rounds_completed++;
      end
      send_data(slot, worker, round, blocks, gap, inner_percent, inner_longest);
    endfunction

    // Every worker below the count once per round, back to back or with gaps
    function void send_rounds(int slot, int rounds, int center, int gap_percent = 0, int longest_gap = 0,
                              int inner_percent = 0);
      for (int round = 0; round < rounds * count; round++)
        send_member(slot, random_blocks(center, 2), random_gap(gap_percent, longest_gap), inner_percent,
                    longest_gap);
    endfunction

    // Each worker sends BLOCKS, then the round bit toggles
    function void send_round(int slot, blocks_t blocks[$]);
      foreach (blocks[worker])
        send_data(slot, worker, worker_round[slot], blocks[worker]);
      worker_round[slot] = !worker_round[slot];
    endfunction

    // Two workers, or more with zero blocks: worker 0 sends A in even blocks
    // and B in odd ones, worker 1 the other way round
    function void send_pair(int slot, block_t a, block_t b, int workers = 2);
      blocks_t rounds[$];
      blocks_t blocks;
      for (int index = 0; index < BLOCKS; index++)
        blocks[index] = index % 2 ? b : a;
      rounds.push_back(blocks);
      for (int index = 0; index < BLOCKS; index++)
        blocks[index] = index % 2 ? a : b;
      rounds.push_back(blocks);
      for (int worker = 2; worker < workers; worker++)
        rounds.push_back(same_blocks(fill_block(0, 0)));
      send_round(slot, rounds);
    endfunction

    // A few slots in random turn, with gaps of 0 to 3 cycles and reads
    // between packets. After an odd gap or a read, a slice's result write
    // meets the read of another slot's entry and waits in the write-hold
    // register. That entry is read back from the SRAM at its next visit,
    // because other results have replaced the result register by then.
    function void send_interleaved(int packets, int first_slot, int slots);
      int gaps[6] = '{0, 1, 1, 2, 3, 3};
      for (int index = 0; index < packets; index++) begin
        int slot = first_slot + $urandom_range(slots - 1);
        int gap = gaps[$urandom_range(5)];
        if ($urandom_range(3) == 0) begin
          send_read(8'(REG_DATA_ACCEPTED + $urandom_range(7)), gap);
          gap = $urandom_range(1);
        end
        send_member(slot, random_blocks(20 + 45 * (slot % 5), 2), gap);
      end
    endfunction

    // One mantissa bit set in each block. Block b of packet k holds bit
    // 2k + b / 4 of the 256, so every slice sees every lane and bit once.
    function void send_single_bits(int slot);
      blocks_t blocks;
      for (int packet = 0; packet < 4 * LANES; packet++) begin
        for (int index = 0; index < BLOCKS; index++) begin
          int position = 2 * packet + index / 4;
          blocks[index] = '0;
          blocks[index].exponent = 8'(1 + (7 * position + index) % 254);
          blocks[index].mantissa[position / 8] = 8'(1 << (position % 8));
        end
        send_member(slot, blocks);
      end
    endfunction

    // Three workers per round: 64 in every lane, a small block eight
    // exponents lower, then -64. The large parts cancel, so the sum is the
    // small block alone, aligned into the low bits. Each lane in turn holds a
    // power of two (bit 0 to 7) or -1, so in each slice every lane sets the
    // block shift from each of the low sign-change bits once. Single-bit
    // blocks do the same for bits 8 to 14.
    function void send_shift_sweep(int slot);
      blocks_t rounds[$];
      blocks_t base;
      blocks_t probe;
      blocks_t cancel;
      for (int round = 0; round < LANES * 9 / 2; round++) begin
        for (int index = 0; index < BLOCKS; index++) begin
          int number = 2 * round + index / 4;
          int lane = number % LANES;
          int position = number / LANES;
          int exponent = 16 + (29 * number + index) % 224;
          base[index] = fill_block(exponent, 64);
          cancel[index] = fill_block(exponent, -64);
          probe[index] = '0;
          if (position == 8) begin
            probe[index].exponent = 8'(exponent - 8);
            probe[index].mantissa[lane] = 8'hff;
          end else if (position == 7) begin
            probe[index].exponent = 8'(exponent - 7);
            probe[index].mantissa[lane] = 8'd64;
          end else begin
            probe[index].exponent = 8'(exponent - 8);
            probe[index].mantissa[lane] = 8'(1 << position);
            probe[index].mantissa[(lane + 11) % LANES] = 8'hff;
          end
        end
        rounds = '{base, probe, cancel};
        send_round(slot, rounds);
      end
    endfunction

    // Three-worker rounds that end in a zero sum, with a zero block at a high
    // exponent, and rounds that saturate at exponent 255 in some lanes only
    function void send_zero_and_saturation(int slot);
      blocks_t rounds[$];
      blocks_t positive;
      blocks_t negative;
      blocks_t zero;
      blocks_t clamped;
      blocks_t trailing;
      for (int round = 0; round < 4; round++) begin
        for (int index = 0; index < BLOCKS; index++) begin
          positive[index] = random_block(30 + 20 * index + round, 100);
          negative[index] = positive[index];
          for (int lane = 0; lane < LANES; lane++) begin
            if (positive[index].mantissa[lane] == 8'h80)
              positive[index].mantissa[lane] = 8'd100;
            negative[index].mantissa[lane] = -positive[index].mantissa[lane];
          end
          zero[index] = fill_block(200 + round, 0);
          clamped[index].exponent = 8'd255;
          for (int lane = 0; lane < LANES; lane++)
            clamped[index].mantissa[lane] = 8'((lane + index + round) % 3 == 0 ? 127 :
                                               (lane + index + round) % 3 == 1 ? -128 : lane - 16);
          trailing[index] = lane_block(255 - round, 1, -1);
        end
        rounds = '{positive, negative, zero};
        send_round(slot, rounds);
        rounds = '{clamped, clamped, trailing};
        send_round(slot + 1, rounds);
      end
    endfunction

    function void control_packet(traffic_t traffic);
      int pick = $urandom_range(99);
      int gap = random_gap(traffic.gap_percent, traffic.longest_gap);
      int counts[10] = '{1, 2, 3, 4, 5, 7, 8, 16, 63, 64};
      if (pick < traffic.count_percent) begin
        if ($urandom_range(3) == 0)
          send_write(REG_WORKER_COUNT, $urandom_range(1) ? 0 : $urandom_range(127, 65), gap);
        else
          set_count(counts[$urandom_range(9)], gap);
      end else if (pick < 60) begin
        send_read(8'($urandom_range(1) ? REG_DATA_ACCEPTED + $urandom_range(8) : $urandom_range(255)), gap);
      end else if (pick < 70) begin
        send_write(REG_COUNTER_CLEAR, $urandom, gap);
      end else if (pick < 80) begin
        send_write(8'($urandom_range(255, 3)), $urandom, gap);
      end else if (pick < 90) begin
        push_flit(1'b1, with_unnamed_bits(header_flit(4'($urandom_range(1) ? $urandom_range(15, 4) : 0),
                                                         0, 0, 1'b0, 8'd0, 32'd0)), gap);
        repeat ($urandom_range(2))
          push_flit(1'b0, random_flit(), random_gap(traffic.gap_percent, traffic.longest_gap));
      end else begin
        read_counters(gap);
      end
    endfunction

    function void random_traffic(int packets, traffic_t traffic);
      for (int index = 0; index < packets; index++) begin
        int slot = traffic.first_slot + $urandom_range(traffic.slots - 1);
        int worker;
        bit round = worker_round[slot];
        int pick = $urandom_range(99);
        int gap = random_gap(traffic.gap_percent, traffic.longest_gap);
        int flits = 5;
        flit_t header;
        blocks_t blocks = random_blocks(60 + 20 * (slot % 5), 3, traffic.odd_percent);

        if (traffic.abort_percent > 0 && int'($urandom_range(99)) < traffic.abort_percent) begin
          send_abort(slot, gap, $urandom_range(1), 25'($urandom));
          continue;
        end
        if (pick < traffic.control_percent) begin
          control_packet(traffic);
          continue;
        end
        pick = $urandom_range(99);
        if (pick < traffic.duplicate_percent && sent[slot] != '0) begin
          worker = $urandom_range(WORKERS - 1);
          while (!sent[slot][worker])
            worker = (worker + 1) % WORKERS;
        end else if (pick < traffic.duplicate_percent + traffic.range_percent && count < WORKERS) begin
          worker = $urandom_range(WORKERS - 1, count);
        end else if (pick < traffic.duplicate_percent + traffic.range_percent + traffic.stale_percent &&
                     completed_once[slot]) begin
          worker = $urandom_range(count - 1);
          round = !round;
        end else if (int'($urandom_range(99)) < traffic.broken_percent) begin
          worker = $urandom_range(WORKERS - 1);
          flits = $urandom_range(4, 1);
        end else begin
          send_member(slot, blocks, gap, traffic.gap_percent, traffic.longest_gap);
          if (int'($urandom_range(99)) < traffic.broken_percent / 2)
            repeat ($urandom_range(3, 1))
              push_flit(1'b0, random_flit(), 0);
          continue;
        end

        header = header_flit(TYPE_DATA, slot, worker, round, 8'd0, 32'd0);
        if (int'($urandom_range(99)) < traffic.noise_percent)
          header = with_unnamed_bits(header);
        push_flit(1'b1, header, gap);
        for (int payload = 0; payload < flits - 1; payload++)
          push_flit(1'b0, payload_flit(blocks[2 * payload], blocks[2 * payload + 1]),
                    random_gap(traffic.gap_percent, traffic.longest_gap));
      end
    endfunction

  endclass

endpackage

module reduction_engine_tb;

  import reduction_model::*;
  import reduction_bench::*;

  // Limits of the interface
  localparam int LATENCY_LIMIT = 18;
  localparam int RESET_READY_LIMIT = 140;
  localparam int RECOVERY_MARGIN = 24;
  localparam int RESET_READY_LOW = 2;
  localparam int RESET_OUTPUT_LOW = 3;

  // An output flit is taken to be inside the engine from this many cycles
  // after its packet was accepted. Two or more such flits that have not left
  // mean the FIFO holds one, so in_ready must be low.
  localparam int ARRIVAL_CYCLES = LATENCY_LIMIT;

  // After out_ready has been high this long, a full FIFO (64 flits, N + 24
  // cycles) has drained, so in_ready must be high outside a sweep.
  localparam int DRAIN_CYCLES = 64 + RECOVERY_MARGIN + 4;

  // Sweep windows, counted from the accepting edge of a WORKER_COUNT write or
  // from the first edge with rst_n high. The low ends are one cycle short of
  // the 128-cycle sweep on each side, because the documents do not fix the
  // cycle in which the sweep starts.
  localparam int SWEEP_LOW_FIRST = 3;
  localparam int SWEEP_LOW_LAST = 128;
  localparam int SWEEP_READY_LIMIT = 140;
  localparam int RESET_SWEEP_LOW = 125;

  // An abort leaves in_ready as it is. Any fall in these cycles after one,
  // with the FIFO drained and no sweep or reset, is taken as its doing.
  localparam int ABORT_READY_CYCLES = 6;

  localparam int LANES_PER_SLICE = 32;
  localparam longint NEVER = 64'sd1 << 60;

  // Pins
  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic in_valid;
  logic in_sop;
  logic [FLIT_BITS-1:0] in_data;
  logic in_ready;
  logic out_valid;
  logic out_sop;
  logic [FLIT_BITS-1:0] out_data;
  logic out_ready;

  reduction_engine dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_sop(in_sop),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_sop(out_sop),
    .out_data(out_data),
    .out_ready(out_ready)
  );

  // Clocks
  real period_ns = 1.111;
  int period_ps = 1111;
  int high_ps = 555;
  bit clock_enable = 1;
  bit scan_clock_enable = 0;

  initial clk = 1'b0;
  initial scan_clk = 1'b0;

  // The bench runs on whichever clock test_mode selects, as the engine does
  wire live_clk = test_mode ? scan_clk : clk;

  always begin
    #((period_ps - high_ps) * 1ps);
    if (clock_enable)
      clk = 1'b1;
    #(high_ps * 1ps);
    clk = 1'b0;
  end

  always begin
    #5ns;
    if (scan_clock_enable)
      scan_clk = 1'b1;
    #5ns;
    scan_clk = 1'b0;
  end

  // Scoreboard and source
  engine_model model = new();
  expected_t legacy[$];
  traffic_source source = new();
  source_t current;
  bit current_valid = 0;
  int idle_left = 0;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM
  } ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 100;

  // Monitor state
  string test_name = "";
  int seed = 1;
  longint cycle = 0;
  longint cycle_limit = 40000;
  bit armed = 0;
  longint checks_from = NEVER;
  bit in_reset = 0;
  longint reset_low_edge = -NEVER;
  longint reset_high_edge = -NEVER;
  longint reset_low_to = -NEVER;
  bit reset_ready_pending = 0;
  longint legacy_until = -NEVER;
  longint sweep_low_from = NEVER;
  longint sweep_low_to = -NEVER;
  longint exempt_until = -NEVER;
  longint last_count_write = -NEVER;
  int header_after_write = 0;
  longint last_abort_cycle = -NEVER;
  int abort_after_write = 0;
  int header_after_abort = 0;
  int abort_waits = 0;
  int fifo_busy_edges = 0;
  longint out_ready_high_since = 0;
  bit recovery_pending = 0;
  longint recovery_deadline = 0;
  int recoveries = 0;
  bit hold_valid = 0;
  logic hold_sop = 0;
  flit_t hold_data = '0;
  int result_remaining = 0;
  bit result_steady = 0;
  bit expect_ready_high = 0;
  longint accepted_flits = 0;
  longint input_transfers = 0;
  longint output_flits = 0;
  int results_seen = 0;
  int latency_count = 0;
  int latency_max = 0;
  bit window_open = 0;
  longint window_edges = 0;
  longint window_flits = 0;
  bit failed = 0;
  bit trace = 0;

  // Failures
  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    failed = 1;
    $finish;
  endtask

  // The FIFO is empty and stays so: out_ready has been high since it was
  // emptied by a reset, or for long enough before the packet to drain it
  function automatic bit contention_free(longint trigger);
    return out_ready_high_since + DRAIN_CYCLES <= trigger || out_ready_high_since <= reset_high_edge;
  endfunction

  // Check of one rising edge, then the drive for the next cycle
  task automatic monitor_edge();
    bit input_transfer;
    bit output_transfer;
    bit must_low;
    bit must_high;
    int arrived;
    string mismatch;
    expected_t item;

    cycle++;
    input_transfer = in_valid && in_ready === 1'b1;
    output_transfer = out_valid === 1'b1 && out_ready;
    if (trace)
      $display("cycle %0d: rst_n %b in_valid %b in_sop %b in_ready %b type %0d out_valid %b out_sop %b out_ready %b type %0d",
               cycle, rst_n, in_valid, in_sop, in_ready, in_data[3:0], out_valid, out_sop, out_ready, out_data[3:0]);
    if (cycle > cycle_limit)
      fail("watchdog: cycle limit reached");

    // Reset at the pin
    if (!rst_n && !in_reset) begin
      in_reset = 1;
      reset_low_edge = cycle;
      if (!armed) begin
        armed = 1;
        checks_from = cycle + RESET_OUTPUT_LOW;
      end
      legacy = model.expected;
      legacy_until = cycle + RESET_OUTPUT_LOW - 1;
      model.reset();
      hold_valid = 0;
      result_remaining = 0;
      recovery_pending = 0;
      fifo_busy_edges = 0;
      sweep_low_from = NEVER;
      sweep_low_to = -NEVER;
    end else if (rst_n && in_reset) begin
      in_reset = 0;
      reset_high_edge = cycle;
      reset_low_to = cycle + RESET_SWEEP_LOW;
      reset_ready_pending = 1;
      exempt_until = cycle + RESET_READY_LIMIT;
      result_remaining = 0;
    end
    if (cycle > legacy_until)
      legacy.delete();
    if (!out_ready)
      out_ready_high_since = cycle + 1;

    if (cycle >= checks_from) begin

      // Ready rules
      arrived = 0;
      foreach (model.expected[index])
        if (model.expected[index].trigger + ARRIVAL_CYCLES <= cycle)
          arrived++;
      fifo_busy_edges = arrived >= 2 ? fifo_busy_edges + 1 : 0;
      must_low = (in_reset && cycle >= reset_low_edge + RESET_READY_LOW) ||
                 (!in_reset && cycle <= reset_low_to) ||
                 (cycle >= sweep_low_from && cycle <= sweep_low_to) ||
                 fifo_busy_edges >= 2;
      must_high = !in_reset && cycle > exempt_until && out_ready_high_since + DRAIN_CYCLES <= cycle;
      if (in_ready === 1'bx || in_ready === 1'bz)
        fail("in_ready unknown");
      if (!in_ready && !in_reset && cycle > last_abort_cycle && cycle <= last_abort_cycle + ABORT_READY_CYCLES &&
          cycle > exempt_until && out_ready_high_since + DRAIN_CYCLES <= last_abort_cycle)
        fail($sformatf("in_ready fell %0d cycles after the SLOT_ABORT accepted at cycle %0d",
                       cycle - last_abort_cycle, last_abort_cycle));
      if (must_low && in_ready) begin
        if (fifo_busy_edges >= 2)
          fail($sformatf("in_ready high while the result FIFO holds flits (%0d due)", arrived));
        else
          fail("in_ready high during reset or a bitmap sweep");
      end
      if (must_high && !in_ready)
        fail("in_ready low with out_ready high and no sweep");
      if (expect_ready_high && !in_ready)
        fail("in_ready fell during full-rate traffic");
      if (reset_ready_pending && in_ready)
        reset_ready_pending = 0;
      if (reset_ready_pending && cycle > reset_high_edge + RESET_READY_LIMIT)
        fail("in_ready not high 140 cycles after reset");

      // FIFO drain after back-pressure
      if (out_ready && out_ready_high_since == cycle && !in_ready && !in_reset) begin
        recovery_pending = 1;
        recovery_deadline = cycle + model.expected.size() + RECOVERY_MARGIN;
      end
      if (recovery_pending) begin
        if (in_ready) begin
          recovery_pending = 0;
          recoveries++;
        end else if (!out_ready || in_reset || cycle <= exempt_until) begin
          recovery_pending = 0;
        end else if (cycle > recovery_deadline) begin
          fail("in_ready not back within N + 24 cycles of out_ready");
        end
      end

      // Input transfer
      if (input_transfer && !in_reset) begin
        model.accept(in_sop, in_data, cycle);
        accepted_flits++;
        if (in_sop && cycle == last_count_write + 1)
          header_after_write++;
        if (in_sop && cycle == last_abort_cycle + 1)
          header_after_abort++;
        if (model.aborted) begin
          if (cycle == last_count_write + 1)
            abort_after_write++;
          last_abort_cycle = cycle;
        end
        if (model.count_written) begin
          if (cycle + SWEEP_LOW_FIRST > sweep_low_to + 1)
            sweep_low_from = cycle + SWEEP_LOW_FIRST;
          sweep_low_to = cycle + SWEEP_LOW_LAST;
          if (cycle + SWEEP_READY_LIMIT > exempt_until)
            exempt_until = cycle + SWEEP_READY_LIMIT;
          last_count_write = cycle;
        end
      end
      if (in_valid && !in_ready && !in_reset && in_sop && in_data[3:0] == TYPE_WRITE &&
          in_data[31:24] == REG_SLOT_ABORT)
        abort_waits++;
      if (window_open && in_valid) begin
        window_edges++;
        if (input_transfer)
          window_flits++;
      end

      // Output stream
      if (out_valid === 1'bx || out_valid === 1'bz)
        fail("out_valid unknown");
      if (hold_valid && !in_reset && (out_valid !== 1'b1 || out_sop !== hold_sop || out_data !== hold_data))
        fail("output flit changed before it was transferred");
      if (in_reset && cycle >= reset_low_edge + RESET_OUTPUT_LOW && out_valid)
        fail("out_valid high during reset");
      if (result_remaining > 0 && !in_reset) begin
        if (!out_ready)
          result_steady = 0;
        else if (result_steady && !out_valid)
          fail("result packet not sent in consecutive cycles with out_ready high");
      end
      if (out_valid) begin
        if (legacy.size() > 0)
          item = legacy[0];
        else if (model.expected.size() > 0)
          item = model.expected[0];
        else
          fail("unexpected output flit");
        mismatch = flit_mismatch(item, out_sop, out_data);
        if (mismatch != "")
          fail($sformatf("output flit %0d, %s: %s", output_flits, expected_text(item), mismatch));
      end
      if (output_transfer) begin
        if (legacy.size() > 0)
          void'(legacy.pop_front());
        else
          void'(model.expected.pop_front());
        output_flits++;
        if (item.kind == FLIT_RESULT_HEADER) begin
          result_remaining = 4;
          result_steady = contention_free(item.trigger);
        end else if (item.kind == FLIT_RESULT_PAYLOAD) begin
          result_remaining--;
          if (item.payload_index == 3) begin
            results_seen++;
            if (contention_free(item.trigger)) begin
              latency_count++;
              if (cycle - item.trigger > latency_max)
                latency_max = int'(cycle - item.trigger);
              if (cycle - item.trigger > LATENCY_LIMIT)
                fail($sformatf("result latency %0d cycles", cycle - item.trigger));
            end
          end
        end
      end
      hold_valid = out_valid && !out_ready && !in_reset;
      hold_sop = out_sop;
      hold_data = out_data;
    end

    // Drive the next cycle
    if (input_transfer) begin
      current_valid = 0;
      input_transfers++;
    end
    if (!current_valid && source.queue.size() > 0) begin
      current = source.queue.pop_front();
      current_valid = 1;
      idle_left = current.gap;
    end
    if (current_valid && idle_left == 0) begin
      in_valid <= 1'b1;
      in_sop <= current.sop;
      in_data <= current.data;
    end else begin
      in_valid <= 1'b0;
      in_sop <= 1'b0;
      if (idle_left > 0)
        idle_left--;
    end
    case (ready_mode)
      READY_HIGH: out_ready <= 1'b1;
      READY_LOW: out_ready <= 1'b0;
      default: out_ready <= $urandom_range(99) < ready_percent;
    endcase
  endtask

  always @(posedge live_clk)
    monitor_edge();

  // Sequencing
  task automatic wait_cycles(int count);
    repeat (count) @(negedge live_clk);
  endtask

  function automatic bit source_busy();
    return source.queue.size() > 0 || current_valid;
  endfunction

  // Both waits fail after LIMIT cycles without a transfer
  task automatic wait_source(int limit = 3000);
    longint transfers = input_transfers;
    longint since = cycle;
    while (source_busy()) begin
      @(negedge live_clk);
      if (input_transfers != transfers) begin
        transfers = input_transfers;
        since = cycle;
      end else if (cycle - since > limit) begin
        fail("source stalled");
      end
    end
  endtask

  task automatic drain(int limit = 3000);
    longint flits;
    longint since;
    wait_source();
    flits = output_flits;
    since = cycle;
    while (model.expected.size() > 0 || legacy.size() > 0) begin
      @(negedge live_clk);
      if (output_flits != flits) begin
        flits = output_flits;
        since = cycle;
      end else if (cycle - since > limit) begin
        fail($sformatf("%0d expected output flits never arrived", model.expected.size()));
      end
    end
  endtask

  task automatic wait_in_ready(int limit = 400);
    longint start = cycle;
    @(negedge live_clk);
    while (in_ready !== 1'b1) begin
      @(negedge live_clk);
      if (cycle - start > limit)
        fail("in_ready never rose");
    end
  endtask

  task automatic wait_accepted(longint flits);
    longint target = accepted_flits + flits;
    longint start = cycle;
    while (accepted_flits < target) begin
      @(negedge live_clk);
      if (cycle - start > 2000)
        fail("flits not accepted");
    end
  endtask

  task automatic pulse_reset(int low_cycles = 6);
    @(negedge live_clk);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    rst_n = 1'b1;
    source.forget();
  endtask

  task automatic set_ready(ready_mode_t mode, int percent = 100);
    ready_mode = mode;
    ready_percent = percent;
  endtask

  task automatic model_result(int block, block_t wanted, string what);
    wait_source();
    if (model.last_result[block] !== wanted)
      fail($sformatf("model %s: %s, expected %s", what, block_text(model.last_result[block]),
                     block_text(wanted)));
  endtask

  // Case files
  task automatic run_case_file(string path);
    int file;
    int line_number = 0;
    string line;
    string where;
    words_t words;
    longint numbers[8];
    longint low;
    longint high;
    int gap = 0;
    blocks_t blocks;
    block_t block;
    block_t block_b;

    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("case file %s cannot be opened", path));
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      where = $sformatf("%s:%0d", path, line_number);
      words = split_words(line);
      if (words.size() == 0)
        continue;
      foreach (numbers[index])
        numbers[index] = 0;
      if (words[0] != "payload" && words[0] != "expect" && words[0] != "ready")
        for (int index = 1; index < words.size() && index < 8; index++)
          if (words[0] != "data" || index < 4)
            if (!parse_number(words[index], numbers[index]))
              fail($sformatf("%s: bad number %s", where, words[index]));

      case (words[0])
        "reset": begin
          if (words.size() > 2)
            fail($sformatf("%s: reset takes at most one value", where));
          wait_source();
          pulse_reset(words.size() > 1 ? int'(numbers[1]) : 6);
          wait_in_ready();
        end
        "count": begin
          if (words.size() != 2)
            fail($sformatf("%s: count takes one value", where));
          source.set_count(int'(numbers[1]), gap);
          gap = 0;
        end
        "write": begin
          if (words.size() != 3)
            fail($sformatf("%s: write takes an address and a value", where));
          source.send_write(8'(numbers[1]), 32'(numbers[2]), gap);
          gap = 0;
        end
        "read": begin
          if (words.size() != 2)
            fail($sformatf("%s: read takes an address", where));
          source.send_read(8'(numbers[1]), gap);
          gap = 0;
        end
        "data": begin
          if (words.size() < 5 || !parse_blocks(words, 4, blocks))
            fail($sformatf("%s: bad data line", where));
          source.send_data(int'(numbers[1]), int'(numbers[2]), numbers[3][0], blocks, gap);
          gap = 0;
        end
        "header": begin
          if (words.size() != 8)
            fail($sformatf("%s: header takes seven values", where));
          source.push_flit(numbers[1][0], header_flit(4'(numbers[2]), int'(numbers[3]), int'(numbers[4]),
                                                      numbers[5][0], 8'(numbers[6]), 32'(numbers[7])), gap);
          gap = 0;
        end
        "payload": begin
          if (words.size() != 4 || !parse_number(words[1], numbers[1]) || !parse_block(words[2], block) ||
              !parse_block(words[3], block_b))
            fail($sformatf("%s: bad payload line", where));
          source.push_flit(numbers[1][0], payload_flit(block, block_b), gap);
          gap = 0;
        end
        "gap": begin
          if (words.size() != 2)
            fail($sformatf("%s: gap takes one value", where));
          gap = int'(numbers[1]);
        end
        "wait": begin
          if (words.size() != 2)
            fail($sformatf("%s: wait takes one value", where));
          wait_source();
          wait_cycles(int'(numbers[1]));
        end
        "drain": begin
          if (words.size() != 1)
            fail($sformatf("%s: drain takes no value", where));
          drain();
        end
        "ready": begin
          if (words.size() != 2)
            fail($sformatf("%s: ready takes one value", where));
          if (words[1] == "high")
            set_ready(READY_HIGH);
          else if (words[1] == "low")
            set_ready(READY_LOW);
          else if (parse_number(words[1], numbers[1]) && numbers[1] >= 0 && numbers[1] <= 100)
            set_ready(READY_RANDOM, int'(numbers[1]));
          else
            fail($sformatf("%s: bad ready mode", where));
        end
        "expect": begin
          wait_source();
          if (words.size() != 3 || !parse_number(words[1], numbers[1]) || numbers[1] < 0 ||
              numbers[1] >= BLOCKS || !parse_block(words[2], block))
            fail($sformatf("%s: bad expect line", where));
          if (model.results == 0)
            fail($sformatf("%s: no round has completed", where));
          if (model.last_result[numbers[1]] !== block)
            fail($sformatf("%s: model result block %0d is %s", where, numbers[1],
                           block_text(model.last_result[numbers[1]])));
        end
        "check": begin
          wait_source();
          if (words.size() != 3)
            fail($sformatf("%s: check takes an address and a value", where));
          if (numbers[1] == REG_SATURATIONS) begin
            model.saturation_range(cycle, low, high);
          end else if (numbers[1] == REG_WORKER_COUNT) begin
            high = model.worker_count;
            low = high;
          end else if (numbers[1] >= REG_DATA_ACCEPTED && numbers[1] <= REG_ABORTS) begin
            high = model.counters[numbers[1] - REG_DATA_ACCEPTED];
            low = high;
          end else begin
            fail($sformatf("%s: check of an address without a value", where));
          end
          if (numbers[2] < low || numbers[2] > high)
            fail($sformatf("%s: model register 0x%02h is %0d..%0d", where, numbers[1], low, high));
        end
        default:
          fail($sformatf("%s: unknown command %s", where, words[0]));
      endcase
    end
    $fclose(file);
    drain();
    $display("case %s: %0d lines", path, line_number);
  endtask

  // Figures
  task automatic measured_window();
    window_edges = 0;
    window_flits = 0;
    window_open = 1;
    wait_source();
    window_open = 0;
  endtask

  task automatic print_figures();
    if (latency_count == 0)
      fail("no contention-free result to measure");
    if (window_edges == 0)
      fail("no throughput window");
    $display("FIGURE ingress_flits_per_kcycle %0d", window_flits * 1000 / window_edges);
    $display("FIGURE lanes %0d", LANES_PER_SLICE);
    $display("FIGURE result_latency_cycles %0d", latency_max);
    if (window_flits != window_edges)
      fail($sformatf("%0d flits accepted in %0d offered cycles", window_flits, window_edges));
  endtask

  // Tests
  task automatic test_workload();
    source.send_read(REG_WORKER_COUNT);
    drain();
    source.send_rounds(37, 12, 100);
    measured_window();
    drain();
    source.read_counters();
    drain();

    // Slices: write-hold register, zero detect and block shift
    source.set_count(4);
    source.send_interleaved(160, 70, 6);
    source.read_counters();
    drain();
    source.set_count(1);
    source.send_single_bits(80);
    drain();
    source.set_count(3);
    source.send_shift_sweep(81);
    source.send_zero_and_saturation(82);
    source.read_counters();
    drain();
    print_figures();
  endtask

  task automatic test_workers1();
    source.set_count(1);
    source.read_counters();
    drain();
    for (int index = 0; index < 240; index++)
      source.send_member(index < 200 ? 5 : 5 + index % 3, random_blocks(30 + index % 50, 4, 4));
    measured_window();
    drain();
    source.read_counters();
    drain();
    print_figures();
  endtask

  task automatic test_gaps();
    int counts[4] = '{2, 3, 64, 1};
    foreach (counts[index]) begin
      source.set_count(counts[index]);
      for (int packet = 0; packet < (counts[index] == 64 ? 70 : 48); packet++)
        source.send_member(9 + index, random_blocks(90, 3, 4), packet % 3);
      source.read_counters(1);
      drain();
    end

    // Gaps inside packets too
    source.set_count(4);
    source.send_rounds(20, 6, 40, 50, 2, 40);
    source.read_counters(2);
    drain();
  endtask

  task automatic test_random();
    int counts[6] = '{3, 1, 5, 64, 2, 8};
    traffic_t traffic;
    foreach (counts[index]) begin
      source.set_count(counts[index]);
      traffic = plain_traffic(index % 3 + 2);
      traffic.gap_percent = 30;
      traffic.longest_gap = 3;
      traffic.duplicate_percent = 8;
      traffic.range_percent = 6;
      traffic.stale_percent = 8;
      traffic.control_percent = 4;
      traffic.broken_percent = 2;
      traffic.noise_percent = 20;
      traffic.odd_percent = 10;
      source.random_traffic(counts[index] == 64 ? 260 : 110, traffic);
      source.read_counters();
    end
    drain();
  endtask

  task automatic test_control();
    int unknown[7] = '{0, 4, 7, 9, 10, 12, 15};
    int unused[7] = '{3, 15, 24, 25, 32, 128, 255};
    traffic_t traffic = plain_traffic(3);
    source.read_counters();
    source.set_count(2);
    source.read_counters();

    // Consecutive completions with reads between
    for (int slot = 0; slot < 6; slot++) begin
      source.send_member(slot, random_blocks(50 + slot, 2));
      source.send_member(slot, random_blocks(50 + slot, 2));
      source.send_read(REG_RESULTS_SENT);
      source.send_read(REG_DATA_ACCEPTED);
    end
    for (int slot = 0; slot < 6; slot++) begin
      source.send_member(slot, random_blocks(70, 2));
      source.send_read(8'(REG_DATA_ACCEPTED + slot));
      source.send_member(slot, random_blocks(70, 2));
    end
    source.read_counters();
    drain();

    // Counter clear between and right after completions
    source.send_write(REG_COUNTER_CLEAR, 0);
    source.read_counters();
    source.send_read(REG_COUNTER_CLEAR);
    source.send_data(1, 0, source.worker_round[1], random_blocks(20, 2));
    source.send_data(1, 0, source.worker_round[1], random_blocks(20, 2));
    source.send_data(1, 1, source.worker_round[1], random_blocks(20, 2));
    source.worker_round[1] = !source.worker_round[1];
    source.send_write(REG_COUNTER_CLEAR, 32'hffff_ffff);
    source.read_counters();
    drain();

    // Unknown types, each with trailing flits that ingress must skip
    foreach (unknown[index]) begin
      source.push_flit(1'b1, header_flit(4'(unknown[index]), 3, 1, 1'b0, 8'h10, 32'd5));
      repeat (index % 3)
        source.push_flit(1'b0, random_flit());
    end
    source.read_counters();

    // Unused and read-only addresses
    foreach (unused[index]) begin
      source.send_write(8'(unused[index]), 32'd7);
      source.send_read(8'(unused[index]));
    end
    for (int address = REG_DATA_ACCEPTED; address <= REG_STALE; address++)
      source.send_write(8'(address), 32'd99);
    source.read_counters();

    // Worker counts outside 1 to 64 are ignored
    source.send_write(REG_WORKER_COUNT, 0);
    source.send_read(REG_WORKER_COUNT);
    source.send_write(REG_WORKER_COUNT, 65);
    source.send_read(REG_WORKER_COUNT);
    source.send_write(REG_WORKER_COUNT, 127);
    source.send_read(REG_WORKER_COUNT);
    source.send_member(2, random_blocks(10, 2));
    source.send_member(2, random_blocks(10, 2));
    source.read_counters();
    drain();

    // Valid counts read back
    source.set_count(64);
    source.send_read(REG_WORKER_COUNT);
    source.set_count(1);
    source.send_read(REG_WORKER_COUNT);
    source.set_count(33);
    source.send_read(REG_WORKER_COUNT);
    drain();

    // A mix of everything at count 33
    traffic.control_percent = 25;
    traffic.duplicate_percent = 10;
    traffic.range_percent = 10;
    traffic.gap_percent = 10;
    traffic.longest_gap = 2;
    source.random_traffic(150, traffic);
    source.read_counters();
    drain();

    // Every counter past 128
    source.set_count(2);
    for (int index = 0; index < 130; index++) begin
      source.push_flit(1'b1, header_flit(4'd5, 0, 0, 1'b0, 8'd0, 32'd0));
      source.send_write(8'h40, 32'd0);
      source.push_flit(1'b0, random_flit());
    end
    source.send_data(60, 0, 1'b0, random_blocks(30, 2));
    for (int index = 0; index < 130; index++) begin
      source.send_data(60, 0, 1'b0, random_blocks(30, 2));
      source.send_data(60, 2 + index % 62, 1'b0, random_blocks(30, 2));
    end
    source.send_data(60, 1, 1'b0, random_blocks(30, 2));
    for (int index = 0; index < 130; index++)
      source.send_data(60, index % 2, 1'b0, random_blocks(30, 2));
    for (int index = 0; index < 17; index++)
      source.send_pair(61, fill_block(255, 127), fill_block(255, 127 - index));
    source.read_counters();
    drain();
    wait_cycles(2 * SATURATION_WINDOW);
    source.send_read(REG_SATURATIONS);
    drain();
  endtask

  task automatic test_backpressure();
    traffic_t traffic = plain_traffic(4);
    traffic.control_percent = 15;
    traffic.gap_percent = 20;
    traffic.longest_gap = 2;

    // Random out_ready
    source.set_count(2);
    set_ready(READY_RANDOM, 60);
    source.random_traffic(120, traffic);
    wait_source();
    set_ready(READY_RANDOM, 20);
    source.random_traffic(60, traffic);
    wait_source();
    set_ready(READY_RANDOM, 90);
    source.random_traffic(80, traffic);
    drain();

    // Held low until in_ready falls, then released
    for (int trial = 0; trial < 3; trial++) begin
      longint start;
      set_ready(READY_HIGH);
      wait_cycles(DRAIN_CYCLES);
      source.set_count(trial == 0 ? 1 : 2);
      wait_source();
      set_ready(READY_LOW);
      for (int index = 0; index < 20; index++) begin
        source.send_member(40 + index % 4, random_blocks(64, 2));
        if (index % 5 == 4)
          source.read_counters();
      end
      start = cycle;
      while (in_ready) begin
        @(negedge live_clk);
        if (cycle - start > 200)
          fail("in_ready never fell with out_ready held low");
      end
      wait_cycles(40 + 30 * trial);
      set_ready(READY_HIGH);
      wait_in_ready(200);

      // Full rate afterwards
      expect_ready_high = 1;
      for (int index = 0; index < 24; index++)
        source.send_member(50 + index % 3, random_blocks(80, 2));
      measured_window();
      drain();
      expect_ready_high = 0;
      if (window_flits != window_edges)
        fail("ingress below one flit per cycle after the FIFO drained");
    end
    if (recoveries == 0)
      fail("no FIFO drain was seen");

    // Slow and bursty scheduler
    set_ready(READY_RANDOM, 5);
    source.random_traffic(40, traffic);
    wait_cycles(300);
    set_ready(READY_RANDOM, 50);
    drain();
  endtask

  task automatic test_exponents();
    int values[8] = '{1, -1, 2, -2, 127, -128, 3, 64};
    blocks_t blocks;
    blocks_t rounds[$];
    block_t block;

    // Exponents 0 to 8, one worker
    source.set_count(1);
    for (int exponent = 0; exponent <= 8; exponent++) begin
      for (int index = 0; index < BLOCKS; index++) begin
        block = '0;
        block.exponent = 8'(exponent);
        block.mantissa[index] = 8'(values[index]);
        block.mantissa[31 - index] = 8'(values[(index + exponent) % 8]);
        blocks[index] = block;
      end
      source.send_member(exponent, blocks);
    end
    source.send_member(9, same_blocks(fill_block(255, 127)));
    source.send_member(9, same_blocks(fill_block(255, -128)));
    source.send_member(9, same_blocks(fill_block(0, -128)));
    source.send_member(9, same_blocks(lane_block(0, 1)));
    model_result(0, lane_block(0, 1), "one at exponent 0");
    drain();

    // Pairs at low exponents, saturation at 255, wide differences
    source.set_count(2);
    for (int exponent = 0; exponent <= 8; exponent++)
      source.send_pair(10, lane_block(exponent, 1, -3), lane_block(8 - exponent, 100, 1));
    source.send_pair(11, lane_block(255, 127, 10), lane_block(255, 127, 10));
    model_result(0, lane_block(255, 127, 20), "saturation");
    source.send_pair(11, fill_block(255, -128), fill_block(255, -128));
    source.send_pair(11, fill_block(255, 127), fill_block(254, 127));
    source.send_pair(11, fill_block(255, 100), fill_block(255, -100));
    foreach (values[index]) begin
      int difference = 13 + index;
      source.send_pair(12, fill_block(200, 100), lane_block(200 - difference, 127, -128));
      source.send_pair(12, lane_block(200 - difference, 127, -128), fill_block(200, 100));
    end
    source.send_pair(12, fill_block(255, 1), fill_block(0, 127));
    source.send_pair(12, fill_block(0, -1), fill_block(255, -1));
    drain();
    wait_cycles(2 * SATURATION_WINDOW);
    source.send_read(REG_SATURATIONS);

    // Zero blocks at high exponents, in both orders
    source.send_pair(13, fill_block(10, 100), fill_block(200, 0));
    model_result(0, fill_block(10, 100), "zero block second");
    source.send_pair(13, fill_block(255, 0), fill_block(10, 100));
    model_result(1, fill_block(10, 100), "zero block first");
    source.send_pair(13, fill_block(255, 0), fill_block(255, 0));
    model_result(0, fill_block(0, 0), "two zero blocks");

    // Worked example of the specification
    source.send_pair(14, fill_block(10, 100), lane_block(12, 3));
    block = fill_block(10, 100);
    block.mantissa[0] = 8'd112;
    model_result(0, block, "worked example");
    drain();

    // Exact cancellation followed by a small block, and near full scale
    source.set_count(3);
    rounds = '{same_blocks(fill_block(100, 50)), same_blocks(fill_block(100, -50)),
               same_blocks(lane_block(3, 1, -1))};
    source.send_round(15, rounds);
    model_result(0, lane_block(0, 8, -8), "cancellation");
    for (int offset = 0; offset < 9; offset++) begin
      rounds = '{same_blocks(lane_block(10, 127, -100)), same_blocks(lane_block(2, 127, -127)),
                 same_blocks(lane_block(2, 61 - offset, offset - 61))};
      source.send_round(16, rounds);
      if (offset == 0)
        model_result(0, lane_block(11, 64, -50), "near full scale");
    end
    drain();

    // Many workers at scattered exponents
    source.set_count(8);
    for (int round = 0; round < 48; round++) begin
      for (int index = 0; index < BLOCKS; index++)
        blocks[index] = random_block($urandom_range(1) ? $urandom_range(20) : $urandom_range(255, 230),
                                     $urandom_range(1) ? 127 : 3);
      source.send_member(17, blocks);
    end
    source.read_counters();
    drain();
  endtask

  task automatic test_reset();
    traffic_t traffic = plain_traffic(3);
    traffic.gap_percent = 20;
    traffic.longest_gap = 2;
    traffic.control_percent = 5;
    traffic.duplicate_percent = 5;

    // In mid-traffic, shortest reset
    source.set_count(2);
    source.random_traffic(60, traffic);
    wait_cycles(300);
    pulse_reset(4);
    wait_in_ready();
    source.queue.delete();
    source.send_read(REG_WORKER_COUNT);
    drain();

    // Input packet half sent
    source.set_count(2);
    source.send_data(30, 0, 1'b0, random_blocks(40, 2));
    source.push_flit(1'b1, header_flit(TYPE_DATA, 30, 1, 1'b0, 8'd0, 32'd0));
    source.push_flit(1'b0, random_flit());
    source.push_flit(1'b0, random_flit());
    source.push_flit(1'b0, random_flit(), 40);
    source.push_flit(1'b0, random_flit());
    wait_accepted(9);
    pulse_reset(5);
    wait_in_ready();
    source.send_read(REG_FRAMING_ERRORS);
    source.send_read(REG_DATA_ACCEPTED);
    source.set_count(2);
    source.send_data(30, 1, 1'b0, random_blocks(40, 2));
    source.send_data(30, 0, 1'b0, random_blocks(40, 2));
    source.read_counters();
    drain();

    // Output result packet half sent
    source.set_count(1);
    source.send_data(31, 0, 1'b0, random_blocks(50, 2));
    while (result_remaining != 2)
      @(negedge live_clk);
    set_ready(READY_LOW);
    wait_cycles(3);
    pulse_reset(6);
    set_ready(READY_HIGH);
    wait_in_ready();
    source.set_count(1);
    source.send_data(31, 0, 1'b1, random_blocks(50, 2));
    source.read_counters();
    drain();

    // Flits in the FIFO at reset, then a transfer offered in the first cycle after it
    source.set_count(1);
    drain();
    set_ready(READY_LOW);
    for (int index = 0; index < 8; index++) begin
      source.send_data(32, 0, index % 2, random_blocks(60, 2));
      source.send_read(REG_RESULTS_SENT);
    end
    wait_cycles(60);
    rst_n = 1'b0;
    wait_cycles(3);
    set_ready(READY_HIGH);
    source.set_count(1);
    source.send_data(33, 0, 1'b1, random_blocks(60, 2));
    source.send_read(REG_DATA_ACCEPTED);
    wait_cycles(5);
    rst_n = 1'b1;
    wait_in_ready();
    drain();

    // During the sweep of a WORKER_COUNT write, with a long reset
    source.set_count(5);
    wait_cycles(50);
    pulse_reset(20);
    wait_in_ready();
    source.read_counters();
    drain();

    // At scattered points of busy traffic
    for (int trial = 0; trial < 10; trial++) begin
      source.set_count(1 + trial % 3);
      wait_source();
      wait_cycles(4);
      wait_in_ready();
      set_ready(trial % 2 ? READY_RANDOM : READY_HIGH, 70);
      source.random_traffic(30, traffic);
      wait_cycles(20 + $urandom_range(60));
      pulse_reset(4 + trial % 3);
      set_ready(READY_HIGH);
      source.queue.delete();
      wait_in_ready();
    end

    // Mid-traffic again, with back-pressure
    source.set_count(3);
    set_ready(READY_RANDOM, 50);
    source.random_traffic(50, traffic);
    wait_cycles(100);
    pulse_reset(4);
    set_ready(READY_HIGH);
    wait_in_ready();
    source.queue.delete();
    source.random_traffic(40, traffic);
    source.read_counters();
    drain();
  endtask

  task automatic test_count_write();
    traffic_t traffic = plain_traffic(2);

    // Header accepted in the cycle after the write
    source.set_count(3);
    source.send_data(9, 0, 1'b0, random_blocks(30, 2));
    source.send_data(9, 1, 1'b0, random_blocks(30, 2));
    source.read_counters();
    drain();
    source.set_count(2);
    source.send_data(9, 0, 1'b0, random_blocks(31, 2));
    source.send_data(9, 1, 1'b0, random_blocks(31, 2));
    source.read_counters();
    drain();
    if (header_after_write == 0)
      $display("note: the header after the WORKER_COUNT write waited for in_ready");

    // A worker that the new count puts out of range
    source.set_count(64);
    source.send_data(10, 5, 1'b0, random_blocks(30, 2));
    source.send_data(10, 60, 1'b0, random_blocks(30, 2));
    source.set_count(4);
    source.send_data(10, 5, 1'b0, random_blocks(30, 2));
    for (int worker = 0; worker < 4; worker++)
      source.send_data(10, worker, 1'b0, random_blocks(30, 2));
    source.read_counters();
    drain();

    // A read, a clear and another write right after the write
    source.set_count(6);
    source.send_read(REG_WORKER_COUNT);
    source.set_count(7);
    source.send_write(REG_COUNTER_CLEAR, 0);
    source.send_read(REG_WORKER_COUNT);
    source.read_counters();
    drain();

    // The last completed round is forgotten
    source.set_count(2);
    source.send_data(11, 0, 1'b0, random_blocks(30, 2));
    source.send_data(11, 1, 1'b0, random_blocks(30, 2));
    source.send_data(11, 1, 1'b0, random_blocks(30, 2));
    source.set_count(2);
    source.send_data(11, 1, 1'b0, random_blocks(30, 2));
    source.send_data(11, 0, 1'b0, random_blocks(30, 2));
    source.read_counters();
    drain();

    // Ignored writes start no sweep
    source.send_write(REG_WORKER_COUNT, 0);
    source.send_data(12, 0, 1'b1, random_blocks(30, 2));
    source.send_write(REG_WORKER_COUNT, 100);
    source.send_data(12, 1, 1'b1, random_blocks(30, 2));
    source.read_counters();
    drain();

    // Writes among traffic
    traffic.control_percent = 8;
    traffic.count_percent = 60;
    traffic.gap_percent = 10;
    traffic.longest_gap = 2;
    source.random_traffic(120, traffic);
    source.read_counters();
    drain();
  endtask

  task automatic test_framing();
    blocks_t blocks = random_blocks(50, 2);
    traffic_t traffic = plain_traffic(3);

    // Truncated packets, at every length
    source.set_count(2);
    for (int flits = 1; flits <= 4; flits++) begin
      source.send_data(20, 0, 1'b0, blocks, 0, 0, 0, flits);
      source.send_read(REG_FRAMING_ERRORS);
    end
    source.read_counters();

    // Truncated packet from the last worker of a round, then its full packet
    source.send_data(21, 0, 1'b0, random_blocks(50, 2));
    source.send_data(21, 1, 1'b0, random_blocks(50, 2), 0, 0, 0, 4);
    source.send_data(21, 1, 1'b0, random_blocks(50, 2));
    source.read_counters();

    // Truncated duplicate
    source.send_data(22, 0, 1'b0, random_blocks(50, 2));
    source.send_data(22, 0, 1'b0, random_blocks(50, 2), 0, 0, 0, 3);
    source.send_data(22, 1, 1'b0, random_blocks(50, 2));
    source.read_counters();

    // Packets broken by a read, a write and an unknown type
    source.send_data(23, 0, 1'b0, random_blocks(50, 2), 0, 0, 0, 3);
    source.send_read(REG_DATA_ACCEPTED);
    source.send_data(23, 0, 1'b0, random_blocks(50, 2), 0, 0, 0, 2);
    source.send_write(REG_COUNTER_CLEAR, 0);
    source.send_data(23, 0, 1'b0, random_blocks(50, 2), 0, 0, 0, 4);
    source.push_flit(1'b1, header_flit(4'd6, 0, 0, 1'b0, 8'd0, 32'd0));
    source.read_counters();

    // Stray flits without in_sop, after a packet, a read and an unknown type
    source.send_data(24, 0, 1'b0, random_blocks(50, 2));
    repeat (3)
      source.push_flit(1'b0, random_flit());
    source.send_read(REG_FRAMING_ERRORS);
    source.push_flit(1'b0, header_flit(TYPE_READ, 0, 0, 1'b0, REG_DATA_ACCEPTED, 32'd0));
    source.send_read(REG_FRAMING_ERRORS);
    source.push_flit(1'b1, header_flit(4'd0, 0, 0, 1'b0, 8'd0, 32'd0));
    source.push_flit(1'b0, header_flit(TYPE_READ, 0, 0, 1'b0, REG_DATA_ACCEPTED, 32'd0));
    source.push_flit(1'b0, random_flit());
    source.read_counters();
    drain();

    // Header right after reset without in_sop
    pulse_reset(6);
    blocks = random_blocks(50, 2);
    source.push_flit(1'b0, header_flit(TYPE_WRITE, 0, 0, 1'b0, REG_WORKER_COUNT, 32'd1));
    source.push_flit(1'b0, header_flit(TYPE_DATA, 25, 0, 1'b0, 8'd0, 32'd0));
    for (int index = 0; index < 4; index++)
      source.push_flit(1'b0, payload_flit(blocks[2 * index], blocks[2 * index + 1]));
    source.read_counters();
    drain();

    // Random traffic with broken packets and gaps
    traffic.broken_percent = 25;
    traffic.control_percent = 10;
    traffic.gap_percent = 30;
    traffic.longest_gap = 3;
    source.set_count(3);
    source.random_traffic(90, traffic);
    source.read_counters();
    drain();
  endtask

  // The clock multiplexer is switched only with both clocks stopped, and a
  // reset follows. With scan_en low, every register captures its functional
  // input at scan_clk, so the engine works as usual at 10 ns.
  task automatic clock_switch(bit scan);
    drain();
    wait_cycles(4);
    clock_enable = 0;
    scan_clock_enable = 0;
    #20ns;
    test_mode = scan;
    rst_n = 1'b0;
    #20ns;
    clock_enable = !scan;
    scan_clock_enable = scan;
    wait_cycles(6);
    rst_n = 1'b1;
    source.forget();
    wait_in_ready();
  endtask

  task automatic clock_switch_traffic();
    traffic_t traffic = plain_traffic(2);
    traffic.control_percent = 10;
    traffic.duplicate_percent = 5;
    traffic.gap_percent = 20;
    traffic.longest_gap = 2;
    source.set_count(2);
    source.random_traffic(30, traffic);
    source.read_counters();
    set_ready(READY_RANDOM, 60);
    source.random_traffic(20, traffic);
    set_ready(READY_HIGH);
    drain();
  endtask

  task automatic test_cases();
    string indexes[2] = '{"tests/cases/index", "tests/cases/index_abort"};
    int file;
    int listed = 0;
    string line;
    string path;
    words_t words;

    // One file alone
    if ($value$plusargs("case=%s", path)) begin
      run_case_file(path);
      return;
    end

    foreach (indexes[which]) begin
      file = $fopen(indexes[which], "r");
      if (file == 0)
        fail($sformatf("%s cannot be opened", indexes[which]));
      listed = 0;
      while (!$feof(file)) begin
        line = "";
        if ($fgets(line, file) == 0)
          break;
        words = split_words(line);
        if (words.size() == 0)
          continue;
        if (words.size() != 1)
          fail($sformatf("%s: bad line %s", indexes[which], line));
        run_case_file({"tests/cases/", words[0]});
        listed++;
        pulse_reset(6);
        wait_in_ready();
      end
      $fclose(file);
      if (listed == 0)
        fail($sformatf("no case file listed in %s", indexes[which]));
    end

    // On scan_clk for a while, then on clk again
    clock_switch(1);
    clock_switch_traffic();
    clock_switch(0);
    clock_switch_traffic();
  endtask

  task automatic test_mixed();
    int counts[5] = '{4, 2, 64, 6, 1};
    traffic_t traffic;
    foreach (counts[index]) begin
      source.set_count(counts[index]);
      traffic = plain_traffic(3);
      traffic.gap_percent = 25;
      traffic.longest_gap = 4;
      traffic.duplicate_percent = 6;
      traffic.range_percent = 6;
      traffic.stale_percent = 6;
      traffic.control_percent = 10;
      traffic.count_percent = 10;
      traffic.broken_percent = 4;
      traffic.noise_percent = 30;
      traffic.odd_percent = 15;
      set_ready(READY_RANDOM, 40 + 15 * index);
      source.random_traffic(counts[index] == 64 ? 200 : 90, traffic);
      if (index == 2) begin
        wait_cycles(60);
        pulse_reset(4);
        wait_in_ready();
      end
    end
    set_ready(READY_RANDOM, 70);
    source.read_counters();
    drain();
  endtask

  // Both parts of release 1.1's runs workers1 and gaps, each from a reset
  task automatic test_workers1_gaps();
    test_workers1();
    pulse_reset(6);
    wait_in_ready();
    test_gaps();
  endtask

  // Abort tests

  function automatic longint model_register(logic [7:0] address);
    longint low;
    longint high;
    if (address == REG_WORKER_COUNT)
      return model.worker_count;
    if (address == REG_SATURATIONS) begin
      model.saturation_range(cycle, low, high);
      return low == high ? high : -1;
    end
    if (address >= REG_DATA_ACCEPTED && address <= REG_ABORTS)
      return model.counters[address - REG_DATA_ACCEPTED];
    return 0;
  endfunction

  // The model after every flit so far must hold VALUE, and the engine's
  // response to the read that follows is compared with it
  task automatic expect_register(logic [7:0] address, longint value, string what);
    wait_source();
    if (model_register(address) != value)
      fail($sformatf("model %s: register 0x%02h is %0d, expected %0d", what, address, model_register(address),
                     value));
    source.send_read(address);
  endtask

  task automatic clear_counters();
    source.send_write(REG_COUNTER_CLEAR, 0);
    wait_source();
  endtask

  // WORKER_COUNT write, then full rate again once its sweep has ended
  task automatic set_count_steady(int value);
    expect_ready_high = 0;
    source.set_count(value);
    wait_source();
    wait_cycles(4);
    wait_in_ready();
    expect_ready_high = 1;
  endtask

  task automatic expect_header_after_abort(int mark, string what);
    wait_source();
    if (header_after_abort == mark)
      fail($sformatf("%s: no header was accepted in the cycle after a SLOT_ABORT", what));
  endtask

  task automatic abort_idle();
    // Slots without an open round
    expect_register(REG_ABORTS, 0, "after reset");
    source.send_abort(0);
    source.send_abort(127, 0, 0, '1);
    source.send_abort(5, 0, 1);
    source.send_read(REG_SLOT_ABORT);
    expect_register(REG_ABORTS, 3, "aborts of idle slots");
    source.read_counters();

    // A slot whose round has completed keeps it
    set_count_steady(1);
    clear_counters();
    source.send_worker(6, 0, random_blocks(30, 2));
    drain();
    source.send_abort(6);
    source.send_data(6, 0, !source.worker_round[6], random_blocks(30, 2));
    source.send_worker(6, 0, random_blocks(30, 2));
    expect_register(REG_STALE, 1, "stale after an abort of a completed slot");
    expect_register(REG_RESULTS_SENT, 2, "results around an abort of a completed slot");
    source.read_counters();
    drain();
  endtask

  task automatic abort_restart();
    blocks_t discarded = same_blocks(fill_block(30, 60));
    blocks_t base = same_blocks(fill_block(10, 100));
    blocks_t addend = same_blocks(lane_block(12, 3));
    blocks_t zero = same_blocks(fill_block(0, 0));
    block_t worked = fill_block(10, 100);
    bit round;
    worked.mantissa[0] = 8'd112;

    // The worked example, restarted after either worker's aborted packet
    set_count_steady(2);
    clear_counters();
    for (int worker = 0; worker < 2; worker++) begin
      int slot = 14 + worker;
      round = source.worker_round[slot];
      source.send_data(slot, worker, round, discarded);
      source.send_abort(slot);
      source.send_worker(slot, 0, base);
      source.send_worker(slot, 1, addend);
      model_result(0, worked, "restart after an abort");
    end
    expect_register(REG_DATA_ACCEPTED, 6, "restart");
    expect_register(REG_DUPLICATES, 0, "restart");
    expect_register(REG_RESULTS_SENT, 2, "restart");
    expect_register(REG_ABORTS, 2, "restart");

    // A saturated round is aborted, and its restart inherits no saturation
    set_count_steady(3);
    clear_counters();
    round = source.worker_round[16];
    source.send_data(16, 0, round, same_blocks(lane_block(255, 127, 10)));
    source.send_data(16, 1, round, same_blocks(lane_block(255, 127, 10)));
    source.send_abort(16);
    source.send_worker(16, 0, base);
    source.send_worker(16, 1, addend);
    source.send_worker(16, 2, zero);
    model_result(0, worked, "restart after a saturated round");
    drain();
    wait_cycles(2 * SATURATION_WINDOW);
    expect_register(REG_SATURATIONS, 0, "aborted saturated round");

    // The example of the specification: a late retransmission of the round
    // completed before the abort is stale, and the restart keeps its bit
    set_count_steady(4);
    clear_counters();
    for (int worker = 0; worker < 4; worker++)
      source.send_worker(17, worker, random_blocks(40, 2));
    round = source.worker_round[17];
    source.send_worker(17, 0, discarded);
    source.send_worker(17, 2, discarded);
    source.send_abort(17);
    source.send_data(17, 1, !round, random_blocks(40, 2));
    source.send_worker(17, 0, base);
    source.send_worker(17, 1, addend);
    source.send_worker(17, 2, zero);
    source.send_worker(17, 3, zero);
    model_result(0, worked, "restart after a late retransmission");
    if (model.last_round !== round)
      fail("model: the restart did not keep the aborted round's bit");
    expect_register(REG_STALE, 1, "late retransmission");
    expect_register(REG_RESULTS_SENT, 2, "late retransmission");
    expect_register(REG_DATA_ACCEPTED, 10, "late retransmission");
    source.read_counters();
    drain();
  endtask

  // Back-to-back packets for slots 44 and 45, with aborts of 44 among them
  task automatic abort_traffic();
    int after[7] = '{4, 9, 10, 17, 20, 20, 31};
    int rounds;
    int results;
    int mark;
    set_count_steady(3);
    rounds = source.rounds_completed;
    results = model.results;
    mark = header_after_abort;
    for (int packet = 0; packet < 48; packet++) begin
      source.send_member(44 + packet % 2, random_blocks(70, 2));
      foreach (after[index])
        if (after[index] == packet)
          source.send_abort(44);
    end
    measured_window();
    drain();
    if (model.results - results != source.rounds_completed - rounds)
      fail($sformatf("model: %0d results among aborts, the workers completed %0d rounds", model.results - results,
                     source.rounds_completed - rounds));
    expect_header_after_abort(mark, "back-to-back traffic");
    print_figures();
    source.read_counters();
    drain();
  endtask

  task automatic abort_neighbours();
    int gaps[9] = '{0, 1, 2, 3, 5, 8, 12, 17, 20};
    int mark = header_after_abort;
    set_count_steady(4);

    // Packets just before the abort are lost, the one just after opens a new round
    clear_counters();
    source.send_worker(50, 0, random_blocks(40, 2));
    source.send_worker(50, 1, random_blocks(40, 2));
    source.send_abort(50);
    source.send_worker(50, 1, random_blocks(40, 2));
    source.send_worker(50, 0, random_blocks(40, 2));
    source.send_worker(50, 2, random_blocks(40, 2));
    source.send_worker(50, 3, random_blocks(40, 2));
    expect_register(REG_DATA_ACCEPTED, 6, "packets around an abort");
    expect_register(REG_DUPLICATES, 0, "packets around an abort");
    expect_register(REG_RESULTS_SENT, 1, "packets around an abort");

    // Stale, duplicate and out-of-range packets just before the abort
    clear_counters();
    for (int worker = 0; worker < 4; worker++)
      source.send_worker(51, worker, random_blocks(40, 2));
    source.send_worker(51, 0, random_blocks(40, 2));
    source.send_data(51, 1, !source.worker_round[51], random_blocks(40, 2));
    source.send_abort(51);
    source.send_worker(51, 0, random_blocks(40, 2));
    source.send_data(51, 0, source.worker_round[51], random_blocks(40, 2));
    source.send_abort(51);
    source.send_data(51, 5, source.worker_round[51], random_blocks(40, 2));
    source.send_abort(51);
    expect_register(REG_STALE, 1, "dropped before an abort");
    expect_register(REG_DUPLICATES, 1, "dropped before an abort");
    expect_register(REG_OUT_OF_RANGE, 1, "dropped before an abort");
    expect_register(REG_DATA_ACCEPTED, 6, "dropped before an abort");

    // Stale, out-of-range and accepted packets just after the abort
    clear_counters();
    source.send_abort(51);
    source.send_data(51, 2, !source.worker_round[51], random_blocks(40, 2));
    source.send_abort(51);
    source.send_data(51, 7, source.worker_round[51], random_blocks(40, 2));
    source.send_abort(51);
    source.send_worker(51, 3, random_blocks(40, 2));
    source.send_worker(51, 0, random_blocks(40, 2));
    source.send_worker(51, 1, random_blocks(40, 2));
    source.send_worker(51, 2, random_blocks(40, 2));
    expect_register(REG_STALE, 1, "dropped after an abort");
    expect_register(REG_OUT_OF_RANGE, 1, "dropped after an abort");
    expect_register(REG_DATA_ACCEPTED, 4, "accepted after an abort");
    expect_register(REG_RESULTS_SENT, 1, "accepted after an abort");

    // The completing packet just before the abort, its result still in the engine
    clear_counters();
    foreach (gaps[index]) begin
      for (int worker = 0; worker < 4; worker++)
        source.send_worker(52, worker, random_blocks(40, 2));
      source.send_abort(52, gaps[index]);
      source.send_data(52, index % 4, !source.worker_round[52], random_blocks(40, 2));
    end
    expect_register(REG_RESULTS_SENT, 9, "completion before an abort");
    expect_register(REG_STALE, 9, "completion before an abort");
    expect_register(REG_ABORTS, 9, "completion before an abort");
    expect_header_after_abort(mark, "packets around an abort");
    source.read_counters();
    drain();
  endtask

  task automatic abort_counters();
    int mark = header_after_abort;
    set_count_steady(2);
    clear_counters();

    // Read just after
    source.send_worker(75, 0, random_blocks(20, 2));
    source.send_abort(75);
    source.send_read(REG_ABORTS);
    expect_register(REG_ABORTS, 1, "read just after an abort");

    // Clear just after, and abort just after a clear
    source.send_abort(75);
    source.send_write(REG_COUNTER_CLEAR, 0);
    source.send_read(REG_ABORTS);
    expect_register(REG_ABORTS, 0, "clear just after an abort");
    source.send_write(REG_COUNTER_CLEAR, 0);
    source.send_abort(75);
    source.send_read(REG_ABORTS);
    expect_register(REG_ABORTS, 1, "abort just after a clear");

    // Two back to back, for one slot and for two
    clear_counters();
    source.send_worker(76, 0, random_blocks(20, 2));
    source.send_worker(77, 0, random_blocks(20, 2));
    source.send_abort(76);
    source.send_abort(76);
    source.send_worker(76, 1, random_blocks(20, 2));
    source.send_abort(76);
    source.send_abort(77);
    source.send_worker(76, 1, random_blocks(20, 2));
    source.send_worker(77, 1, random_blocks(20, 2));
    source.send_worker(76, 0, random_blocks(20, 2));
    source.send_worker(77, 0, random_blocks(20, 2));
    expect_register(REG_ABORTS, 4, "back-to-back aborts");
    expect_register(REG_RESULTS_SENT, 2, "back-to-back aborts");
    expect_register(REG_DATA_ACCEPTED, 7, "back-to-back aborts");

    // Every kind of packet in the cycle after an abort
    clear_counters();
    source.send_worker(78, 0, random_blocks(20, 2));
    source.send_abort(78);
    source.send_read(REG_DATA_ACCEPTED);
    source.send_abort(78);
    source.push_flit(1'b1, header_flit(4'd12, 0, 0, 1'b0, 8'd0, 32'd0));
    source.send_abort(78);
    source.send_write(REG_WORKER_COUNT, 100);
    source.send_abort(78);
    source.send_worker(79, 0, random_blocks(20, 2));
    source.send_worker(79, 1, random_blocks(20, 2));
    expect_register(REG_ABORTS, 4, "packets after an abort");
    expect_register(REG_UNKNOWN_TYPES, 1, "packets after an abort");
    expect_register(REG_WORKER_COUNT, 2, "packets after an abort");
    expect_register(REG_RESULTS_SENT, 1, "packets after an abort");
    expect_header_after_abort(mark, "counters");
    source.read_counters();
    drain();
  endtask

  task automatic abort_framing();
    set_count_steady(2);

    // An abort that breaks the last worker's packet, at every length
    clear_counters();
    for (int flits = 1; flits <= 4; flits++) begin
      source.send_worker(90, 0, random_blocks(50, 2));
      source.send_data(90, 1, source.worker_round[90], random_blocks(50, 2), 0, 0, 0, flits);
      source.send_abort(90);
      source.send_worker(90, 1, random_blocks(50, 2));
      source.send_worker(90, 0, random_blocks(50, 2));
    end
    expect_register(REG_FRAMING_ERRORS, 4, "aborts that break packets");
    expect_register(REG_RESULTS_SENT, 4, "aborts that break packets");
    expect_register(REG_DATA_ACCEPTED, 12, "aborts that break packets");

    // An abort of another slot that breaks a packet
    clear_counters();
    source.send_worker(92, 0, random_blocks(50, 2));
    source.send_worker(91, 0, random_blocks(50, 2));
    source.send_data(91, 1, source.worker_round[91], random_blocks(50, 2), 0, 0, 0, 3);
    source.send_abort(92);
    source.send_worker(91, 1, random_blocks(50, 2));
    source.send_worker(92, 1, random_blocks(50, 2));
    source.send_worker(92, 0, random_blocks(50, 2));
    expect_register(REG_FRAMING_ERRORS, 1, "abort of another slot");
    expect_register(REG_RESULTS_SENT, 2, "abort of another slot");
    expect_register(REG_DATA_ACCEPTED, 5, "abort of another slot");

    // Without in_sop where a header is due it is dropped, and after an
    // unknown type it is taken
    clear_counters();
    source.send_worker(93, 0, random_blocks(50, 2));
    source.push_flit(1'b0, header_flit(TYPE_WRITE, 0, 0, 1'b0, REG_SLOT_ABORT, 32'd93));
    source.send_worker(93, 1, random_blocks(50, 2));
    source.send_worker(93, 0, random_blocks(50, 2));
    source.push_flit(1'b1, header_flit(4'd6, 0, 0, 1'b0, 8'd0, 32'd0));
    source.push_flit(1'b0, random_flit());
    source.send_abort(93);
    source.send_worker(93, 0, random_blocks(50, 2));
    source.send_worker(93, 1, random_blocks(50, 2));
    expect_register(REG_FRAMING_ERRORS, 1, "abort without in_sop");
    expect_register(REG_ABORTS, 1, "abort without in_sop");
    expect_register(REG_RESULTS_SENT, 2, "abort without in_sop");
    source.read_counters();
    drain();
  endtask

  task automatic abort_count_write();
    int after;
    expect_ready_high = 0;
    for (int order = 0; order < 2; order++) begin
      after = abort_after_write;
      source.set_count(2);
      drain();
      clear_counters();
      source.send_worker(70, 0, random_blocks(60, 2));
      source.send_worker(71, 0, random_blocks(60, 2));
      if (order == 0) begin
        source.set_count(3);
        source.send_abort(70);
      end else begin
        source.send_abort(70);
        source.set_count(3);
      end

      // The sweep forgets the last completed round, so the same bits are taken again
      if (order == 1) begin
        source.worker_round[70] = !source.worker_round[70];
        source.worker_round[71] = !source.worker_round[71];
      end
      for (int worker = 0; worker < 3; worker++) begin
        source.send_worker(70, (worker + 1) % 3, random_blocks(60, 2));
        source.send_worker(71, (worker + 1) % 3, random_blocks(60, 2));
      end
      if (order == 0) begin
        wait_source();
        if (abort_after_write == after)
          fail("no SLOT_ABORT was accepted in the cycle after a WORKER_COUNT write");
      end
      expect_register(REG_ABORTS, 1, "abort and WORKER_COUNT write");
      expect_register(REG_RESULTS_SENT, 2, "abort and WORKER_COUNT write");
      expect_register(REG_DATA_ACCEPTED, 8, "abort and WORKER_COUNT write");
      expect_register(REG_STALE, 0, "abort and WORKER_COUNT write");
      source.read_counters();
      drain();
    end

    // The sweep still clears every slot, with the abort in the cycle after
    // the write. Workers 0 of all slots contribute before and after it.
    source.set_count(2);
    drain();
    clear_counters();
    after = abort_after_write;
    for (int slot = 0; slot < SLOTS; slot++)
      source.send_worker(slot, 0, random_blocks(30, 2));
    source.set_count(3);
    source.send_abort(SLOTS - 1);
    for (int slot = 0; slot < SLOTS; slot++)
      source.send_worker(slot, 0, random_blocks(30, 2));
    wait_source();
    if (abort_after_write == after)
      fail("no SLOT_ABORT was accepted in the cycle after a WORKER_COUNT write");
    expect_register(REG_DUPLICATES, 0, "sweep after an abort");
    expect_register(REG_DATA_ACCEPTED, 2 * SLOTS, "sweep after an abort");
    source.read_counters();
    drain();
  endtask

  task automatic abort_backpressure();
    longint start;
    int waits;
    expect_ready_high = 0;

    // Results in the FIFO ahead of aborts of their slots
    for (int count = 1; count <= 2; count++) begin
      source.set_count(count);
      drain();
      wait_cycles(DRAIN_CYCLES);
      clear_counters();
      waits = abort_waits;
      set_ready(READY_LOW);
      if (count == 1) begin
        source.send_worker(60, 0, random_blocks(64, 2));
        source.send_abort(60);
        source.send_worker(61, 0, random_blocks(64, 2));
      end else begin
        source.send_worker(62, 0, random_blocks(64, 2));
        source.send_worker(63, 0, random_blocks(64, 2));
        source.send_worker(63, 1, random_blocks(64, 2));
        source.send_read(REG_RESULTS_SENT);
      end
      start = cycle;
      while (in_ready) begin
        @(negedge live_clk);
        if (cycle - start > 200)
          fail("in_ready never fell with out_ready held low");
      end

      // Aborts offered while in_ready is low, with results in the FIFO
      if (count == 1) begin
        source.send_abort(61);
        for (int index = 0; index < 14; index++) begin
          source.send_worker(60 + index % 2, 0, random_blocks(64, 2));
          source.send_abort(60 + index % 2);
        end
      end else begin
        source.send_abort(62);
        source.send_abort(63);
        source.send_worker(62, 1, random_blocks(64, 2));
        source.send_worker(62, 0, random_blocks(64, 2));
      end
      wait_cycles(40);
      set_ready(READY_HIGH);
      wait_in_ready(200);
      drain();
      if (abort_waits == waits)
        fail("no SLOT_ABORT waited at the pins while in_ready was low");
      expect_register(REG_RESULTS_SENT, count == 1 ? 16 : 2, "aborts under back-pressure");
      expect_register(REG_ABORTS, count == 1 ? 16 : 2, "aborts under back-pressure");
      drain();
    end
  endtask

  // rst_n falls at points from just before the abort is accepted to just
  // after its bitmap write
  task automatic abort_reset();
    expect_ready_high = 0;
    for (int trial = 0; trial < 8; trial++) begin
      source.set_count(2);
      wait_source();
      wait_cycles(4);
      wait_in_ready();
      source.send_worker(80, 0, random_blocks(40, 2));
      source.send_worker(81, 0, random_blocks(40, 2));
      source.send_abort(80);
      source.send_read(REG_ABORTS);
      source.send_worker(80, 1, random_blocks(40, 2));
      wait_accepted(7 + trial);
      rst_n = 1'b0;
      wait_cycles(4 + trial % 3);
      rst_n = 1'b1;
      source.forget();
      source.queue.delete();
      wait_in_ready();

      // Bitmaps swept and ABORTS cleared, whether or not the abort acted. An
      // abort still offered at the pins is taken after the reset and counts.
      source.send_data(80, 0, source.worker_round[80], random_blocks(40, 2));
      source.send_data(81, 0, source.worker_round[81], random_blocks(40, 2));
      wait_source();
      expect_register(REG_ABORTS, last_abort_cycle > reset_high_edge ? 1 : 0, "reset in mid-abort");
      expect_register(REG_DUPLICATES, 0, "reset in mid-abort");
      source.read_counters();
      drain();
    end

    // Every slot is swept, with the reset taking effect during the abort's write
    source.set_count(2);
    wait_source();
    wait_cycles(4);
    wait_in_ready();
    for (int slot = 0; slot < SLOTS; slot++)
      source.send_worker(slot, 0, random_blocks(30, 2));
    source.send_abort(SLOTS - 1);
    wait_accepted(5 * SLOTS);
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    source.forget();
    wait_in_ready();
    for (int slot = 0; slot < SLOTS; slot++)
      source.send_worker(slot, 0, random_blocks(30, 2));
    expect_register(REG_DUPLICATES, 0, "every slot after a reset in mid-abort");
    expect_register(REG_DATA_ACCEPTED, SLOTS, "every slot after a reset in mid-abort");
    source.read_counters();
    drain();
  endtask

  task automatic abort_random();
    int counts[3] = '{3, 1, 4};
    traffic_t traffic;
    expect_ready_high = 0;
    foreach (counts[index]) begin
      source.set_count(counts[index]);
      traffic = plain_traffic(3);
      traffic.abort_percent = 10;
      traffic.gap_percent = 25;
      traffic.longest_gap = 3;
      traffic.duplicate_percent = 6;
      traffic.range_percent = 6;
      traffic.stale_percent = 8;
      traffic.control_percent = 10;
      traffic.broken_percent = 4;
      traffic.noise_percent = 20;
      set_ready(index == 1 ? READY_HIGH : READY_RANDOM, 60);
      source.random_traffic(100, traffic);
      source.read_counters();
    end
    set_ready(READY_HIGH);
    drain();
  endtask

  task automatic test_abort();
    expect_ready_high = 1;
    abort_idle();
    abort_restart();
    abort_traffic();
    abort_neighbours();
    abort_counters();
    abort_framing();
    abort_count_write();
    abort_backpressure();
    abort_reset();
    abort_random();
  endtask

  // Run
  initial begin
    real period;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_sop = 1'b0;
    in_data = '0;
    out_ready = 1'b1;

    if ($value$plusargs("period_ns=%f", period))
      period_ns = period;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    $display("test %s, seed %0d, clock %0d ps", test_name, seed, period_ps);

    wait_cycles(8);
    rst_n = 1'b1;
    wait_in_ready(RESET_READY_LIMIT + 20);

    case (test_name)
      "workload": test_workload();
      "workers1": test_workers1();
      "gaps": test_gaps();
      "workers1_gaps": test_workers1_gaps();
      "random": test_random();
      "control": test_control();
      "backpressure": test_backpressure();
      "exponents": test_exponents();
      "reset": test_reset();
      "count_write": test_count_write();
      "framing": test_framing();
      "cases": test_cases();
      "mixed": test_mixed();
      "abort": test_abort();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    wait_cycles(40);
    if (model.expected.size() != 0 || source_busy())
      fail("traffic left over at the end");
    if (failed)
      $finish;
    $display("accepted %0d flits, sent %0d flits, %0d results, %0d cycles", accepted_flits, output_flits,
             results_seen, cycle);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog in time, for a stopped clock, at the scan clock's period
  initial begin
    #(cycle_limit * 10ns);
    fail("watchdog: time limit reached");
  end

endmodule
