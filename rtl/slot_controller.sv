// Slot controller: worker bitmaps, last completed rounds and the sweep
// The slot's bitmap is read while payload flit 0 of a data packet is in the input
// register, and the decision is registered in the next cycle and held until the packet
// completes. The bitmap is written back in the cycle after completion, cleared when the
// packet was the round's last, which also records the round bit. After reset and after
// every accepted worker-count write, a sweep writes zero to all 128 bitmaps. A slot
// abort writes zero to one slot's bitmap in the cycle after the abort.
module slot_controller
  import reduction_pkg::*;
(
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       scan_en,

  // Data packet
  input  logic       bitmap_read,
  input  logic       packet_complete,
  input  logic [6:0] header_slot,
  input  logic [5:0] header_worker,
  input  logic       header_round,

  // Configuration
  input  logic [6:0] worker_count,
  input  logic       count_write,
  input  logic       slot_abort,
  input  logic [6:0] abort_value,

  // Decision
  output logic       decision_stale,
  output logic       decision_out_of_range,
  output logic       decision_duplicate,
  output logic       decision_accepted,
  output logic       decision_first,
  output logic       decision_last,

  output logic       sweep_busy
);

  // Sweep
  logic [6:0] sweep_index;

  always_ff @(posedge clk) begin
    if (!core_rst_n || count_write) begin
      sweep_busy <= 1'b1;
      sweep_index <= '0;
    end else if (sweep_busy) begin
      sweep_busy <= sweep_index != 7'(SLOTS - 1);
      sweep_index <= sweep_index + 7'd1;
    end
  end

  // Slot abort
  //
  // The slot is taken from every flit, and only the cycle after an abort uses
  // it. The abort writes nothing during a sweep, which clears the slot anyway.
  logic       abort_pending;
  logic [6:0] abort_slot;
  logic       abort_write;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      abort_pending <= 1'b0;
    end else begin
      abort_pending <= slot_abort;
    end
  end

  always_ff @(posedge clk) begin
    abort_slot <= abort_value;
  end

  assign abort_write = abort_pending && !sweep_busy;

  // Bitmap SRAM
  //
  // A read, a write-back, an abort's write and a sweep write never meet: the
  // read is at payload flit 0, the write-back in the cycle after payload flit 3,
  // the abort's write in the cycle after the abort's header (at the earliest the
  // next packet's header cycle), and the sweep runs with in_ready low.
  logic               decision_pending;
  logic               write_back;
  logic [WORKERS-1:0] next_bitmap;
  logic [WORKERS-1:0] bitmap;
  logic               bitmap_enable;
  logic               bitmap_write;
  logic [6:0]         bitmap_address;
  logic [WORKERS-1:0] bitmap_data;

  assign bitmap_write = sweep_busy || write_back || abort_write;
  assign bitmap_enable = bitmap_write || bitmap_read;
  assign bitmap_address = abort_write ? abort_slot : sweep_busy ? sweep_index : header_slot;
  assign bitmap_data = sweep_busy || abort_write ? '0 : next_bitmap;

  bitmap_sram u_bitmap_sram (
    .clk(clk),
    .enable(bitmap_enable),
    .write(bitmap_write),
    .address(bitmap_address),
    .write_data(bitmap_data),
    .read_data(bitmap)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      decision_pending <= 1'b0;
      write_back <= 1'b0;
    end else begin
      decision_pending <= bitmap_read;
      write_back <= packet_complete && decision_accepted;
    end
  end

  // Last completed round of each slot
  logic [SLOTS-1:0] completed_valid;
  logic [SLOTS-1:0] completed_round;
  logic             record_round;

  assign record_round = write_back && decision_last;

  always_ff @(posedge clk) begin
    if (!core_rst_n || sweep_busy) begin
      completed_valid <= '0;
    end else if (record_round) begin
      completed_valid[header_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (record_round) begin
      completed_round[header_slot] <= header_round;
    end
  end

  // Workers below the count, as a thermometer code
  //
  // The mask is registered to keep the 64 compares out of the decision path. It
  // lags a count write by one cycle, and the sweep that follows every write
  // holds off decisions for much longer.
  logic [WORKERS-1:0] count_mask;

  always_ff @(posedge clk) begin
    for (int worker = 0; worker < WORKERS; worker++) begin
      count_mask[worker] <= worker_count > 7'(worker);
    end
  end

  // Decision
  logic [WORKERS-1:0] worker_bit;
  logic [WORKERS-1:0] other_workers;
  logic               stale;
  logic               out_of_range;
  logic               duplicate;
  logic               first;
  logic               last;

  assign worker_bit = WORKERS'(1) << header_worker;
  assign other_workers = count_mask & ~worker_bit;

  assign stale = completed_valid[header_slot] && completed_round[header_slot] == header_round;
  assign out_of_range = {1'b0, header_worker} >= worker_count;
  assign duplicate = bitmap[header_worker];
  assign first = bitmap == '0;
  assign last = bitmap == other_workers;

  always_ff @(posedge clk) begin
    if (decision_pending) begin
      decision_stale <= stale;
      decision_out_of_range <= !stale && out_of_range;
      decision_duplicate <= !stale && !out_of_range && duplicate;
      decision_accepted <= !stale && !out_of_range && !duplicate;
      decision_first <= first;
      decision_last <= last;
    end
  end

  logic bitmap_clk;

  clock_gate u_bitmap_gate (
    .clk(clk),
    .enable(decision_pending),
    .test_enable(scan_en),
    .gated_clk(bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    next_bitmap <= last ? '0 : bitmap | worker_bit;
  end

  // Checks start with the first reset, since the state before it is arbitrary
  bit checks_enabled = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      checks_enabled <= 1'b1;
    end
  end

  // SRAM port never sees two users at once
  always_ff @(posedge clk) begin
    if (checks_enabled && core_rst_n) begin
      assert (!(bitmap_read && bitmap_write));
      assert (!(write_back && sweep_busy));
      assert (!(abort_write && (bitmap_read || write_back)));
    end
  end

endmodule
