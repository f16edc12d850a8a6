diff -ruN a/rtl/config_counters.sv b/rtl/config_counters.sv
--- a/rtl/config_counters.sv
+++ b/rtl/config_counters.sv
@@ -1,7 +1,8 @@
 // Configuration registers and event counters
 // A write takes effect, and a read samples its value, while the packet is in the
 // input register. Every counter but the saturations counts at that same point in
-// the stream, so a read sees exactly the packets ahead of it.
+// the stream, so a read sees exactly the packets ahead of it. A slot abort is
+// decoded here and carried out by the slot controller in the next cycle.
 module config_counters
   import reduction_pkg::*;
 (
@@ -30,6 +31,7 @@
 
   output logic [6:0]  worker_count,
   output logic        count_write,
+  output logic        slot_abort,
 
   // Sampled read
   output logic        response_valid,
@@ -93,6 +95,32 @@
     assign counter[index] = count;
   end
 
+  // Slot aborts
+  //
+  // The abort counter is clocked only when it counts, clears or resets, so a
+  // count that is neither cleared nor reset goes up by one.
+  logic        abort_load;
+  logic        abort_clk;
+  logic [31:0] abort_count;
+
+  assign slot_abort = header_write && register_address == REG_SLOT_ABORT;
+  assign abort_load = !core_rst_n || counter_clear || slot_abort;
+
+  clock_gate u_abort_gate (
+    .clk(clk),
+    .enable(abort_load),
+    .test_enable(scan_en),
+    .gated_clk(abort_clk)
+  );
+
+  always_ff @(posedge abort_clk) begin
+    if (!core_rst_n || counter_clear) begin
+      abort_count <= '0;
+    end else begin
+      abort_count <= abort_count + 32'd1;
+    end
+  end
+
   // Read value
   //
   // A read that breaks a data packet counts that framing error in the same
@@ -106,6 +134,8 @@
       read_value = {25'd0, worker_count};
     end else if (register_address[7:3] == REG_DATA_ACCEPTED[7:3]) begin
       read_value = counter[register_address[2:0]] + 32'(increment[register_address[2:0]]);
+    end else if (register_address == REG_ABORTS) begin
+      read_value = abort_count;
     end
   end
 
diff -ruN a/rtl/reduction_engine.sv b/rtl/reduction_engine.sv
--- a/rtl/reduction_engine.sv
+++ b/rtl/reduction_engine.sv
@@ -47,6 +47,7 @@
   // Ingress
   logic                  sweep_busy;
   logic                  count_write;
+  logic                  slot_abort;
   logic                  fifo_drain;
   logic                  header_write;
   logic                  header_read;
@@ -134,6 +135,8 @@
     .header_round(header_round),
     .worker_count(worker_count),
     .count_write(count_write),
+    .slot_abort(slot_abort),
+    .abort_value(register_value),
     .decision_stale(decision_stale),
     .decision_out_of_range(decision_out_of_range),
     .decision_duplicate(decision_duplicate),
@@ -165,6 +168,7 @@
     .saturations(saturations),
     .worker_count(worker_count),
     .count_write(count_write),
+    .slot_abort(slot_abort),
     .response_valid(response_valid),
     .response_address(response_address),
     .response_value(response_value)
diff -ruN a/rtl/reduction_pkg.sv b/rtl/reduction_pkg.sv
--- a/rtl/reduction_pkg.sv
+++ b/rtl/reduction_pkg.sv
@@ -34,6 +34,7 @@
   // Register addresses
   localparam logic [7:0] REG_WORKER_COUNT = 8'h00;
   localparam logic [7:0] REG_COUNTER_CLEAR = 8'h01;
+  localparam logic [7:0] REG_SLOT_ABORT = 8'h02;
   localparam logic [7:0] REG_DATA_ACCEPTED = 8'h10;
   localparam logic [7:0] REG_RESULTS_SENT = 8'h11;
   localparam logic [7:0] REG_DUPLICATES = 8'h12;
@@ -42,5 +43,6 @@
   localparam logic [7:0] REG_FRAMING_ERRORS = 8'h15;
   localparam logic [7:0] REG_SATURATIONS = 8'h16;
   localparam logic [7:0] REG_STALE = 8'h17;
+  localparam logic [7:0] REG_ABORTS = 8'h18;
 
 endpackage
diff -ruN a/rtl/slot_controller.sv b/rtl/slot_controller.sv
--- a/rtl/slot_controller.sv
+++ b/rtl/slot_controller.sv
@@ -3,7 +3,8 @@
 // register, and the decision is registered in the next cycle and held until the packet
 // completes. The bitmap is written back in the cycle after completion, cleared when the
 // packet was the round's last, which also records the round bit. After reset and after
-// every accepted worker-count write, a sweep writes zero to all 128 bitmaps.
+// every accepted worker-count write, a sweep writes zero to all 128 bitmaps. A slot
+// abort writes zero to one slot's bitmap in the cycle after the abort.
 module slot_controller
   import reduction_pkg::*;
 (
@@ -21,6 +22,8 @@
   // Configuration
   input  logic [6:0] worker_count,
   input  logic       count_write,
+  input  logic       slot_abort,
+  input  logic [6:0] abort_value,
 
   // Decision
   output logic       decision_stale,
@@ -46,11 +49,34 @@
     end
   end
 
+  // Slot abort
+  //
+  // The slot is taken from every flit, and only the cycle after an abort uses
+  // it. The abort writes nothing during a sweep, which clears the slot anyway.
+  logic       abort_pending;
+  logic [6:0] abort_slot;
+  logic       abort_write;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      abort_pending <= 1'b0;
+    end else begin
+      abort_pending <= slot_abort;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    abort_slot <= abort_value;
+  end
+
+  assign abort_write = abort_pending && !sweep_busy;
+
   // Bitmap SRAM
   //
-  // A read, a write-back and a sweep write never meet: the read is at payload
-  // flit 0, the write-back in the cycle after payload flit 3, and the sweep
-  // runs with in_ready low.
+  // A read, a write-back, an abort's write and a sweep write never meet: the
+  // read is at payload flit 0, the write-back in the cycle after payload flit 3,
+  // the abort's write in the cycle after the abort's header (at the earliest the
+  // next packet's header cycle), and the sweep runs with in_ready low.
   logic               decision_pending;
   logic               write_back;
   logic [WORKERS-1:0] next_bitmap;
@@ -60,10 +86,10 @@
   logic [6:0]         bitmap_address;
   logic [WORKERS-1:0] bitmap_data;
 
-  assign bitmap_write = sweep_busy || write_back;
+  assign bitmap_write = sweep_busy || write_back || abort_write;
   assign bitmap_enable = bitmap_write || bitmap_read;
-  assign bitmap_address = sweep_busy ? sweep_index : header_slot;
-  assign bitmap_data = sweep_busy ? '0 : next_bitmap;
+  assign bitmap_address = abort_write ? abort_slot : sweep_busy ? sweep_index : header_slot;
+  assign bitmap_data = sweep_busy || abort_write ? '0 : next_bitmap;
 
   bitmap_sram u_bitmap_sram (
     .clk(clk),
@@ -174,6 +200,7 @@
     if (checks_enabled && core_rst_n) begin
       assert (!(bitmap_read && bitmap_write));
       assert (!(write_back && sweep_busy));
+      assert (!(abort_write && (bitmap_read || write_back)));
     end
   end
 
