diff -uN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -51,8 +51,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=workers1",
-      "+test=gaps",
+      "+test=workers1_gaps",
       "+test=random +seed=1",
       "+test=control",
       "+test=backpressure",
@@ -61,7 +60,8 @@
       "+test=count_write",
       "+test=framing",
       "+test=cases",
-      "+test=mixed +seed=2"
+      "+test=mixed +seed=2",
+      "+test=abort"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/reduction_engine_tb.sv b/tb/reduction_engine_tb.sv
--- a/tb/reduction_engine_tb.sv
+++ b/tb/reduction_engine_tb.sv
@@ -26,6 +26,7 @@
     int broken_percent;
     int noise_percent;
     int odd_percent;
+    int abort_percent;
   } traffic_t;
 
   typedef string words_t[$];
@@ -134,6 +135,7 @@
     traffic.broken_percent = 0;
     traffic.noise_percent = 0;
     traffic.odd_percent = 0;
+    traffic.abort_percent = 0;
     return traffic;
   endfunction
 
@@ -297,6 +299,7 @@
     bit worker_round[SLOTS];
     logic [WORKERS-1:0] sent[SLOTS];
     bit completed_once[SLOTS];
+    int rounds_completed = 0;
 
     function new();
       foreach (worker_round[slot])
@@ -349,10 +352,19 @@
 
     function void read_counters(int gap = 0);
       send_read(REG_WORKER_COUNT, gap);
-      for (int address = REG_DATA_ACCEPTED; address <= REG_STALE; address++)
+      for (int address = REG_DATA_ACCEPTED; address <= REG_ABORTS; address++)
         send_read(8'(address));
     endfunction
 
+    // The open round of SLOT ends, and the workers restart it with the same round bit
+    function void send_abort(int slot, int gap = 0, bit noise = 0, logic [24:0] upper = '0);
+      flit_t header = header_flit(TYPE_WRITE, 0, 0, 1'b0, REG_SLOT_ABORT, {upper, 7'(slot)});
+      if (noise)
+        header = with_unnamed_bits(header);
+      push_flit(1'b1, header, gap);
+      sent[slot] = '0;
+    endfunction
+
     function void set_count(int value, int gap = 0);
       send_write(REG_WORKER_COUNT, value, gap);
       count_written(value);
@@ -362,14 +374,21 @@
     function void send_member(int slot, blocks_t blocks, int gap = 0, int inner_percent = 0,
                               int inner_longest = 0);
       int worker = $urandom_range(count - 1);
-      bit round = worker_round[slot];
       while (sent[slot][worker])
         worker = (worker + 1) % count;
+      send_worker(slot, worker, blocks, gap, inner_percent, inner_longest);
+    endfunction
+
+    // The packet of one given worker, in the open round
+    function void send_worker(int slot, int worker, blocks_t blocks, int gap = 0, int inner_percent = 0,
+                              int inner_longest = 0);
+      bit round = worker_round[slot];
       sent[slot][worker] = 1'b1;
       if (sent[slot] == ((count == WORKERS) ? '1 : (64'd1 << count) - 64'd1)) begin
         sent[slot] = '0;
         completed_once[slot] = 1;
         worker_round[slot] = !worker_round[slot];
+        rounds_completed++;
       end
       send_data(slot, worker, round, blocks, gap, inner_percent, inner_longest);
     endfunction
@@ -517,11 +536,11 @@
         else
           set_count(counts[$urandom_range(9)], gap);
       end else if (pick < 60) begin
-        send_read(8'($urandom_range(1) ? REG_DATA_ACCEPTED + $urandom_range(7) : $urandom_range(255)), gap);
+        send_read(8'($urandom_range(1) ? REG_DATA_ACCEPTED + $urandom_range(8) : $urandom_range(255)), gap);
       end else if (pick < 70) begin
         send_write(REG_COUNTER_CLEAR, $urandom, gap);
       end else if (pick < 80) begin
-        send_write(8'($urandom_range(255, 2)), $urandom, gap);
+        send_write(8'($urandom_range(255, 3)), $urandom, gap);
       end else if (pick < 90) begin
         push_flit(1'b1, with_unnamed_bits(header_flit(4'($urandom_range(1) ? $urandom_range(15, 4) : 0),
                                                          0, 0, 1'b0, 8'd0, 32'd0)), gap);
@@ -543,6 +562,10 @@
         flit_t header;
         blocks_t blocks = random_blocks(60 + 20 * (slot % 5), 3, traffic.odd_percent);
 
+        if (traffic.abort_percent > 0 && int'($urandom_range(99)) < traffic.abort_percent) begin
+          send_abort(slot, gap, $urandom_range(1), 25'($urandom));
+          continue;
+        end
         if (pick < traffic.control_percent) begin
           control_packet(traffic);
           continue;
@@ -613,6 +636,10 @@
   localparam int SWEEP_READY_LIMIT = 140;
   localparam int RESET_SWEEP_LOW = 125;
 
+  // An abort leaves in_ready as it is. Any fall in these cycles after one,
+  // with the FIFO drained and no sweep or reset, is taken as its doing.
+  localparam int ABORT_READY_CYCLES = 6;
+
   localparam int LANES_PER_SLICE = 32;
   localparam longint NEVER = 64'sd1 << 60;
 
@@ -715,6 +742,10 @@
   longint exempt_until = -NEVER;
   longint last_count_write = -NEVER;
   int header_after_write = 0;
+  longint last_abort_cycle = -NEVER;
+  int abort_after_write = 0;
+  int header_after_abort = 0;
+  int abort_waits = 0;
   int fifo_busy_edges = 0;
   longint out_ready_high_since = 0;
   bit recovery_pending = 0;
@@ -816,6 +847,10 @@
       must_high = !in_reset && cycle > exempt_until && out_ready_high_since + DRAIN_CYCLES <= cycle;
       if (in_ready === 1'bx || in_ready === 1'bz)
         fail("in_ready unknown");
+      if (!in_ready && !in_reset && cycle > last_abort_cycle && cycle <= last_abort_cycle + ABORT_READY_CYCLES &&
+          cycle > exempt_until && out_ready_high_since + DRAIN_CYCLES <= last_abort_cycle)
+        fail($sformatf("in_ready fell %0d cycles after the SLOT_ABORT accepted at cycle %0d",
+                       cycle - last_abort_cycle, last_abort_cycle));
       if (must_low && in_ready) begin
         if (fifo_busy_edges >= 2)
           fail($sformatf("in_ready high while the result FIFO holds flits (%0d due)", arrived));
@@ -853,6 +888,13 @@
         accepted_flits++;
         if (in_sop && cycle == last_count_write + 1)
           header_after_write++;
+        if (in_sop && cycle == last_abort_cycle + 1)
+          header_after_abort++;
+        if (model.aborted) begin
+          if (cycle == last_count_write + 1)
+            abort_after_write++;
+          last_abort_cycle = cycle;
+        end
         if (model.count_written) begin
           if (cycle + SWEEP_LOW_FIRST > sweep_low_to + 1)
             sweep_low_from = cycle + SWEEP_LOW_FIRST;
@@ -862,6 +904,9 @@
           last_count_write = cycle;
         end
       end
+      if (in_valid && !in_ready && !in_reset && in_sop && in_data[3:0] == TYPE_WRITE &&
+          in_data[31:24] == REG_SLOT_ABORT)
+        abort_waits++;
       if (window_open && in_valid) begin
         window_edges++;
         if (input_transfer)
@@ -1160,7 +1205,7 @@
           end else if (numbers[1] == REG_WORKER_COUNT) begin
             high = model.worker_count;
             low = high;
-          end else if (numbers[1] >= REG_DATA_ACCEPTED && numbers[1] <= REG_STALE) begin
+          end else if (numbers[1] >= REG_DATA_ACCEPTED && numbers[1] <= REG_ABORTS) begin
             high = model.counters[numbers[1] - REG_DATA_ACCEPTED];
             low = high;
           end else begin
@@ -1278,7 +1323,7 @@
 
   task automatic test_control();
     int unknown[7] = '{0, 4, 7, 9, 10, 12, 15};
-    int unused[6] = '{2, 15, 24, 32, 128, 255};
+    int unused[7] = '{3, 15, 24, 25, 32, 128, 255};
     traffic_t traffic = plain_traffic(3);
     source.read_counters();
     source.set_count(2);
@@ -1809,6 +1854,7 @@
   endtask
 
   task automatic test_cases();
+    string indexes[2] = '{"tests/cases/index", "tests/cases/index_abort"};
     int file;
     int listed = 0;
     string line;
@@ -1821,26 +1867,29 @@
       return;
     end
 
-    file = $fopen("tests/cases/index", "r");
-    if (file == 0)
-      fail("tests/cases/index cannot be opened");
-    while (!$feof(file)) begin
-      line = "";
-      if ($fgets(line, file) == 0)
-        break;
-      words = split_words(line);
-      if (words.size() == 0)
-        continue;
-      if (words.size() != 1)
-        fail($sformatf("tests/cases/index: bad line %s", line));
-      run_case_file({"tests/cases/", words[0]});
-      listed++;
-      pulse_reset(6);
-      wait_in_ready();
+    foreach (indexes[which]) begin
+      file = $fopen(indexes[which], "r");
+      if (file == 0)
+        fail($sformatf("%s cannot be opened", indexes[which]));
+      listed = 0;
+      while (!$feof(file)) begin
+        line = "";
+        if ($fgets(line, file) == 0)
+          break;
+        words = split_words(line);
+        if (words.size() == 0)
+          continue;
+        if (words.size() != 1)
+          fail($sformatf("%s: bad line %s", indexes[which], line));
+        run_case_file({"tests/cases/", words[0]});
+        listed++;
+        pulse_reset(6);
+        wait_in_ready();
+      end
+      $fclose(file);
+      if (listed == 0)
+        fail($sformatf("no case file listed in %s", indexes[which]));
     end
-    $fclose(file);
-    if (listed == 0)
-      fail("no case file listed");
 
     // On scan_clk for a while, then on clk again
     clock_switch(1);
@@ -1878,6 +1927,561 @@
     drain();
   endtask
 
+  // Both parts of release 1.1's runs workers1 and gaps, each from a reset
+  task automatic test_workers1_gaps();
+    test_workers1();
+    pulse_reset(6);
+    wait_in_ready();
+    test_gaps();
+  endtask
+
+  // Abort tests
+
+  function automatic longint model_register(logic [7:0] address);
+    longint low;
+    longint high;
+    if (address == REG_WORKER_COUNT)
+      return model.worker_count;
+    if (address == REG_SATURATIONS) begin
+      model.saturation_range(cycle, low, high);
+      return low == high ? high : -1;
+    end
+    if (address >= REG_DATA_ACCEPTED && address <= REG_ABORTS)
+      return model.counters[address - REG_DATA_ACCEPTED];
+    return 0;
+  endfunction
+
+  // The model after every flit so far must hold VALUE, and the engine's
+  // response to the read that follows is compared with it
+  task automatic expect_register(logic [7:0] address, longint value, string what);
+    wait_source();
+    if (model_register(address) != value)
+      fail($sformatf("model %s: register 0x%02h is %0d, expected %0d", what, address, model_register(address),
+                     value));
+    source.send_read(address);
+  endtask
+
+  task automatic clear_counters();
+    source.send_write(REG_COUNTER_CLEAR, 0);
+    wait_source();
+  endtask
+
+  // WORKER_COUNT write, then full rate again once its sweep has ended
+  task automatic set_count_steady(int value);
+    expect_ready_high = 0;
+    source.set_count(value);
+    wait_source();
+    wait_cycles(4);
+    wait_in_ready();
+    expect_ready_high = 1;
+  endtask
+
+  task automatic expect_header_after_abort(int mark, string what);
+    wait_source();
+    if (header_after_abort == mark)
+      fail($sformatf("%s: no header was accepted in the cycle after a SLOT_ABORT", what));
+  endtask
+
+  task automatic abort_idle();
+    // Slots without an open round
+    expect_register(REG_ABORTS, 0, "after reset");
+    source.send_abort(0);
+    source.send_abort(127, 0, 0, '1);
+    source.send_abort(5, 0, 1);
+    source.send_read(REG_SLOT_ABORT);
+    expect_register(REG_ABORTS, 3, "aborts of idle slots");
+    source.read_counters();
+
+    // A slot whose round has completed keeps it
+    set_count_steady(1);
+    clear_counters();
+    source.send_worker(6, 0, random_blocks(30, 2));
+    drain();
+    source.send_abort(6);
+    source.send_data(6, 0, !source.worker_round[6], random_blocks(30, 2));
+    source.send_worker(6, 0, random_blocks(30, 2));
+    expect_register(REG_STALE, 1, "stale after an abort of a completed slot");
+    expect_register(REG_RESULTS_SENT, 2, "results around an abort of a completed slot");
+    source.read_counters();
+    drain();
+  endtask
+
+  task automatic abort_restart();
+    blocks_t discarded = same_blocks(fill_block(30, 60));
+    blocks_t base = same_blocks(fill_block(10, 100));
+    blocks_t addend = same_blocks(lane_block(12, 3));
+    blocks_t zero = same_blocks(fill_block(0, 0));
+    block_t worked = fill_block(10, 100);
+    bit round;
+    worked.mantissa[0] = 8'd112;
+
+    // The worked example, restarted after either worker's aborted packet
+    set_count_steady(2);
+    clear_counters();
+    for (int worker = 0; worker < 2; worker++) begin
+      int slot = 14 + worker;
+      round = source.worker_round[slot];
+      source.send_data(slot, worker, round, discarded);
+      source.send_abort(slot);
+      source.send_worker(slot, 0, base);
+      source.send_worker(slot, 1, addend);
+      model_result(0, worked, "restart after an abort");
+    end
+    expect_register(REG_DATA_ACCEPTED, 6, "restart");
+    expect_register(REG_DUPLICATES, 0, "restart");
+    expect_register(REG_RESULTS_SENT, 2, "restart");
+    expect_register(REG_ABORTS, 2, "restart");
+
+    // A saturated round is aborted, and its restart inherits no saturation
+    set_count_steady(3);
+    clear_counters();
+    round = source.worker_round[16];
+    source.send_data(16, 0, round, same_blocks(lane_block(255, 127, 10)));
+    source.send_data(16, 1, round, same_blocks(lane_block(255, 127, 10)));
+    source.send_abort(16);
+    source.send_worker(16, 0, base);
+    source.send_worker(16, 1, addend);
+    source.send_worker(16, 2, zero);
+    model_result(0, worked, "restart after a saturated round");
+    drain();
+    wait_cycles(2 * SATURATION_WINDOW);
+    expect_register(REG_SATURATIONS, 0, "aborted saturated round");
+
+    // The example of the specification: a late retransmission of the round
+    // completed before the abort is stale, and the restart keeps its bit
+    set_count_steady(4);
+    clear_counters();
+    for (int worker = 0; worker < 4; worker++)
+      source.send_worker(17, worker, random_blocks(40, 2));
+    round = source.worker_round[17];
+    source.send_worker(17, 0, discarded);
+    source.send_worker(17, 2, discarded);
+    source.send_abort(17);
+    source.send_data(17, 1, !round, random_blocks(40, 2));
+    source.send_worker(17, 0, base);
+    source.send_worker(17, 1, addend);
+    source.send_worker(17, 2, zero);
+    source.send_worker(17, 3, zero);
+    model_result(0, worked, "restart after a late retransmission");
+    if (model.last_round !== round)
+      fail("model: the restart did not keep the aborted round's bit");
+    expect_register(REG_STALE, 1, "late retransmission");
+    expect_register(REG_RESULTS_SENT, 2, "late retransmission");
+    expect_register(REG_DATA_ACCEPTED, 10, "late retransmission");
+    source.read_counters();
+    drain();
+  endtask
+
+  // Back-to-back packets for slots 44 and 45, with aborts of 44 among them
+  task automatic abort_traffic();
+    int after[7] = '{4, 9, 10, 17, 20, 20, 31};
+    int rounds;
+    int results;
+    int mark;
+    set_count_steady(3);
+    rounds = source.rounds_completed;
+    results = model.results;
+    mark = header_after_abort;
+    for (int packet = 0; packet < 48; packet++) begin
+      source.send_member(44 + packet % 2, random_blocks(70, 2));
+      foreach (after[index])
+        if (after[index] == packet)
+          source.send_abort(44);
+    end
+    measured_window();
+    drain();
+    if (model.results - results != source.rounds_completed - rounds)
+      fail($sformatf("model: %0d results among aborts, the workers completed %0d rounds", model.results - results,
+                     source.rounds_completed - rounds));
+    expect_header_after_abort(mark, "back-to-back traffic");
+    print_figures();
+    source.read_counters();
+    drain();
+  endtask
+
+  task automatic abort_neighbours();
+    int gaps[9] = '{0, 1, 2, 3, 5, 8, 12, 17, 20};
+    int mark = header_after_abort;
+    set_count_steady(4);
+
+    // Packets just before the abort are lost, the one just after opens a new round
+    clear_counters();
+    source.send_worker(50, 0, random_blocks(40, 2));
+    source.send_worker(50, 1, random_blocks(40, 2));
+    source.send_abort(50);
+    source.send_worker(50, 1, random_blocks(40, 2));
+    source.send_worker(50, 0, random_blocks(40, 2));
+    source.send_worker(50, 2, random_blocks(40, 2));
+    source.send_worker(50, 3, random_blocks(40, 2));
+    expect_register(REG_DATA_ACCEPTED, 6, "packets around an abort");
+    expect_register(REG_DUPLICATES, 0, "packets around an abort");
+    expect_register(REG_RESULTS_SENT, 1, "packets around an abort");
+
+    // Stale, duplicate and out-of-range packets just before the abort
+    clear_counters();
+    for (int worker = 0; worker < 4; worker++)
+      source.send_worker(51, worker, random_blocks(40, 2));
+    source.send_worker(51, 0, random_blocks(40, 2));
+    source.send_data(51, 1, !source.worker_round[51], random_blocks(40, 2));
+    source.send_abort(51);
+    source.send_worker(51, 0, random_blocks(40, 2));
+    source.send_data(51, 0, source.worker_round[51], random_blocks(40, 2));
+    source.send_abort(51);
+    source.send_data(51, 5, source.worker_round[51], random_blocks(40, 2));
+    source.send_abort(51);
+    expect_register(REG_STALE, 1, "dropped before an abort");
+    expect_register(REG_DUPLICATES, 1, "dropped before an abort");
+    expect_register(REG_OUT_OF_RANGE, 1, "dropped before an abort");
+    expect_register(REG_DATA_ACCEPTED, 6, "dropped before an abort");
+
+    // Stale, out-of-range and accepted packets just after the abort
+    clear_counters();
+    source.send_abort(51);
+    source.send_data(51, 2, !source.worker_round[51], random_blocks(40, 2));
+    source.send_abort(51);
+    source.send_data(51, 7, source.worker_round[51], random_blocks(40, 2));
+    source.send_abort(51);
+    source.send_worker(51, 3, random_blocks(40, 2));
+    source.send_worker(51, 0, random_blocks(40, 2));
+    source.send_worker(51, 1, random_blocks(40, 2));
+    source.send_worker(51, 2, random_blocks(40, 2));
+    expect_register(REG_STALE, 1, "dropped after an abort");
+    expect_register(REG_OUT_OF_RANGE, 1, "dropped after an abort");
+    expect_register(REG_DATA_ACCEPTED, 4, "accepted after an abort");
+    expect_register(REG_RESULTS_SENT, 1, "accepted after an abort");
+
+    // The completing packet just before the abort, its result still in the engine
+    clear_counters();
+    foreach (gaps[index]) begin
+      for (int worker = 0; worker < 4; worker++)
+        source.send_worker(52, worker, random_blocks(40, 2));
+      source.send_abort(52, gaps[index]);
+      source.send_data(52, index % 4, !source.worker_round[52], random_blocks(40, 2));
+    end
+    expect_register(REG_RESULTS_SENT, 9, "completion before an abort");
+    expect_register(REG_STALE, 9, "completion before an abort");
+    expect_register(REG_ABORTS, 9, "completion before an abort");
+    expect_header_after_abort(mark, "packets around an abort");
+    source.read_counters();
+    drain();
+  endtask
+
+  task automatic abort_counters();
+    int mark = header_after_abort;
+    set_count_steady(2);
+    clear_counters();
+
+    // Read just after
+    source.send_worker(75, 0, random_blocks(20, 2));
+    source.send_abort(75);
+    source.send_read(REG_ABORTS);
+    expect_register(REG_ABORTS, 1, "read just after an abort");
+
+    // Clear just after, and abort just after a clear
+    source.send_abort(75);
+    source.send_write(REG_COUNTER_CLEAR, 0);
+    source.send_read(REG_ABORTS);
+    expect_register(REG_ABORTS, 0, "clear just after an abort");
+    source.send_write(REG_COUNTER_CLEAR, 0);
+    source.send_abort(75);
+    source.send_read(REG_ABORTS);
+    expect_register(REG_ABORTS, 1, "abort just after a clear");
+
+    // Two back to back, for one slot and for two
+    clear_counters();
+    source.send_worker(76, 0, random_blocks(20, 2));
+    source.send_worker(77, 0, random_blocks(20, 2));
+    source.send_abort(76);
+    source.send_abort(76);
+    source.send_worker(76, 1, random_blocks(20, 2));
+    source.send_abort(76);
+    source.send_abort(77);
+    source.send_worker(76, 1, random_blocks(20, 2));
+    source.send_worker(77, 1, random_blocks(20, 2));
+    source.send_worker(76, 0, random_blocks(20, 2));
+    source.send_worker(77, 0, random_blocks(20, 2));
+    expect_register(REG_ABORTS, 4, "back-to-back aborts");
+    expect_register(REG_RESULTS_SENT, 2, "back-to-back aborts");
+    expect_register(REG_DATA_ACCEPTED, 7, "back-to-back aborts");
+
+    // Every kind of packet in the cycle after an abort
+    clear_counters();
+    source.send_worker(78, 0, random_blocks(20, 2));
+    source.send_abort(78);
+    source.send_read(REG_DATA_ACCEPTED);
+    source.send_abort(78);
+    source.push_flit(1'b1, header_flit(4'd12, 0, 0, 1'b0, 8'd0, 32'd0));
+    source.send_abort(78);
+    source.send_write(REG_WORKER_COUNT, 100);
+    source.send_abort(78);
+    source.send_worker(79, 0, random_blocks(20, 2));
+    source.send_worker(79, 1, random_blocks(20, 2));
+    expect_register(REG_ABORTS, 4, "packets after an abort");
+    expect_register(REG_UNKNOWN_TYPES, 1, "packets after an abort");
+    expect_register(REG_WORKER_COUNT, 2, "packets after an abort");
+    expect_register(REG_RESULTS_SENT, 1, "packets after an abort");
+    expect_header_after_abort(mark, "counters");
+    source.read_counters();
+    drain();
+  endtask
+
+  task automatic abort_framing();
+    set_count_steady(2);
+
+    // An abort that breaks the last worker's packet, at every length
+    clear_counters();
+    for (int flits = 1; flits <= 4; flits++) begin
+      source.send_worker(90, 0, random_blocks(50, 2));
+      source.send_data(90, 1, source.worker_round[90], random_blocks(50, 2), 0, 0, 0, flits);
+      source.send_abort(90);
+      source.send_worker(90, 1, random_blocks(50, 2));
+      source.send_worker(90, 0, random_blocks(50, 2));
+    end
+    expect_register(REG_FRAMING_ERRORS, 4, "aborts that break packets");
+    expect_register(REG_RESULTS_SENT, 4, "aborts that break packets");
+    expect_register(REG_DATA_ACCEPTED, 12, "aborts that break packets");
+
+    // An abort of another slot that breaks a packet
+    clear_counters();
+    source.send_worker(92, 0, random_blocks(50, 2));
+    source.send_worker(91, 0, random_blocks(50, 2));
+    source.send_data(91, 1, source.worker_round[91], random_blocks(50, 2), 0, 0, 0, 3);
+    source.send_abort(92);
+    source.send_worker(91, 1, random_blocks(50, 2));
+    source.send_worker(92, 1, random_blocks(50, 2));
+    source.send_worker(92, 0, random_blocks(50, 2));
+    expect_register(REG_FRAMING_ERRORS, 1, "abort of another slot");
+    expect_register(REG_RESULTS_SENT, 2, "abort of another slot");
+    expect_register(REG_DATA_ACCEPTED, 5, "abort of another slot");
+
+    // Without in_sop where a header is due it is dropped, and after an
+    // unknown type it is taken
+    clear_counters();
+    source.send_worker(93, 0, random_blocks(50, 2));
+    source.push_flit(1'b0, header_flit(TYPE_WRITE, 0, 0, 1'b0, REG_SLOT_ABORT, 32'd93));
+    source.send_worker(93, 1, random_blocks(50, 2));
+    source.send_worker(93, 0, random_blocks(50, 2));
+    source.push_flit(1'b1, header_flit(4'd6, 0, 0, 1'b0, 8'd0, 32'd0));
+    source.push_flit(1'b0, random_flit());
+    source.send_abort(93);
+    source.send_worker(93, 0, random_blocks(50, 2));
+    source.send_worker(93, 1, random_blocks(50, 2));
+    expect_register(REG_FRAMING_ERRORS, 1, "abort without in_sop");
+    expect_register(REG_ABORTS, 1, "abort without in_sop");
+    expect_register(REG_RESULTS_SENT, 2, "abort without in_sop");
+    source.read_counters();
+    drain();
+  endtask
+
+  task automatic abort_count_write();
+    int after;
+    expect_ready_high = 0;
+    for (int order = 0; order < 2; order++) begin
+      after = abort_after_write;
+      source.set_count(2);
+      drain();
+      clear_counters();
+      source.send_worker(70, 0, random_blocks(60, 2));
+      source.send_worker(71, 0, random_blocks(60, 2));
+      if (order == 0) begin
+        source.set_count(3);
+        source.send_abort(70);
+      end else begin
+        source.send_abort(70);
+        source.set_count(3);
+      end
+
+      // The sweep forgets the last completed round, so the same bits are taken again
+      if (order == 1) begin
+        source.worker_round[70] = !source.worker_round[70];
+        source.worker_round[71] = !source.worker_round[71];
+      end
+      for (int worker = 0; worker < 3; worker++) begin
+        source.send_worker(70, (worker + 1) % 3, random_blocks(60, 2));
+        source.send_worker(71, (worker + 1) % 3, random_blocks(60, 2));
+      end
+      if (order == 0) begin
+        wait_source();
+        if (abort_after_write == after)
+          fail("no SLOT_ABORT was accepted in the cycle after a WORKER_COUNT write");
+      end
+      expect_register(REG_ABORTS, 1, "abort and WORKER_COUNT write");
+      expect_register(REG_RESULTS_SENT, 2, "abort and WORKER_COUNT write");
+      expect_register(REG_DATA_ACCEPTED, 8, "abort and WORKER_COUNT write");
+      expect_register(REG_STALE, 0, "abort and WORKER_COUNT write");
+      source.read_counters();
+      drain();
+    end
+
+    // The sweep still clears every slot, with the abort in the cycle after
+    // the write. Workers 0 of all slots contribute before and after it.
+    source.set_count(2);
+    drain();
+    clear_counters();
+    after = abort_after_write;
+    for (int slot = 0; slot < SLOTS; slot++)
+      source.send_worker(slot, 0, random_blocks(30, 2));
+    source.set_count(3);
+    source.send_abort(SLOTS - 1);
+    for (int slot = 0; slot < SLOTS; slot++)
+      source.send_worker(slot, 0, random_blocks(30, 2));
+    wait_source();
+    if (abort_after_write == after)
+      fail("no SLOT_ABORT was accepted in the cycle after a WORKER_COUNT write");
+    expect_register(REG_DUPLICATES, 0, "sweep after an abort");
+    expect_register(REG_DATA_ACCEPTED, 2 * SLOTS, "sweep after an abort");
+    source.read_counters();
+    drain();
+  endtask
+
+  task automatic abort_backpressure();
+    longint start;
+    int waits;
+    expect_ready_high = 0;
+
+    // Results in the FIFO ahead of aborts of their slots
+    for (int count = 1; count <= 2; count++) begin
+      source.set_count(count);
+      drain();
+      wait_cycles(DRAIN_CYCLES);
+      clear_counters();
+      waits = abort_waits;
+      set_ready(READY_LOW);
+      if (count == 1) begin
+        source.send_worker(60, 0, random_blocks(64, 2));
+        source.send_abort(60);
+        source.send_worker(61, 0, random_blocks(64, 2));
+      end else begin
+        source.send_worker(62, 0, random_blocks(64, 2));
+        source.send_worker(63, 0, random_blocks(64, 2));
+        source.send_worker(63, 1, random_blocks(64, 2));
+        source.send_read(REG_RESULTS_SENT);
+      end
+      start = cycle;
+      while (in_ready) begin
+        @(negedge live_clk);
+        if (cycle - start > 200)
+          fail("in_ready never fell with out_ready held low");
+      end
+
+      // Aborts offered while in_ready is low, with results in the FIFO
+      if (count == 1) begin
+        source.send_abort(61);
+        for (int index = 0; index < 14; index++) begin
+          source.send_worker(60 + index % 2, 0, random_blocks(64, 2));
+          source.send_abort(60 + index % 2);
+        end
+      end else begin
+        source.send_abort(62);
+        source.send_abort(63);
+        source.send_worker(62, 1, random_blocks(64, 2));
+        source.send_worker(62, 0, random_blocks(64, 2));
+      end
+      wait_cycles(40);
+      set_ready(READY_HIGH);
+      wait_in_ready(200);
+      drain();
+      if (abort_waits == waits)
+        fail("no SLOT_ABORT waited at the pins while in_ready was low");
+      expect_register(REG_RESULTS_SENT, count == 1 ? 16 : 2, "aborts under back-pressure");
+      expect_register(REG_ABORTS, count == 1 ? 16 : 2, "aborts under back-pressure");
+      drain();
+    end
+  endtask
+
+  // rst_n falls at points from just before the abort is accepted to just
+  // after its bitmap write
+  task automatic abort_reset();
+    expect_ready_high = 0;
+    for (int trial = 0; trial < 8; trial++) begin
+      source.set_count(2);
+      wait_source();
+      wait_cycles(4);
+      wait_in_ready();
+      source.send_worker(80, 0, random_blocks(40, 2));
+      source.send_worker(81, 0, random_blocks(40, 2));
+      source.send_abort(80);
+      source.send_read(REG_ABORTS);
+      source.send_worker(80, 1, random_blocks(40, 2));
+      wait_accepted(7 + trial);
+      rst_n = 1'b0;
+      wait_cycles(4 + trial % 3);
+      rst_n = 1'b1;
+      source.forget();
+      source.queue.delete();
+      wait_in_ready();
+
+      // Bitmaps swept and ABORTS cleared, whether or not the abort acted. An
+      // abort still offered at the pins is taken after the reset and counts.
+      source.send_data(80, 0, source.worker_round[80], random_blocks(40, 2));
+      source.send_data(81, 0, source.worker_round[81], random_blocks(40, 2));
+      wait_source();
+      expect_register(REG_ABORTS, last_abort_cycle > reset_high_edge ? 1 : 0, "reset in mid-abort");
+      expect_register(REG_DUPLICATES, 0, "reset in mid-abort");
+      source.read_counters();
+      drain();
+    end
+
+    // Every slot is swept, with the reset taking effect during the abort's write
+    source.set_count(2);
+    wait_source();
+    wait_cycles(4);
+    wait_in_ready();
+    for (int slot = 0; slot < SLOTS; slot++)
+      source.send_worker(slot, 0, random_blocks(30, 2));
+    source.send_abort(SLOTS - 1);
+    wait_accepted(5 * SLOTS);
+    rst_n = 1'b0;
+    wait_cycles(4);
+    rst_n = 1'b1;
+    source.forget();
+    wait_in_ready();
+    for (int slot = 0; slot < SLOTS; slot++)
+      source.send_worker(slot, 0, random_blocks(30, 2));
+    expect_register(REG_DUPLICATES, 0, "every slot after a reset in mid-abort");
+    expect_register(REG_DATA_ACCEPTED, SLOTS, "every slot after a reset in mid-abort");
+    source.read_counters();
+    drain();
+  endtask
+
+  task automatic abort_random();
+    int counts[3] = '{3, 1, 4};
+    traffic_t traffic;
+    expect_ready_high = 0;
+    foreach (counts[index]) begin
+      source.set_count(counts[index]);
+      traffic = plain_traffic(3);
+      traffic.abort_percent = 10;
+      traffic.gap_percent = 25;
+      traffic.longest_gap = 3;
+      traffic.duplicate_percent = 6;
+      traffic.range_percent = 6;
+      traffic.stale_percent = 8;
+      traffic.control_percent = 10;
+      traffic.broken_percent = 4;
+      traffic.noise_percent = 20;
+      set_ready(index == 1 ? READY_HIGH : READY_RANDOM, 60);
+      source.random_traffic(100, traffic);
+      source.read_counters();
+    end
+    set_ready(READY_HIGH);
+    drain();
+  endtask
+
+  task automatic test_abort();
+    expect_ready_high = 1;
+    abort_idle();
+    abort_restart();
+    abort_traffic();
+    abort_neighbours();
+    abort_counters();
+    abort_framing();
+    abort_count_write();
+    abort_backpressure();
+    abort_reset();
+    abort_random();
+  endtask
+
   // Run
   initial begin
     real period;
@@ -1910,6 +2514,7 @@
       "workload": test_workload();
       "workers1": test_workers1();
       "gaps": test_gaps();
+      "workers1_gaps": test_workers1_gaps();
       "random": test_random();
       "control": test_control();
       "backpressure": test_backpressure();
@@ -1919,6 +2524,7 @@
       "framing": test_framing();
       "cases": test_cases();
       "mixed": test_mixed();
+      "abort": test_abort();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
